#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutant_proof.py  Sequential equivalence of an RTL mutant
# ------------------------------------------------------------------
"""Proves that a mutant of the RTL changes no output of the unit that holds it.

Usage: mutant_proof.py --name NAME --sed SCRIPT --file RTL --unit TOP [--extra SV]... --work DIR [--check COMMAND]

SCRIPT is a sed script that turns the file RTL into the mutant. TOP is the unit: the mutated module itself, or a
wrapper given with --extra that joins it to the modules that read its outputs. Both units are built from the
files of design.json, started with their reset low in the first cycle and then driven with the same free inputs,
and every output of the two must agree in every cycle. A register without a reset in both units starts at any
value, the same in both, as one chip would; one that only the mutant leaves without a reset starts at any value of
its own.

Without --check, Yosys builds a miter of the two and ABC proves it. The kit's clock gate sg13g2_slgcp_1 is read as a
black box, and every flop on its GCLK is put back on its CLK with GATE | SCE as a load enable, which is what the
latch-based gate does for flops that load on the rising edge. COMMAND is a sequential equivalence check
that takes over the proof, given --unit TOP --work DIR --reference SV... --design SV... after its own words. It
synthesizes the mutant's sources, compares them with the original's from the same reset and exits 0 when they
are equal and 1 when it finds a difference.

Exit 0 only when the proof is complete. A counterexample, a time-out or anything that was not read is a failure.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

CLOCK = "clk"
RESET = "rst_n"
CLOCK_GATE = "sg13g2_slgcp_1"
GATE_STUB = f"""(* blackbox *)
module {CLOCK_GATE} (output GCLK, input GATE, input CLK, input SCE);
endmodule
"""
PLAIN_FLOPS = ("$dff", "$dffe")
START_DONE = "start_done"
START_PREFIX = "start_value_"
ENABLED_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffe": "$dffe", "$adffe": "$adffe",
                 "$aldffe": "$aldffe"}


class Failure(Exception):
    pass


def run(command, log, cwd, timeout):
    try:
        with open(os.path.join(cwd, log), "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, log {os.path.join(cwd, log)}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    with open(os.path.join(cwd, log)) as handle:
        text = handle.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise Failure(f"{command[0]} exit {result.returncode}, log {os.path.join(cwd, log)}\n{tail}")
    return text


# ------------------------------------------------------------------
# Sources of the two sides
# ------------------------------------------------------------------

def make_sides(arguments, work):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
    if arguments.file not in files:
        raise Failure(f"{arguments.file} is not a file of design.json")
    for path in files + arguments.extra + [arguments.sed]:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")

    sides = {}
    for side in ("gold", "gate"):
        folder = os.path.join(work, side)
        os.makedirs(folder)
        copies = []
        for path in files + arguments.extra:
            copy = os.path.join(folder, os.path.basename(path))
            shutil.copy(path, copy)
            copies.append(os.path.basename(path))
        sides[side] = copies

    mutated = os.path.join(work, "gate", os.path.basename(arguments.file))
    result = subprocess.run(["sed", "-i", "-f", os.path.abspath(arguments.sed), mutated], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"sed failed on {arguments.file}: {result.stderr.strip()}")
    with open(arguments.file) as handle:
        original = handle.read()
    with open(mutated) as handle:
        changed = handle.read()
    if original == changed:
        raise Failure(f"{arguments.sed} leaves {arguments.file} unchanged")
    difference = subprocess.run(["diff", arguments.file, mutated], capture_output=True, text=True).stdout
    print(f"mutant {arguments.name}: {arguments.file} changed by {arguments.sed}")
    for line in difference.splitlines():
        print(f"  {line}")
    return sides


# Each side is elaborated alone, flattened and renamed, so that the two never share a module
def build_side(side, sources, arguments, work):
    with open(os.path.join(work, side, "clock_gate_stub.v"), "w") as handle:
        handle.write(GATE_STUB)
    script = [
        f"read_slang --top {arguments.unit} -j 1 --ignore-timing --ignore-assertions clock_gate_stub.v "
        + " ".join(sources),
        f"hierarchy -top {arguments.unit}",
        "proc",
        "flatten",
        "opt_clean",
        f"rename {arguments.unit} {side}",
        f"write_json ../{side}_built.json",
    ]
    with open(os.path.join(work, side, "build.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "build.ys"], "build.log", os.path.join(work, side), arguments.timeout)

    with open(os.path.join(work, f"{side}_built.json")) as handle:
        design = json.load(handle)
    module = design["modules"][side]
    gates = ungate_clocks(module, side)
    if gates:
        print(f"mutant {arguments.name}: {side}: {gates} clock gates taken as load enables")
    unknown = [cell["type"] for cell in module["cells"].values() if not cell["type"].startswith("$")]
    if unknown:
        raise Failure(f"{side}: cells left unresolved in the unit: {sorted(set(unknown))}")
    return design, module


def write_side(side, design, module, arguments, work):
    with open(os.path.join(work, f"{side}.json"), "w") as handle:
        json.dump({"creator": design.get("creator", ""), "modules": {side: module}}, handle)
    run(["yosys", "-q", "-p", f"read_json {side}.json; write_rtlil {side}.il"], f"{side}_rtlil.log", work,
        arguments.timeout)
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# Flops without a reset, keyed by the named net and the bits of it that their Q drives
def plain_flops(module):
    owner = {}
    for net_name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                owner.setdefault(bit, (net_name, index))
    flops = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in PLAIN_FLOPS:
            continue
        places = [owner.get(bit) for bit in cell["connections"]["Q"]]
        if None in places or len({net for net, _ in places}) != 1:
            continue
        flops[(places[0][0], tuple(index for _, index in places))] = name
    return flops


# A flop without a reset in both units reads its start from a port that both share, until the first edge has
# passed: its Q goes through a multiplexer that gives the start while start_done is low.
def share_starts(gold, gate):
    shared = sorted(set(plain_flops(gold)) & set(plain_flops(gate)))
    for module in (gold, gate):
        flops = plain_flops(module)
        cells = module["cells"]
        bits = [bit for cell in cells.values() for pins in cell["connections"].values() for bit in pins
                if isinstance(bit, int)]
        bits += [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        next_bit = max(bits) + 1

        def new_bits(count):
            nonlocal next_bit
            next_bit += count
            return list(range(next_bit - count, next_bit))

        def add_input(name, count):
            port_bits = new_bits(count)
            module["ports"][name] = {"direction": "input", "bits": port_bits}
            module["netnames"][name] = {"hide_name": 0, "bits": port_bits, "attributes": {}}
            return port_bits

        done = add_input(START_DONE, 1)
        for number, key in enumerate(shared):
            cell = cells[flops[key]]
            width = len(cell["connections"]["Q"])
            start = add_input(f"{START_PREFIX}{number}", width)
            raw = new_bits(width)
            used = cell["connections"]["Q"]
            cell["connections"]["Q"] = raw
            add_mux(cells, f"$start$mux${number}", start, raw, done, used)

            # A flop that holds through its enable must hold the start too, so the hold goes through the
            # multiplexer's output.
            if cell["type"] == "$dffe":
                enable = cell["connections"].pop("EN")
                if cell["parameters"].pop("EN_POLARITY", "1").lstrip("0") != "1":
                    raise Failure(f"{flops[key]} loads while its enable is low")
                cell["port_directions"].pop("EN", None)
                load = new_bits(width)
                add_mux(cells, f"$start$hold${number}", used, cell["connections"]["D"], enable, load)
                cell["connections"]["D"] = load
                cell["type"] = "$dff"
    return len(shared)


def add_mux(cells, name, low, high, select, output):
    cells[name] = {
        "hide_name": 1, "type": "$mux", "attributes": {},
        "parameters": {"WIDTH": format(len(output), "032b")},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": low, "B": high, "S": select, "Y": output}}


# Flops on a gate's GCLK go back on its CLK with GATE | SCE as load enable, and the gate is removed
def ungate_clocks(module, side):
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == CLOCK_GATE}
    if not gates:
        return 0
    bits = [bit for cell in cells.values() for pins in cell["connections"].values() for bit in pins if isinstance(bit, int)]
    bits += [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    next_bit = max(bits) + 1

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def logic_cell(name, kind, a, b=None):
        output = new_bit()
        connections = {"A": [a], "Y": [output]}
        directions = {"A": "input", "Y": "output"}
        parameters = {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"}
        if b is not None:
            connections["B"] = [b]
            directions["B"] = "input"
            parameters.update({"B_SIGNED": "0", "B_WIDTH": "1"})
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}
        return output

    gated = {}
    for name, gate in gates.items():
        pins = gate["connections"]
        enable = logic_cell(f"$ungate$or${name}", "$or", pins["GATE"][0], pins["SCE"][0])
        gated[pins["GCLK"][0]] = (pins["CLK"][0], enable, name)
        del cells[name]

    for name, cell in list(cells.items()):
        for pin, pin_bits in list(cell["connections"].items()):
            if cell["port_directions"].get(pin) != "input" or not any(bit in gated for bit in pin_bits):
                continue
            if pin != "CLK" or cell["type"] not in ENABLED_TYPES:
                raise Failure(f"{side}: {cell['type']} {name} reads a gated clock on {pin}")
            if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                raise Failure(f"{side}: {name} loads on the falling edge of a gated clock")
            clock, enable, gate_name = gated[pin_bits[0]]
            cell["connections"]["CLK"] = [clock]
            if "EN" in cell["connections"]:
                own = cell["connections"]["EN"][0]
                if cell["parameters"].get("EN_POLARITY", "1").lstrip("0") != "1":
                    own = logic_cell(f"$ungate$not${name}", "$not", own)
                enable = logic_cell(f"$ungate$and${name}", "$and", own, enable)
            cell["type"] = ENABLED_TYPES[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
    for net_name, net in module["netnames"].items():
        if any(bit in gated for bit in net["bits"]) and net_name in module["ports"]:
            raise Failure(f"{side}: gated clock {net_name} is a port of the unit")
    return len(gates)


# ------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------

def write_harness(ports, work):
    inputs  = [(name, width) for name, (direction, width) in ports.items() if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    for name in (CLOCK, RESET):
        if name not in dict(inputs):
            raise Failure(f"the unit has no input {name}")
    if not outputs:
        raise Failure("the unit has no outputs")

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = ["module proof_top ("]
    lines.append(",\n".join(f"    input {vector(width)}{name}" for name, width in inputs if name != START_DONE))
    lines.append(");")
    lines.append("")
    lines.append("    reg started = 1'b0;")
    lines.append(f"    always @(posedge {CLOCK}) started <= 1'b1;")
    lines.append("")
    for name, width in outputs:
        lines.append(f"    wire {vector(width)}gold_{name};")
        lines.append(f"    wire {vector(width)}gate_{name};")
    for side in ("gold", "gate"):
        connections = [f".{name}({name} & started)" if name == RESET else
                       f".{name}(started)" if name == START_DONE else f".{name}({name})" for name, _ in inputs]
        connections += [f".{name}({side}_{name})" for name, _ in outputs]
        lines.append(f"    {side} u_{side} (")
        lines.append(",\n".join(f"        {text}" for text in connections))
        lines.append("    );")
    lines.append("")
    lines.append("    always @* begin")
    for name, _ in outputs:
        lines.append(f"        assert (gold_{name} == gate_{name});")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(work, "proof_top.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(inputs), len(outputs)


# Registers without an initial value start free; every flop steps on each cycle of the one clock
MITER_SCRIPT = """\
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal proof_top.v
hierarchy -top proof_top
proc
flatten
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map miter.aim miter.aig
"""


def prove(arguments, work):
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write(MITER_SCRIPT)
    run(["yosys", "-q", "-l", "miter_stat.log", "miter.ys"], "miter.log", work, arguments.timeout)

    # Register correspondence first merges the logic that the two sides share
    commands = (f"read_aiger miter.aig; fold; strash; orpos; print_stats; scorr; print_stats; "
                f"dprove -r -m -v -T {arguments.pdr_seconds}")
    text = run(["yosys-abc", "-c", commands], "proof.log", work, arguments.timeout)
    sizes = re.findall(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if len(sizes) != 2:
        raise Failure(f"proof.log has no size lines, log {os.path.join(work, 'proof.log')}")
    print(f"mutant {arguments.name}: miter {sizes[0][2]} flops and {sizes[0][3]} gates, "
          f"{sizes[1][2]} flops after register correspondence")
    verdicts = [verdict.lower() for verdict in
                re.findall(r"^Networks are (equivalent|not equivalent|undecided)", text, re.M | re.I)]

    # When scorr leaves no register, dprove checks what is left as a combinational network and answers in the
    # terms of a SAT problem, where unsatisfiable means that no output can differ.
    if re.search(r"^The network has no latches\. Running CEC\.", text, re.M):
        if sizes[1][2] != "0":
            raise Failure(f"dprove ran CEC on a miter with {sizes[1][2]} flops, log {os.path.join(work, 'proof.log')}")
        answers = {"UNSATISFIABLE": "equivalent", "SATISFIABLE": "not equivalent", "UNDECIDED": "undecided"}
        verdicts += [answers[word] for word in re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", text, re.M)]
    if verdicts == ["equivalent"]:
        return
    if "not equivalent" in verdicts:
        frame = re.search(r"was asserted in frame (\d+)", text)
        raise Failure("not equivalent" + (f", an output differs in cycle {frame.group(1)}" if frame else ""))
    raise Failure(f"no proof ({verdicts or 'no verdict'}), log {os.path.join(work, 'proof.log')}")


# ------------------------------------------------------------------
# Outside check
# ------------------------------------------------------------------

def check(arguments, sides, work):
    folder = os.path.join(work, "check")
    command = shlex.split(arguments.check) + ["--unit", arguments.unit, "--work", folder]
    command += ["--reference"] + [os.path.join(work, "gold", name) for name in sides["gold"]]
    command += ["--design"] + [os.path.join(work, "gate", name) for name in sides["gate"]]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the check ran past {arguments.timeout} s, folder {folder}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    for line in (result.stdout + result.stderr).splitlines():
        print(f"  {line}")
    if result.returncode == 1:
        raise Failure("not equivalent")
    if result.returncode != 0:
        raise Failure(f"no proof (check exit {result.returncode}), folder {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--sed", required=True)
    parser.add_argument("--file", required=True)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pdr-seconds", type=int, default=300)
    parser.add_argument("--check")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        sides = make_sides(arguments, work)
        if arguments.check:
            check(arguments, sides, work)
            print(f"mutant {arguments.name}: PROVED, no output of {arguments.unit} can differ")
            return 0
        gold_design, gold_module = build_side("gold", sides["gold"], arguments, work)
        gate_design, gate_module = build_side("gate", sides["gate"], arguments, work)
        shared = share_starts(gold_module, gate_module)
        print(f"mutant {arguments.name}: {shared} registers without a reset start from one value in both units")
        gold = write_side("gold", gold_design, gold_module, arguments, work)
        gate = write_side("gate", gate_design, gate_module, arguments, work)
        if gold != gate:
            raise Failure("the two units have different ports")
        inputs, outputs = write_harness(gold, work)
        print(f"mutant {arguments.name}: unit {arguments.unit}, {inputs} inputs, {outputs} outputs compared")
        prove(arguments, work)
    except Failure as failure:
        print(f"mutant {arguments.name}: FAIL {failure}")
        return 1
    print(f"mutant {arguments.name}: PROVED, no output of {arguments.unit} can differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
