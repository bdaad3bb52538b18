#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_flush.py  Scan chains traced and flushed in simulation
# ------------------------------------------------------------------
"""Traces every scan chain of a gate netlist from scan_out back to scan_in, shifts a pattern through all chains in
a four-state simulation of the netlist, and compares the measured lengths with the traced ones.

Usage: scan_flush.py --netlist NETLIST --work DIR --run COMMAND [--timeout S] MODELS...

COMMAND runs the simulator on DIR/files.f with pna_scan_flush_tb as top. MODELS are the cell and SRAM models.
Exit 0 when every chain is traced and flushed at its traced length, 1 otherwise or when a step can't run.
"""

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS       = 8
CHAIN_CLOCKS = {chain: "clk" for chain in range(7)} | {7: "host_clk"}
TESTBENCH    = "tests/scan/pna_scan_flush_tb.sv"
PATTERN_BITS = 64
BUFFER       = re.compile(r"^sg13g2_buf_\d+$")
INVERTER     = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE   = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
PLAIN_FLOP   = re.compile(r"^sg13g2_df\w+$")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Cells whose models declare no port
portless = set()


def output_pins(model_paths):
    """Output pins of every cell that the models declare"""
    outputs = {}
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration)
                pins.update(re.findall(r"\w+", declaration))
            outputs[name] = pins
            if not re.search(r"\b(input|output|inout)\b", body):
                portless.add(name)
    return outputs


INSTANCE   = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["pna"]:
        raise Failure(f"{path}: modules {modules}, expected the flat pna")

    cells   = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            raise Failure(f"{name}: no model for {master}")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        # Fill and decap cells have no pins at all
        if not pins and not body.strip() and master in portless:
            continue
        if not pins:
            raise Failure(f"{name}: no pin connections parsed")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            for bit in net.strip("{}").split(",") if net.startswith("{") else [net]:
                bit = bit.strip()
                if not bit:
                    continue
                if bit in drivers:
                    raise Failure(f"net {bit} driven by {drivers[bit][0]} and {name}")
                drivers[bit] = (name, pin)
    if re.search(r"^\s*assign\b", text, re.M):
        raise Failure(f"{path}: assign statements are not traced")
    if not cells:
        raise Failure(f"{path}: no cell instance")
    return cells, drivers


# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

def root_of(net, cells, drivers, through_gates):
    """Port at the head of a net through buffers, inverters (and clock gates), with the inversions and gates passed"""
    inverts = 0
    gates   = 0
    for _ in range(64):
        if net not in drivers:
            return net, inverts, gates
        name, pin = drivers[net]
        master, pins = cells[name]
        if BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            net = pins["A"]
            inverts += 1
        elif through_gates and CLOCK_GATE.match(master):
            net = pins["CLK"]
            gates += 1
        else:
            return f"{master} {name}", inverts, gates
    raise Failure(f"no port found behind {net}")


def trace_chain(chain, cells, drivers):
    """Flops of a chain from scan_in to scan_out, its inversions, clocks and gated flops"""
    start   = f"scan_in[{chain}]"
    net     = f"scan_out[{chain}]"
    flops   = []
    seen    = set()
    inverts = 0
    while net != start:
        if re.match(r"\d*'[bh]", net):
            raise Failure(f"chain {chain}: tied to the constant {net} on the way back to {start}")
        if re.match(r"scan_in\[\d+\]$", net):
            raise Failure(f"chain {chain}: starts at {net}, not at {start}")
        if net not in drivers:
            raise Failure(f"chain {chain}: net {net} has no driver on the way back to {start}")
        name, pin = drivers[net]
        if name in seen:
            raise Failure(f"chain {chain}: loop through {name}")
        seen.add(name)
        master, pins = cells[name]
        if "SCD" in pins and pin == "Q":
            flops.append(name)
            net = pins["SCD"]
        elif BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            inverts += 1
            net = pins["A"]
        else:
            raise Failure(f"chain {chain}: {net} is driven by {master} {name}.{pin}, not a scan flop, buffer or inverter")
    if not flops:
        raise Failure(f"chain {chain}: no flop between {start} and scan_out[{chain}]")
    flops.reverse()

    clocks = {}
    gated  = 0
    for name in flops:
        pins = cells[name][1]
        enable, inverted, _ = root_of(pins["SCE"], cells, drivers, False)
        if enable != "scan_en" or inverted % 2:
            raise Failure(f"chain {chain}: {name}.SCE comes from {enable} through {inverted} inverters, "
                          f"not from scan_en")
        clock, inverted, gates = root_of(pins["CLK"], cells, drivers, True)
        if inverted % 2:
            clock += " inverted"
        clocks[clock] = clocks.get(clock, 0) + 1
        gated += gates > 0
    return flops, inverts, clocks, gated


def trace(cells, drivers):
    scan_flops  = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    plain_flops = sorted(name for name, (master, pins) in cells.items() if PLAIN_FLOP.match(master))
    errors      = []
    chains      = {}
    on_chain    = {}
    for chain in range(CHAINS):
        try:
            flops, inverts, clocks, gated = trace_chain(chain, cells, drivers)
        except Failure as error:
            errors.append(str(error))
            continue
        chains[chain] = (flops, inverts)
        for name in flops:
            if name in on_chain:
                errors.append(f"{name} is on chains {on_chain[name]} and {chain}")
            on_chain[name] = chain
        clock = ", ".join(f"{root} ({count})" for root, count in sorted(clocks.items()))
        print(f"traced chain {chain}: {len(flops)} flops, {inverts} inverters, {gated} behind a clock gate, "
              f"clock {clock}")
        if list(clocks) != [CHAIN_CLOCKS[chain]]:
            errors.append(f"chain {chain}: clocked by {clock}, expected {CHAIN_CLOCKS[chain]} alone")
        if inverts % 2:
            print(f"traced chain {chain}: odd inversion, the pattern is shifted in inverted to compensate")

    missing = sorted(scan_flops - set(on_chain))
    if missing and len(chains) == CHAINS:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    print(f"traced {len(on_chain)} of {len(scan_flops)} scan flops on {len(chains)} chains")
    return chains, len(scan_flops), errors


# ------------------------------------------------------------------
# Flush
# ------------------------------------------------------------------

def flush(arguments, chains, scan_flops):
    """Runs the flush bench and returns the measured length of each chain that arrived"""
    os.makedirs(arguments.work, exist_ok=True)
    inverted = sum(1 << chain for chain, (flops, inverts) in chains.items() if inverts % 2)

    # No chain can be longer than the netlist's scan flops, so that bound ends a run whose pattern never arrives.
    limit = scan_flops + PATTERN_BITS
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("".join(f"{path}\n" for path in arguments.models + [arguments.netlist, TESTBENCH]))
        handle.write(f"+limit={limit}\n+inverted={inverted:02x}\n")

    log   = os.path.join(arguments.work, "flush.log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(arguments.run, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation timed out after {arguments.timeout} s, log {log}")
    seconds = time.monotonic() - start
    with open(log) as handle:
        lines = handle.read().splitlines()

    measured = {}
    problems = []
    for line in lines:
        if line.startswith("SCAN chain"):
            print(f"flush: {line[5:]}")
            match = re.match(r"SCAN chain (\d+) length (\d+) polarity (plain|inverted)$", line)
            if match:
                measured[int(match.group(1))] = int(match.group(2))
            elif not re.match(r"SCAN chain \d+ (no pattern|length \d+ arrived inverted)", line):
                problems.append(f"unparsed line: {line}")
    verdict = [line for line in lines if re.match(r"^(SCAN FLUSH PASS|.*SCAN FLUSH FAIL)", line)]
    print(f"flush: simulation exit {result.returncode} in {seconds:.1f} s, log {log}")
    if result.returncode != 0:
        problems.append(f"simulation exit {result.returncode}")
        problems.extend(f"simulator: {line}" for line in lines if re.search(r"error|fatal", line, re.I))
    if len(verdict) != 1 or verdict[0] != "SCAN FLUSH PASS":
        problems.append(f"bench verdict {verdict or 'missing'}")
    return measured, problems


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, TESTBENCH] + arguments.models:
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        cells, drivers = read_netlist(arguments.netlist, output_pins(arguments.models))
        chains, scan_flops, errors = trace(cells, drivers)

        # The flush runs even when tracing failed, so that both views of a broken chain are reported.
        measured, problems = flush(arguments, chains, scan_flops)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"scan-flush: FAIL, {error}")
        return 1

    errors += problems
    print(f"{'chain':>5}  {'traced':>6}  {'measured':>8}")
    for chain in range(CHAINS):
        traced = len(chains[chain][0]) if chain in chains else None
        length = measured.get(chain)
        print(f"{chain:>5}  {traced if traced is not None else '-':>6}  {length if length is not None else '-':>8}")
        if traced is not None and length is not None and traced != length:
            errors.append(f"chain {chain}: measured {length} flops, traced {traced}")
        elif length is None:
            errors.append(f"chain {chain}: no measured length")

    for error in errors:
        print(f"scan-flush: {error}")
    if errors:
        print(f"scan-flush: FAIL, {len(errors)} errors")
        return 1
    print(f"scan-flush: PASS, {CHAINS} chains of {sum(measured.values())} flops flushed at their traced lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
