#!/usr/bin/env python3
# ------------------------------------------------------------------
# eqcheck_unit.py  Sequential proof of one unit against its RTL
# ------------------------------------------------------------------
"""Proves a design of one unit equal to a reference of the same unit, both from reset.

Usage: eqcheck_unit.py --unit TOP --work DIR --reference SV... --design SV...

The design's sources are synthesized with tools/synth.tcl, the reference's are written by gatesyn ref, and
eqcheck compares the two in mode reset, with rst_n low for one clk cycle and every register that no reset sets
free at power-up. Exit 0 when eqcheck proves them equal, 1 when it finds a difference, 2 for anything else.
The last line printed is this script's own verdict: "unit proof TOP: EQUAL", "unit proof TOP: DIFFERENT" or
"unit proof TOP: NO ANSWER", which follows the reason.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

CLOCK = "clk"
RESET = "rst_n"
BUDGET_WALL_S = 600

EQUAL, DIFFERENT, NO_ANSWER = 0, 1, 2
VERDICTS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}
ANSWERS  = {EQUAL: "EQUAL", DIFFERENT: "DIFFERENT"}


class NoAnswer(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NoAnswer(f"{command[0]} ran past {timeout} s, log {log}")
    except FileNotFoundError:
        raise NoAnswer(f"{command[0]} is not installed")
    return result.returncode


def last_lines(path, count=10):
    with open(path) as handle:
        return "\n".join(handle.read().splitlines()[-count:])


def write_job(workdir, unit, libraries, threads, budget):
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{unit}'",
        f"verilog_design2_top: '{unit}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: reset",
        f"reset: {{{RESET}: 0}}",
        "reset_cycles: 1",
        "unset_registers: chosen_after_reset",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{CLOCK}]",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {budget}",
        f"threads: {threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(workdir, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


def prove(arguments):
    libraries = os.environ.get("PNA_SLOW_LIBS", "").split()
    if not libraries:
        raise NoAnswer("PNA_SLOW_LIBS is empty")
    threads = os.environ.get("THREADS", "4")

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    workdir = os.path.realpath(arguments.work)
    inputs = os.path.join(workdir, "in")
    shutil.rmtree(workdir, ignore_errors=True)
    os.makedirs(inputs)

    # Design through synthesis
    netlist = os.path.join(inputs, "net.v")
    log = os.path.join(workdir, "synth.log")
    status = run([arguments.gatesyn, "tools/synth.tcl", arguments.unit, netlist, os.path.join(inputs, "stages")]
                 + arguments.design, log)
    if status != 0 or not os.path.isfile(netlist):
        raise NoAnswer(f"synthesis exit {status}, log {log}\n{last_lines(log)}")

    # Reference
    reference = os.path.join(inputs, "ref.v")
    log = os.path.join(workdir, "reference.log")
    command = [arguments.gatesyn, "ref", "--threads", threads, "--top", arguments.unit]
    for library in libraries:
        command += ["--lib", library]
    command += ["--findings", os.path.join(workdir, "findings.txt"), "-o", reference] + arguments.reference
    status = run(command, log)
    if status != 0 or not os.path.isfile(reference + ".boxes"):
        raise NoAnswer(f"reference exit {status}, log {log}\n{last_lines(log)}")

    write_job(workdir, arguments.unit, libraries, threads, arguments.budget)

    # Registers of the design that start free
    log = os.path.join(workdir, "resets.log")
    status = run([arguments.eqcheck, "resets", "--config", "job.yaml", "--design", "2"], log, cwd=workdir)
    if status != 0:
        raise NoAnswer(f"eqcheck resets exit {status}, log {log}\n{last_lines(log)}")
    with open(log) as handle:
        listing = handle.read().splitlines()
    # Registers that no reset sets are listed as "unset", or as "shown" where a port may show them
    unset = [line.split(None, 1)[1] for line in listing if line.split()[:1] in (["unset"], ["shown"])]
    summary = [line for line in listing if " set, " in line]
    if not summary:
        raise NoAnswer(f"eqcheck resets printed no count, log {log}")
    print(f"registers of the design: {summary[0]}")
    for name in unset:
        print(f"  free at power-up: {name}")

    # Proof
    log = os.path.join(workdir, "run.log")
    status = run([arguments.eqcheck, "--config", "job.yaml"], log, cwd=workdir, timeout=arguments.budget + 120)
    try:
        with open(os.path.join(workdir, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise NoAnswer(f"eqcheck exit {status} and no report: {error}, log {log}")
    with open(log) as handle:
        verdicts = [line.split("[eqcheck] ", 1)[-1] for line in handle if "Verdict:" in line]
    print(f"eqcheck exit {status}: " + (verdicts[-1].strip() if verdicts else "no verdict line"))
    if status in VERDICTS and report.get("verdict") == VERDICTS[status] and report.get("exit_code") == status:
        return status
    raise NoAnswer(f"eqcheck exit {status} with verdict {report.get('verdict')}, log {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--unit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--design", nargs="+", required=True)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--budget", type=int, default=BUDGET_WALL_S)
    arguments = parser.parse_args()
    try:
        status = prove(arguments)
    except NoAnswer as failure:
        print(f"no answer: {failure}")
        print(f"unit proof {arguments.unit}: NO ANSWER")
        return NO_ANSWER
    print(f"unit proof {arguments.unit}: {ANSWERS[status]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
