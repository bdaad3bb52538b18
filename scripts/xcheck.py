#!/usr/bin/env python3
# ------------------------------------------------------------------
# xcheck.py  Unknown control outputs after reset, four-state
# ------------------------------------------------------------------
"""Runs the X-check bench on the RTL or a gate netlist: from an all-unknown start both resets are held for their
minimum length, then the block idles, and no control output of a released domain may be unknown.

Usage: xcheck.py --name NAME --work DIR --run COMMAND [--cycles N] [--timeout S] SOURCES...

COMMAND runs the simulator on DIR/files.f with pna_xcheck_tb as top. SOURCES are the models and the design.
Exit 0 when the bench passes, 1 when it fails or can't run.
"""

import argparse
import os
import re
import subprocess
import sys
import time

TESTBENCH = "tests/xcheck/pna_xcheck_tb.sv"


class Failure(Exception):
    pass


def run_bench(arguments):
    for path in arguments.sources + [TESTBENCH]:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")

    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("".join(f"{path}\n" for path in arguments.sources + [TESTBENCH]))
        handle.write(f"+cycles={arguments.cycles}\n")

    log   = os.path.join(arguments.work, "xcheck.log")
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
    print(f"xcheck {arguments.name}: simulation exit {result.returncode} in {seconds:.1f} s, log {log}")
    return result.returncode, lines


def judge(returncode, lines):
    errors = []
    counts = None
    for line in lines:
        if "XCHECK" in line:
            print(f"  {line.strip()}")
        match = re.match(r"XCHECK clk domain checks (\d+), host_clk domain checks (\d+), words offered (\d+)$", line)
        if match:
            counts = [int(value) for value in match.groups()]
    verdict = [line for line in lines if re.match(r"^(XCHECK PASS$|.*XCHECK FAIL)", line)]

    if returncode != 0:
        errors.append(f"simulation exit {returncode}")
        errors.extend(f"simulator: {line.strip()}" for line in lines if re.search(r"\b(error|fatal)\b", line, re.I)
                      and "XCHECK" not in line)
    if counts is None:
        errors.append("no count line")
    elif counts[0] == 0 or counts[1] == 0:
        errors.append("a domain was never checked")
    if verdict != ["XCHECK PASS"]:
        errors.append(f"bench verdict {verdict or 'missing'}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    try:
        errors = judge(*run_bench(arguments))
    except (Failure, OSError, UnicodeDecodeError) as error:
        errors = [str(error)]

    for error in errors:
        print(f"xcheck {arguments.name}: {error}")
    if errors:
        print(f"xcheck {arguments.name}: FAIL")
        return 1
    print(f"xcheck {arguments.name}: PASS, no control output unknown over {arguments.cycles} cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
