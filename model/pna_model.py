#!/usr/bin/env python3
# ------------------------------------------------------------------
# pna_model.py  Cycle-level reference model of pna
# ------------------------------------------------------------------

import argparse
import bisect
import sys

TAPS = 24
GAP_MAX = (1 << 24) - 1
F_MIN = -(1 << 27)
F_MAX = (1 << 27) - 1
FRAME = 512
BINS = 256

# Fixed latencies and the allowances that the hazard checks use
RESIDUAL_LATENCY = 22
SPECTRUM_LIMIT = 6144
DRAIN_ALLOWANCE = 1500
STATUS_ALLOWANCE = 400
RECORD_ALLOWANCE = 200
QUEUE_DEPTH = 4

TYPE_SPECTRUM = 0x5A
TYPE_RECORD = 0xB7
TYPE_STATUS = 0xC5
TYPE_ABORTED = 0xAB

# Revision in word 0 of a status record
BASE_REVISION = 0x05
METAL_REVISION = 0x00

# CORDIC: guard bits on x and y, fraction bits on z, arcs round(2^20 * atan(2^-i) / (2 pi))
CORDIC_GUARD = 4
CORDIC_FRACTION = 4
CORDIC_WIDTH = 18 + CORDIC_GUARD
CORDIC_Z_WIDTH = 16 + CORDIC_FRACTION
CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5]


class Hazard(Exception):
    """The stimulus makes the outcome depend on an order the interface leaves free."""


# ------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp_frequency(value):
    return F_MIN if value < F_MIN else F_MAX if value > F_MAX else value


def cordic_phase(x, y):
    if x == 0 and y == 0:
        return 0
    x = wrap(x, 18) << CORDIC_GUARD
    y = wrap(y, 18) << CORDIC_GUARD
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (CORDIC_Z_WIDTH - 1)
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = wrap(x, CORDIC_WIDTH), wrap(y, CORDIC_WIDTH), wrap(z, CORDIC_Z_WIDTH)
    return wrap((z + (1 << (CORDIC_FRACTION - 1))) >> CORDIC_FRACTION, 16)


def restoring_divide(dividend, divisor, bits=32):
    remainder = 0
    quotient = 0
    for i in range(bits - 1, -1, -1):
        remainder = (remainder << 1) | ((dividend >> i) & 1)
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1 << i
    return quotient


def frequency_quotient(eps, divisor):
    magnitude = restoring_divide(abs(eps) << 16, divisor)
    quotient = -magnitude if eps < 0 else magnitude
    return clamp_frequency(quotient)


def bitrev9(k):
    return int(format(k, "09b")[::-1], 2)


def fft512(frame, twiddle):
    re = [word[0] for word in frame]
    im = [word[1] for word in frame]
    for stage in range(9):
        half = 256 >> stage
        for a in range(FRAME):
            if a & half:
                continue
            b = a + half
            wr, wi = twiddle[(a % half) << stage]
            dr = re[a] - re[b]
            di = im[a] - im[b]
            re[a] = (re[a] + re[b]) >> 1
            im[a] = (im[a] + im[b]) >> 1
            re[b] = sat((dr * wr - di * wi) >> 16, 16)
            im[b] = sat((dr * wi + di * wr) >> 16, 16)
    return [(re[bitrev9(k)], im[bitrev9(k)]) for k in range(BINS)]


def burst_estimate(c1, c2, taps):
    theta1 = cordic_phase(c1[0] * 128, c1[1] * 128)
    theta2 = cordic_phase(c2[0] * 128, c2[1] * 128)
    delta = wrap(theta2 - theta1, 16)
    phi_c = wrap(theta1 + (delta >> 1), 16)
    f_pre = sat(delta * ((2 * (1 << 17) + taps) // (2 * taps)), 28)
    return phi_c, f_pre


# ------------------------------------------------------------------
# Registers, counters and tables
# ------------------------------------------------------------------

CTRL, THRESH, GAINS, BURST_LEN, DECIM, SET_M, NORM, COEF_LO, COEF_HI = range(9)
REGISTER_MASK = [0x3, 0xFF, 0x1F0F, 0xFFFF, 0x1FF, 0x7FFF, 0xFFFF003F, 0xFFFFFFFF, 0xFFFF]
REGISTER_RESET = [0, 0xC0, (10 << 8) | 4, 1024, 16, 1, (0x8000 << 16) | 12, 0, 0]


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.value = list(REGISTER_RESET)
        self.refused_writes = 0
        self.dropped_table_writes = 0
        self.unknown_commands = 0
        self.dropped_records = 0

        # SRAM contents are not defined after a reset, so the model refuses to use them until loaded
        self.twiddle = [None] * 256
        self.window = [None] * 256

    @staticmethod
    def count(counter):
        return min(counter + 1, 0xFFFF)

    def accepts(self, address, data):
        if address > COEF_HI:
            return False
        if address == GAINS and ((data >> 8) & 0x1F) <= (data & 0xF):
            return False
        if address == BURST_LEN and data & 0xFFFF == 0:
            return False
        if address == DECIM and not 16 <= data & 0x1FF <= 256:
            return False
        if address == SET_M and data & 0x7FFF == 0:
            return False
        return True

    def write(self, address, data):
        if not self.accepts(address, data):
            self.refused_writes = self.count(self.refused_writes)
            return False
        self.value[address] = data & REGISTER_MASK[address]
        return True

    @property
    def run(self):
        return self.value[CTRL] & 1

    @property
    def detect(self):
        return (self.value[CTRL] >> 1) & 1

    @property
    def thresh(self):
        return self.value[THRESH]

    @property
    def kp(self):
        return self.value[GAINS] & 0xF

    @property
    def kf(self):
        return (self.value[GAINS] >> 8) & 0x1F

    @property
    def burst_len(self):
        return self.value[BURST_LEN]

    @property
    def decim(self):
        return self.value[DECIM]

    @property
    def set_m(self):
        return self.value[SET_M]

    @property
    def shift(self):
        return self.value[NORM] & 0x3F

    @property
    def gain(self):
        return self.value[NORM] >> 16

    @property
    def coef(self):
        return self.value[COEF_LO] | (self.value[COEF_HI] << 32)

    def status_words(self):
        v = self.value
        counters = (self.refused_writes | (self.dropped_table_writes << 16)
                    | (self.unknown_commands << 32) | (self.dropped_records << 48))
        return [
            (TYPE_STATUS << 56) | (BASE_REVISION << 8) | METAL_REVISION,
            v[CTRL] | (v[THRESH] << 32),
            v[GAINS] | (v[BURST_LEN] << 32),
            v[DECIM] | (v[SET_M] << 32),
            v[NORM] | (v[COEF_LO] << 32),
            v[COEF_HI],
            counters,
        ]


# ------------------------------------------------------------------
# Ingress packet decoder
# ------------------------------------------------------------------

class Ingress:
    def __init__(self, model):
        self.model = model
        self.reset()

    def reset(self):
        self.discard = True
        self.command = None
        self.address = 0

    def beat(self, line, user, last, data):
        """Returns True when the beat is a sample."""
        if not user:
            self.discard = False
            self.command = None
            return True
        if self.discard:
            if last:
                self.discard = False
            return False

        if self.command is None:
            command = data >> 24
            if command == 0x04:
                self.model.status_request(line)
            elif command not in (0x01, 0x02, 0x03):
                regs = self.model.regs
                regs.unknown_commands = regs.count(regs.unknown_commands)
                self.model.counter_changed(line)
            if not last:
                self.command = command
                self.address = data & 0xFFFF
            return False

        if self.command == 0x01:
            self.model.register_write(line, self.address, data)
            self.address = (self.address + 1) & 0xFFFF
        elif self.command in (0x02, 0x03):
            self.model.table_write(line, self.command, self.address & 0xFF, data)
            self.address = (self.address + 1) & 0xFF
        if last:
            self.command = None
        return False


# ------------------------------------------------------------------
# Correlator and burst framing
# ------------------------------------------------------------------

class Correlator:
    def __init__(self, taps):
        self.taps = taps
        self.reset()

    def reset(self):
        self.window = [(0, 0)] * self.taps
        self.samples = 0
        self.previous_power = 0
        self.candidate = None
        self.burst_left = 0
        self.last_burst_sample = None
        self.coef = None
        self.signs = None

    def _signs(self, coef):
        if coef != self.coef:
            self.coef = coef
            self.signs = [-1 if (coef >> k) & 1 else 1 for k in range(self.taps)]
        return self.signs

    def push(self, i, q, regs):
        """Takes one sample and returns its burst flags and, for a first sample, the half correlations."""
        taps = self.taps
        n = self.samples
        self.samples += 1
        self.window = self.window[1:] + [(i >> 12, q >> 12)]

        signs = self._signs(regs.coef)
        half = taps // 2
        c1r = c1i = c2r = c2i = energy = 0
        for k in range(taps):
            iq, qq = self.window[k]
            energy += iq * iq + qq * qq
            if k < half:
                c1r += signs[k] * iq
                c1i += signs[k] * qq
            else:
                c2r += signs[k] * iq
                c2i += signs[k] * qq
        cr = c1r + c2r
        ci = c1i + c2i
        power = cr * cr + ci * ci
        decision = regs.detect and power * 256 > regs.thresh * taps * energy

        # Peak pick on the window before this one, which this sample completes
        first = False
        half_sums = None
        cand = self.candidate
        if (cand is not None and cand["decision"] and cand["power"] >= cand["previous"]
                and cand["power"] > power and self.burst_left == 0
                and (self.last_burst_sample is None
                     or cand["n"] >= self.last_burst_sample + taps)):
            first = True
            half_sums = (cand["c1"], cand["c2"])
            self.burst_left = regs.burst_len

        in_burst = self.burst_left > 0
        last = in_burst and self.burst_left == 1
        live = first or (not in_burst and (self.last_burst_sample is None
                                           or n >= self.last_burst_sample + taps - 1))
        if in_burst:
            self.burst_left -= 1
            if last:
                self.last_burst_sample = n

        self.candidate = {"n": n, "decision": decision, "power": power,
                          "previous": self.previous_power,
                          "c1": (c1r, c1i), "c2": (c2r, c2i)}
        self.previous_power = power
        return {"n": n, "in_burst": in_burst, "first": first, "last": last, "live": live,
                "half_sums": half_sums}


# ------------------------------------------------------------------
# Tracker, corrections and burst records
# ------------------------------------------------------------------

class Burst:
    def __init__(self, sequence, kp, kf):
        self.sequence = sequence
        self.kp = kp
        self.kf = kf
        self.gap = 0
        self.loaded_first = False
        self.loaded_saturated = False
        self.restarted = False
        self.abandoned = False
        self.frequency = 0
        self.eps = 0
        self.phi_c = 0
        self.first_residual = None
        self.last_residual = 0
        self.count = 0
        self.square_sum = 0
        self.unwrap_first = None
        self.unwrap_last = 0
        self.ended = False
        self.settled = False
        self.queued = False

    def words(self):
        flags = (self.loaded_first | (self.loaded_saturated << 1) | (self.restarted << 2)
                 | (self.abandoned << 3))
        first = self.first_residual if self.first_residual is not None else 0
        return [
            (TYPE_RECORD << 56) | (flags << 48) | (self.gap << 24) | ((self.sequence & 0xFFFF) << 8),
            ((self.frequency & 0xFFFFFFFF) << 32) | ((self.eps & 0xFFFF) << 16) | (self.phi_c & 0xFFFF),
            ((first & 0xFFFF) << 48) | ((self.last_residual & 0xFFFF) << 32) | (self.count & 0xFFFFFFFF),
            self.square_sum & ((1 << 48) - 1),
            wrap(self.unwrap_last - self.unwrap_first, 32) & 0xFFFFFFFF,
        ]


class Correction:
    def __init__(self, burst, apply_line, load, phi_c, f_pre, eps=0, quotient=0):
        self.burst = burst
        self.apply_line = apply_line
        self.load = load
        self.phi_c = phi_c
        self.f_pre = f_pre
        self.eps = eps
        self.quotient = quotient
        self.samples = 0


class Tracker:
    def __init__(self, model, taps):
        self.model = model
        self.taps = taps
        self.reset()

    def reset(self):
        self.p = 0
        self.f = 0
        self.gap = 0
        self.preamble_seen = False
        self.pending = None
        self.catchup_left = 0
        self.catchup_delta = 0
        self.burst = None
        self.sequence = 0

    def _settle(self, burst, line):
        burst.settled = True
        if burst.ended and not burst.queued:
            burst.queued = True
            self.model.queue_record(burst, line)

    def event(self, line, half_sums, kp, kf):
        taps = self.taps
        restarted = False
        if self.pending is not None:
            old = self.pending.burst
            old.abandoned = True
            old.frequency = old.eps = old.phi_c = 0
            self.pending = None
            self._settle(old, line)
            restarted = True
            self.model.stats["abandoned"] += 1

        burst = Burst(self.sequence, kp, kf)
        self.sequence = (self.sequence + 1) & 0xFFFF
        burst.restarted = restarted
        p_c = wrap(self.p - ((self.f * (taps + 1)) >> 1), 32)
        burst.gap = self.gap
        phi_c, f_pre = burst_estimate(half_sums[0], half_sums[1], taps)
        burst.phi_c = phi_c

        if not self.preamble_seen or self.gap == GAP_MAX:
            burst.loaded_first = not self.preamble_seen
            burst.loaded_saturated = self.gap == GAP_MAX
            self.pending = Correction(burst, line + 32, True, phi_c, f_pre)
        else:
            eps = wrap(phi_c - (p_c >> 16), 16)
            quotient = frequency_quotient(eps, self.gap - taps // 2)
            burst.eps = eps
            self.pending = Correction(burst, line + 64, False, phi_c, f_pre, eps, quotient)
        self.preamble_seen = True
        self.burst = burst
        return burst

    def step(self, line, sample):
        """Runs one cycle; returns the residual and the in-record flag of the sample, if any."""
        taps = self.taps
        valid = sample is not None
        residual = None
        in_record = False

        if valid and sample["first"]:
            self.event(line, sample["half_sums"], sample["kp"], sample["kf"])
        if valid:
            residual = wrap(sample["phi"] - (self.p >> 16), 16)

        pending = self.pending
        if pending is not None and line == pending.apply_line:
            burst = pending.burst
            if pending.load:
                f_new = pending.f_pre
                p_new = pending.phi_c * 65536 + ((pending.f_pre * (taps + 1)) >> 1) + valid * f_new
                delta = pending.f_pre
                burst.eps = 0
            else:
                f_new = clamp_frequency(self.f + pending.quotient)
                if f_new != self.f + pending.quotient:
                    self.model.stats["division_saturated"] += 1
                p_new = (self.p + pending.eps * 65536 + ((pending.quotient * (taps + 1)) >> 1)
                         + valid * f_new)
                delta = pending.quotient
            self.p = wrap(p_new, 32)
            self.f = f_new
            burst.frequency = f_new
            self.catchup_left = pending.samples
            self.catchup_delta = delta
            self.pending = None
            if valid:
                self.gap = min(self.gap + 1, GAP_MAX)
            self._settle(burst, line)
        else:
            burst = self.burst
            in_record = (valid and sample["in_burst"] and pending is None
                         and self.catchup_left == 0)
            p_new = self.p
            if self.catchup_left > 0:
                p_new += self.catchup_delta
                self.catchup_left -= 1
            if valid:
                if in_record:
                    scaled = residual * 65536
                    p_new += self.f + (scaled >> burst.kp)
                    f_sum = self.f + (scaled >> burst.kf)
                    if clamp_frequency(f_sum) != f_sum:
                        self.model.stats["loop_saturated"] += 1
                    self.f = clamp_frequency(f_sum)
                    self.gap = 0
                else:
                    p_new += self.f
                    self.gap = min(self.gap + 1, GAP_MAX)
            self.p = wrap(p_new, 32)

        if self.pending is not None and valid:
            self.pending.samples += 1

        # Burst statistics
        if valid and sample["in_burst"]:
            burst = self.burst
            if burst.unwrap_first is None:
                burst.unwrap_first = sample["unwrap"]
            burst.unwrap_last = sample["unwrap"]
            if in_record:
                if burst.first_residual is None:
                    burst.first_residual = residual
                burst.last_residual = residual
                burst.count += 1
                burst.square_sum += residual * residual
            if sample["last"]:
                burst.ended = True
                if burst.settled:
                    burst.queued = True
                    self.model.queue_record(burst, line)
        return residual, in_record


# ------------------------------------------------------------------
# Averager: decimator, window, FFT, power and sets
# ------------------------------------------------------------------

class Decimator:
    def __init__(self):
        self.clear()

    def clear(self):
        self.integrators = [0, 0, 0]
        self.combs = [0, 0, 0]
        self.count = 0

    def push(self, x, ratio, shift, gain):
        i1, i2, i3 = self.integrators
        self.integrators = [wrap(i1 + x, 40), wrap(i2 + i1, 40), wrap(i3 + i2, 40)]
        self.count += 1
        if self.count < ratio:
            return None
        self.count = 0
        s = self.integrators[2]
        s1, c1_1, c2_1 = self.combs
        c1 = wrap(s - s1, 40)
        c2 = wrap(c1 - c1_1, 40)
        c3 = wrap(c2 - c2_1, 40)
        self.combs = [s, c1, c2]
        t = sat(c3 >> shift, 24)
        return sat((t * gain) >> 15, 16)


class Averager:
    def __init__(self, model):
        self.model = model
        self.decimator = Decimator()
        self.reset()

    def reset(self):
        self.running = False
        self.decimator.clear()
        self.sequence = 0
        self.restart = False
        self.frame = []
        self.frames_done = 0
        self.accumulator = None
        self.last_frame_line = None
        self.ratio = self.set_m = self.shift = self.gain = None

    def start_set(self, line):
        regs = self.model.regs
        self.ratio = regs.decim
        self.set_m = regs.set_m
        self.shift = regs.shift
        self.gain = regs.gain
        self.decimator.count = 0
        self.frame = []
        self.frames_done = 0
        self.accumulator = None
        self.model.set_start(line)

    def run_set(self, line):
        self.running = True
        self.restart = True
        self.decimator.clear()
        self.start_set(line + 1)

    def run_cleared(self, line):
        if self.last_frame_line is not None:
            done = self.last_frame_line + RESIDUAL_LATENCY + SPECTRUM_LIMIT + 32
            if line <= done:
                self.model.hazard(f"line {line}: RUN cleared while the transform of the frame "
                                  f"ending at line {self.last_frame_line} may still run")
        self.running = False
        self.frame = []
        self.accumulator = None

    def push(self, residual, line):
        if not self.running:
            return
        d = self.decimator.push(residual, self.ratio, self.shift, self.gain)
        if d is None:
            return
        j = len(self.frame)
        window = self.model.regs.window[j if j < 256 else 511 - j]
        if window is None:
            self.model.hazard(f"line {line}: window entry used before it was loaded")
            window = 0
        self.frame.append(((d * window) >> 16, 0))
        if len(self.frame) < FRAME:
            return

        twiddle = self.model.regs.twiddle
        if any(word is None for word in twiddle):
            self.model.hazard(f"line {line}: twiddle table used before it was loaded")
        table = [(wrap(word or 0, 16), wrap((word or 0) >> 16, 16)) for word in twiddle]
        spectrum = fft512(self.frame, table)
        power = [re * re + im * im for re, im in spectrum]
        if self.accumulator is None:
            self.accumulator = power
        else:
            self.accumulator = [(a + b) & ((1 << 48) - 1) for a, b in zip(self.accumulator, power)]
        self.frame = []
        self.frames_done += 1
        self.last_frame_line = line
        if self.frames_done < self.set_m:
            return

        flags = self.restart << 2
        self.restart = False
        header = ((TYPE_SPECTRUM << 56) | (flags << 48) | (self.sequence << 32)
                  | (self.set_m << 17) | (self.ratio << 8))
        words = [header] + [(k << 48) | value for k, value in enumerate(self.accumulator)]
        self.model.queue_spectrum(words, line)
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.start_set(line + RESIDUAL_LATENCY)


# ------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------

class Model:
    def __init__(self, taps=TAPS, strict=True):
        self.taps = taps
        self.strict = strict
        self.line = 0
        self.regs = Registers()
        self.ingress = Ingress(self)
        self.correlator = Correlator(taps)
        self.tracker = Tracker(self, taps)
        self.averager = Averager(self)
        self.packets = []
        self.markers = []
        self.spectrum_lines = []
        self.samples = 0
        self.stats = {"abandoned": 0, "division_saturated": 0, "loop_saturated": 0}
        self.in_reset = False
        self.ignore = 0
        self.phase_previous = 0
        self.unwrap = 0
        self.packet_order = 0

        # Hazard bookkeeping
        self.in_record_lines = []
        self.run_changes = []
        self.set_starts = []
        self.set_writes = []
        self.detect_write_line = None
        self.live_sample_line = None
        self.status_line = None
        self.hazards = []

        # Both domains leave reset together at power-on, so the host side opens with an aborted-packet word
        self._queue(TYPE_ABORTED, [TYPE_ABORTED << 56], 0, aborted=True)

    # Hazards
    def hazard(self, message):
        if self.strict:
            raise Hazard(message)
        self.hazards.append(message)

    # Readout
    def _queue(self, kind, words, stamp, aborted=False):
        self.packet_order += 1
        self.packets.append({"kind": kind, "words": words, "stamp": stamp,
                             "order": self.packet_order, "aborted": aborted})

    def queue_record(self, burst, line):
        stamp = line + RESIDUAL_LATENCY
        self._queue(TYPE_RECORD, burst.words(), stamp)
        recent = [p for p in self.packets if p["kind"] == TYPE_SPECTRUM
                  and p["stamp"] <= stamp <= p["stamp"] + DRAIN_ALLOWANCE]
        if recent:
            waiting = [p for p in self.packets if p["kind"] == TYPE_RECORD
                       and recent[0]["stamp"] <= p["stamp"] <= stamp]
            if len(waiting) > QUEUE_DEPTH:
                self.hazard(f"line {line}: more than {QUEUE_DEPTH} records may wait on a spectrum")

    def queue_spectrum(self, words, line):
        stamp = line + RESIDUAL_LATENCY + SPECTRUM_LIMIT
        for packet in self.packets:
            if packet["kind"] == TYPE_SPECTRUM and stamp - packet["stamp"] < DRAIN_ALLOWANCE + SPECTRUM_LIMIT:
                self.hazard(f"line {line}: set may complete while the previous drain runs")
        self._queue(TYPE_SPECTRUM, words, stamp)
        self.spectrum_lines.append(line)

    def status_request(self, line):
        if self.status_line is not None and line - self.status_line <= STATUS_ALLOWANCE:
            self.hazard(f"line {line}: status request while the previous one may wait")
        for packet in self.packets:
            if packet["kind"] == TYPE_SPECTRUM and -DRAIN_ALLOWANCE <= packet["stamp"] - line <= 1300:
                self.hazard(f"line {line}: status request may wait on a spectrum packet")
        self.status_line = line
        self._queue(TYPE_STATUS, self.regs.status_words(), line)

    def counter_changed(self, line):
        if self.status_line is not None and line - self.status_line <= STATUS_ALLOWANCE:
            self.hazard(f"line {line}: register or counter changes before the status record is built")

    # Configuration
    def register_write(self, line, address, data):
        regs = self.regs
        self.counter_changed(line)
        before = list(regs.value)
        if not regs.write(address, data) or regs.value == before:
            return

        detect_changed = (address in (THRESH, COEF_LO, COEF_HI)
                          or (address == CTRL and regs.detect != (before[CTRL] >> 1) & 1))
        if detect_changed and (regs.detect or (before[CTRL] >> 1) & 1):
            self.detect_write_line = line
            if self.live_sample_line is not None and line - self.live_sample_line <= 16:
                self.hazard(f"line {line}: detection register written within 16 cycles of a window")
        if address in (DECIM, SET_M, NORM):
            self.set_writes.append(line)
        if address == CTRL and regs.run != before[CTRL] & 1:
            self.run_changes.append(line)
            if regs.run:
                self.averager.run_set(line)
            else:
                self.averager.run_cleared(line)

    def table_write(self, line, command, index, data):
        regs = self.regs
        self.counter_changed(line)
        if regs.run:
            regs.dropped_table_writes = regs.count(regs.dropped_table_writes)
            return
        if command == 0x02:
            regs.twiddle[index] = data & 0xFFFFFFFF
        else:
            regs.window[index] = data & 0xFFFF

    def set_start(self, time):
        self.set_starts.append(time)

    # Reset
    def _reset(self, line):
        for packet in self.packets:
            if packet["aborted"]:
                continue
            allowance = DRAIN_ALLOWANCE if packet["kind"] == TYPE_SPECTRUM else RECORD_ALLOWANCE
            if packet["stamp"] >= line - allowance and not packet.get("lost"):
                if packet["stamp"] >= line + 8:
                    packet["lost"] = True
                else:
                    self.hazard(f"line {line}: reset while a packet queued at {packet['stamp']} may be sent")
        for kind, sample_line in self.markers:
            if line - 8 <= sample_line + RESIDUAL_LATENCY <= line + 8:
                self.hazard(f"line {line}: reset next to a marker of line {sample_line}")
        self.markers = [m for m in self.markers if m[1] + RESIDUAL_LATENCY < line]
        if self.averager.last_frame_line is not None:
            done = self.averager.last_frame_line + RESIDUAL_LATENCY + SPECTRUM_LIMIT + DRAIN_ALLOWANCE
            if line <= done and self.averager.running:
                self.hazard(f"line {line}: reset while a transform or drain may run")
        self.packets = [p for p in self.packets if not p.get("lost")]

        self.regs.reset()
        self.ingress.reset()
        self.correlator.reset()
        self.tracker.reset()
        self.averager.reset()
        self.phase_previous = 0
        self.unwrap = 0
        self.status_line = None
        self.detect_write_line = None
        self.live_sample_line = None

    # One clock cycle
    def step(self, reset, valid, user, last, data):
        line = self.line
        self.line += 1
        if reset:
            if not self.in_reset:
                self._reset(line)
            self.in_reset = True
            self.ignore = 3
            return
        self.in_reset = False

        is_sample = False
        if valid and self.ignore == 0:
            is_sample = self.ingress.beat(line, user, last, data)
        if self.ignore > 0:
            self.ignore -= 1

        sample = None
        if is_sample:
            self.samples += 1
            sample = self._sample(line, data)
        residual, in_record = self.tracker.step(line, sample)
        if in_record:
            self.in_record_lines.append(line)
            self.averager.push(residual, line)

    def _sample(self, line, data):
        i = wrap(data, 16)
        q = wrap(data >> 16, 16)
        regs = self.regs
        correlator = self.correlator

        flags = correlator.push(i, q, regs)
        if flags["live"] and regs.detect:
            self.live_sample_line = line
            if self.detect_write_line is not None and line - self.detect_write_line <= 16:
                self.hazard(f"line {line}: window within 16 cycles of a detection register write")
        if flags["first"]:
            self.markers.append(("start", line))
        if flags["last"]:
            self.markers.append(("end", line))

        phi = cordic_phase(i, q)
        self.unwrap = wrap(self.unwrap + wrap(phi - self.phase_previous, 16), 32)
        self.phase_previous = phi
        flags.update({"phi": phi, "unwrap": self.unwrap, "kp": regs.kp, "kf": regs.kf})
        return flags

    # Checks that need the whole run
    def finish(self):
        lines = self.in_record_lines
        for change in self.run_changes:
            low = bisect.bisect_left(lines, change - RESIDUAL_LATENCY - 32)
            if low < len(lines) and lines[low] <= change - RESIDUAL_LATENCY + 32:
                self.hazard(f"line {change}: RUN changes within 32 cycles of an in-record sample "
                            f"reaching the decimator (line {lines[low]})")
        for write in self.set_writes:
            for start in self.set_starts:
                if abs(write - start) <= 24:
                    self.hazard(f"line {write}: DECIM, SET_M or NORM written within 16 cycles "
                                f"of a set start ({start})")

    def run(self, stimulus):
        for beat in stimulus:
            self.step(*beat)
        self.finish()
        return self

    # Results
    def packets_in_order(self):
        return sorted(self.packets, key=lambda p: (p["stamp"], p["order"]))

    def expect_lines(self):
        out = []
        for packet in self.packets_in_order():
            words = packet["words"]
            for index, word in enumerate(words):
                last = index == len(words) - 1
                user = packet["aborted"]
                out.append(f"{user * 2 + last:1x}0{word:016x}")
        return out


# ------------------------------------------------------------------
# Stimulus files
# ------------------------------------------------------------------

REPEAT_DIGIT = 2


def encode_beat(reset, valid, user, last, data):
    return f"{reset:1x}{(last << 2) | (user << 1) | valid:1x}{data & 0xFFFFFFFF:08x}"


def encode_repeat(count):
    return f"{REPEAT_DIGIT:1x}0{count:08x}"


def encode_stimulus(beats, repeat_min):
    """Lines of stim.hex, with a repeat line for every run of more than repeat_min identical beats."""
    lines = []
    index = 0
    while index < len(beats):
        end = index + 1
        while end < len(beats) and beats[end] == beats[index]:
            end += 1
        copies = end - index - 1
        if copies > repeat_min:
            lines += [encode_beat(*beats[index]), encode_repeat(copies)]
        else:
            lines += [encode_beat(*beats[index])] * (copies + 1)
        index = end
    return lines


def decode_beat(text):
    value = int(text, 16)
    flags = (value >> 32) & 0xF
    return ((value >> 36) & 1, flags & 1, (flags >> 1) & 1, (flags >> 2) & 1, value & 0xFFFFFFFF)


def read_stimulus(path):
    beats = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            if value >> 36 == REPEAT_DIGIT:
                if not beats or (value >> 32) & 0xF:
                    raise ValueError(f"{path}: bad repeat line {text}")
                beats += [beats[-1]] * (value & 0xFFFFFFFF)
            else:
                beats.append(decode_beat(text))
    return beats


def main():
    parser = argparse.ArgumentParser(description="Run the pna model on a stimulus file")
    parser.add_argument("stimulus")
    parser.add_argument("--taps", type=int, default=TAPS)
    parser.add_argument("--lenient", action="store_true", help="list hazards instead of stopping")
    args = parser.parse_args()

    model = Model(args.taps, strict=not args.lenient).run(read_stimulus(args.stimulus))
    for text in model.expect_lines():
        print(text)
    for kind, line in sorted(model.markers, key=lambda m: (m[1], m[0] != "start")):
        print(f"// {kind} {line}")
    for message in model.hazards:
        print(f"// hazard: {message}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
