#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutant_proof.py  Sequential equivalence of an RTL mutant
# ------------------------------------------------------------------
"""Proves that a mutant of the RTL changes no output of the unit that holds it.

Usage: mutant_proof.py --name NAME --sed SCRIPT --file RTL --unit TOP [--extra SV]... --work DIR [--check COMMAND]

SCRIPT is a sed script that turns the file RTL into the mutant. TOP is the unit: the mutated module itself, or a
wrapper given with --extra that joins it to the modules that read its outputs. Both units are built from the
files of design.json, started with their reset low in the first cycle and then driven with the same free inputs,
and every output of the two must agree in every cycle. Registers without a reset start at any value.

Without --check, Yosys builds a miter of the two and ABC proves it. COMMAND is a sequential equivalence check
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
    script = [
        f"read_slang --top {arguments.unit} -j 1 --ignore-timing --ignore-assertions " + " ".join(sources),
        f"hierarchy -top {arguments.unit}",
        "proc",
        "flatten",
        "opt_clean",
        f"rename {arguments.unit} {side}",
        f"write_rtlil ../{side}.il",
        f"write_json ../{side}.json",
    ]
    with open(os.path.join(work, side, "build.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "build.ys"], "build.log", os.path.join(work, side), arguments.timeout)

    with open(os.path.join(work, f"{side}.json")) as handle:
        module = json.load(handle)["modules"][side]
    unknown = [cell["type"] for cell in module["cells"].values() if not cell["type"].startswith("$")]
    if unknown:
        raise Failure(f"{side}: cells left unresolved in the unit: {sorted(set(unknown))}")
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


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
    lines.append(",\n".join(f"    input {vector(width)}{name}" for name, width in inputs))
    lines.append(");")
    lines.append("")
    lines.append("    reg started = 1'b0;")
    lines.append(f"    always @(posedge {CLOCK}) started <= 1'b1;")
    lines.append("")
    for name, width in outputs:
        lines.append(f"    wire {vector(width)}gold_{name};")
        lines.append(f"    wire {vector(width)}gate_{name};")
    for side in ("gold", "gate"):
        connections = [f".{name}({name} & started)" if name == RESET else f".{name}({name})" for name, _ in inputs]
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
        gold = build_side("gold", sides["gold"], arguments, work)
        gate = build_side("gate", sides["gate"], arguments, work)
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
