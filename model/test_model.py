#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py  Checks of the model against independent arithmetic
# ------------------------------------------------------------------

import argparse
import math
import os
import random
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pna_model as pm

FAULTS = ("cordic", "divider", "fft", "decimator", "estimator", "registers", "tracker", "hazards", "stimulus")


def exact_twiddles():
    table = []
    for k in range(256):
        angle = 2 * math.pi * k / 512
        wr = min(32767, round(32768 * math.cos(angle)))
        wi = max(-32768, round(-32768 * math.sin(angle)))
        table.append((wr, wi))
    return table


# ------------------------------------------------------------------
# Checks, each returning (passed, figure)
# ------------------------------------------------------------------

def check_cordic(fault):
    # The guard bits hold the error near the rounding of the output down to magnitude 8192
    rng = random.Random(1)
    figures = []
    passed = True
    for low, high, worst_limit in ((16384, 32767, 2.0), (8192, 16384, 2.0)):
        worst = 0.0
        square = 0.0
        for _ in range(20000):
            magnitude = rng.uniform(low, high)
            angle = rng.uniform(-math.pi, math.pi)
            x = round(magnitude * math.cos(angle))
            y = round(magnitude * math.sin(angle))
            phase = pm.cordic_phase(x, y)
            if fault:
                phase += 3
            reference = math.atan2(y, x) / (2 * math.pi) * 65536
            error = (phase - reference + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
            square += error * error
        rms = math.sqrt(square / 20000)
        passed = passed and worst <= worst_limit and rms <= 0.5
        figures.append(f"|v| {low}-{high}: worst {worst:.2f}, rms {rms:.2f} LSB")
    scale = 1 << pm.CORDIC_Z_WIDTH
    angles_ok = all(pm.CORDIC_ANGLES[i] == round(scale * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16))
    passed = passed and angles_ok and pm.cordic_phase(0, 0) == 0
    return passed, "; ".join(figures)


def check_divider(fault):
    rng = random.Random(2)
    mismatches = 0
    for _ in range(20000):
        dividend = rng.randrange(1 << 31)
        divisor = rng.randrange(1, 1 << 24)
        quotient = pm.restoring_divide(dividend, divisor)
        if fault:
            quotient ^= 1
        if quotient != dividend // divisor:
            mismatches += 1
    for _ in range(20000):
        eps = rng.randrange(-32768, 32768)
        divisor = rng.randrange(16, 1 << 24)
        sign = (eps > 0) - (eps < 0)
        reference = max(pm.F_MIN, min(pm.F_MAX, sign * (abs(eps) * 65536 // divisor)))
        if pm.frequency_quotient(eps, divisor) != reference:
            mismatches += 1
    return mismatches == 0, f"{mismatches} mismatches in 40000 divisions"


def check_fft(fault):
    rng = numpy.random.default_rng(3)
    table = exact_twiddles()
    if fault:
        table[37] = (table[37][0], -table[37][1])
    worst = 0.0
    for _ in range(20):
        frame = [int(v) for v in rng.integers(-12000, 12000, 512)]
        result = pm.fft512([(v, 0) for v in frame], table)
        reference = numpy.fft.fft(numpy.array(frame, dtype=float))[:256] / 512
        got = numpy.array([complex(re, im) for re, im in result])
        worst = max(worst, float(numpy.max(numpy.abs(got - reference))))
    return worst <= 6.0, f"worst bin error {worst:.2f} LSB"


def check_decimator(fault):
    rng = random.Random(4)
    mismatches = 0
    for ratio, shift, gain in ((16, 12, 0x8000), (100, 19, 17180), (256, 24, 0x8000), (37, 15, 40000)):
        decimator = pm.Decimator()
        samples = [rng.randrange(-3000, 3000) for _ in range(ratio * 40)]
        got = [d for d in (decimator.push(x, ratio, shift, gain) for x in samples) if d is not None]
        if fault:
            got[5] += 1
        # The integrators add the previous stage's value from before the sample, two samples of delay
        stage = numpy.array([0, 0] + samples, dtype=object)
        for _ in range(3):
            stage = numpy.cumsum(stage)
        stage = list(stage[ratio - 1:len(samples):ratio])
        for _ in range(3):
            stage = [stage[0]] + [stage[k] - stage[k - 1] for k in range(1, len(stage))]
        expected = []
        for value in stage:
            t = max(-(1 << 23), min((1 << 23) - 1, value >> shift))
            expected.append(max(-32768, min(32767, (t * gain) >> 15)))
        mismatches += sum(1 for a, b in zip(got, expected) if a != b) + abs(len(got) - len(expected))
    return mismatches == 0, f"{mismatches} mismatches against a numpy CIC"


def check_estimator(fault):
    rng = random.Random(5)
    taps = pm.TAPS
    signs = []
    while abs(sum(signs[:taps // 2])) > 0 or abs(sum(signs[taps // 2:])) > 0 or not signs:
        signs = [rng.choice((1, -1)) for _ in range(taps)]
    coef = sum(1 << k for k, s in enumerate(signs) if s < 0)
    worst_phase = worst_rate = 0.0
    for _ in range(200):
        phase0 = rng.uniform(0, 1)
        rate = rng.uniform(-0.004, 0.004)
        regs = pm.Registers()
        regs.value[pm.COEF_LO] = coef
        correlator = pm.Correlator(taps)
        for k in range(taps):
            turns = phase0 + rate * k
            correlator.push(round(signs[k] * 28000 * math.cos(2 * math.pi * turns)),
                            round(signs[k] * 28000 * math.sin(2 * math.pi * turns)), regs)
        c1 = correlator.candidate["c1"]
        c2 = correlator.candidate["c2"]
        phi_c, f_pre = pm.burst_estimate(c1, c2, taps)
        if fault:
            f_pre = -f_pre
        centre = (phase0 + rate * (taps - 1) / 2) * 65536
        worst_phase = max(worst_phase, abs((phi_c - centre + 32768) % 65536 - 32768))
        worst_rate = max(worst_rate, abs(f_pre / 2 ** 32 - rate))
    # The 4-bit samples dominate, and put the phase of a half correlation several hundred LSB off,
    # so delta can be off by twice that over 16 samples (0.001 turn a sample). The CORDIC adds
    # about 1 LSB at 128 times the correlation.
    passed = worst_phase <= 1000 and worst_rate <= 0.0015
    return passed, f"worst phase error {worst_phase:.0f} LSB, worst rate error {worst_rate:.5f} turn"


def check_registers(fault):
    cases = [
        (pm.GAINS, (5 << 8) | 5, False), (pm.GAINS, (3 << 8) | 7, False), (pm.GAINS, (5 << 8) | 4, True),
        (pm.DECIM, 15, False), (pm.DECIM, 16, True), (pm.DECIM, 256, True), (pm.DECIM, 257, False),
        (pm.SET_M, 0, False), (pm.SET_M, 0x8000, False), (pm.SET_M, 1, True),
        (pm.BURST_LEN, 0, False), (pm.BURST_LEN, 0x10000, False), (pm.BURST_LEN, 1, True),
        (0x09, 1, False), (pm.COEF_HI, 0xFFFFFFFF, True),
    ]
    regs = pm.Registers()
    wrong = 0
    refused = 0
    for address, data, accepted in cases:
        result = regs.write(address, data)
        if fault:
            result = not result
        wrong += result != accepted
        refused += not accepted
    wrong += regs.refused_writes != refused
    wrong += regs.value[pm.COEF_HI] != 0xFFFF
    return wrong == 0, f"{wrong} wrong outcomes in {len(cases)} writes"


def burst_stream(model, signs, offset, bursts, length, gap, fault=False):
    rng = random.Random(6)
    phase = 0.0

    def sample(sign=1, amplitude=12000):
        nonlocal phase
        if amplitude:
            i = round(sign * amplitude * math.cos(2 * math.pi * phase))
            q = round(sign * amplitude * math.sin(2 * math.pi * phase))
        else:
            i = round(rng.gauss(0, 200))
            q = round(rng.gauss(0, 200))
        model.step(0, 1, 0, 0, ((q & 0xFFFF) << 16) | (i & 0xFFFF))
        phase += offset * (2 if fault else 1)

    for _ in range(gap):
        sample(amplitude=0)
    for _ in range(bursts):
        for sign in signs:
            sample(sign)
        for _ in range(length):
            sample()
        for _ in range(gap):
            sample(amplitude=0)


def configure(model, writes):
    for address, value in writes:
        for index, word in enumerate((0x01000000 | address, value)):
            model.step(0, 1, 1, index, word)


def check_tracker(fault):
    taps = pm.TAPS
    rng = random.Random(7)
    signs = []
    while abs(sum(signs)) > 0 or not signs:
        signs = [rng.choice((1, -1)) for _ in range(taps)]
    coef = sum(1 << k for k, s in enumerate(signs) if s < 0)
    offset = 0.000752
    model = pm.Model()
    for _ in range(12):
        model.step(1 if _ < 8 else 0, 0, 0, 0, 0)
    model.step(0, 1, 0, 0, 0)
    configure(model, [(pm.COEF_LO, coef), (pm.BURST_LEN, 1500), (pm.CTRL, 2)])
    for _ in range(20):
        model.step(0, 0, 0, 0, 0)
    burst_stream(model, signs, offset, 6, 1500, 300, fault=fault)
    records = [p["words"] for p in model.packets if p["kind"] == pm.TYPE_RECORD]
    last = records[-1]
    frequency = pm.wrap(last[1] >> 32, 32) / 2 ** 32
    count = last[2] & 0xFFFFFFFF
    rms = math.sqrt(last[3] / count) if count else float("inf")
    passed = len(records) == 6 and abs(frequency - offset) < 0.1 * offset and rms < 200
    return passed, (f"{len(records)} records, last f {frequency:.6f} turn against {offset}, "
                    f"residual rms {rms:.0f} LSB")


def check_hazards(fault):
    # A write right after a status request leaves the record's contents to host timing
    model = pm.Model()
    for _ in range(12):
        model.step(1 if _ < 8 else 0, 0, 0, 0, 0)
    model.step(0, 1, 0, 0, 0)
    model.step(0, 1, 1, 1, 0x04000000)
    for _ in range(0 if fault else 10):
        model.step(0, 0, 0, 0, 0)
    if fault:
        for _ in range(pm.STATUS_ALLOWANCE + 10):
            model.step(0, 0, 0, 0, 0)
    refused = False
    try:
        configure(model, [(pm.THRESH, 0x40)])
    except pm.Hazard:
        refused = True
    return refused, "write 10 cycles after a status request " + ("refused" if refused else "accepted")


def check_stimulus(fault):
    # Runs of identical beats are written as repeat lines and must read back cycle for cycle
    rng = random.Random(9)
    beats = []
    for length in (1, 3, 40, 1025, 2, 70000, 1):
        beat = (0, 1, rng.randint(0, 1), 0, rng.getrandbits(32))
        beats += [beat] * length
    lines = pm.encode_stimulus(beats, 32)
    if fault:
        lines[-2] = pm.encode_repeat((int(lines[-2], 16) & 0xFFFFFFFF) - 1)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "stim.hex")
        with open(path, "w") as handle:
            handle.write("// check\n" + "\n".join(lines) + "\n")
        read = pm.read_stimulus(path)
    return read == beats, f"{len(beats)} beats in {len(lines)} lines, read back {'equal' if read == beats else 'different'}"


CHECKS = {
    "cordic": check_cordic,
    "divider": check_divider,
    "fft": check_fft,
    "decimator": check_decimator,
    "estimator": check_estimator,
    "registers": check_registers,
    "tracker": check_tracker,
    "hazards": check_hazards,
    "stimulus": check_stimulus,
}


def main():
    parser = argparse.ArgumentParser(description="Check the pna model against independent arithmetic")
    parser.add_argument("--fault", choices=FAULTS, help="corrupt one result so that its check must fail")
    args = parser.parse_args()

    failed = 0
    for name, check in CHECKS.items():
        try:
            passed, figure = check(args.fault == name)
        except Exception as error:
            passed, figure = False, f"{type(error).__name__}: {error}"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:10s} {figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
