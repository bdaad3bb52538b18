#!/usr/bin/env python3
# ------------------------------------------------------------------
# eqcheck_job.py  Inputs and job file of the equivalence check
# ------------------------------------------------------------------
"""Prepares an eqcheck run of a layout netlist against the RTL reference.

Usage: eqcheck_job.py NETLIST REFERENCE STAGES WORKDIR LIBERTY..

The scan outputs leave the netlist's port list and stay as inner wires, because the reference has none. The inputs
are copied one folder below WORKDIR, which eqcheck needs, and WORKDIR/job.yaml is written.
"""

import os
import re
import shutil
import sys

TOP = "pna"
REMOVED_PORTS = ["scan_out"]
CLOCKS = ["clk", "host_clk"]
CONSTANTS = {"scan_en": 0}
BUDGET_WALL_S = 1800


def strip_ports(text):
    """The netlist without the removed output ports, their wires kept."""
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"eqcheck_job: no module {TOP} in the netlist")
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = [p for p in ports if p not in REMOVED_PORTS]
    if len(kept) != len(ports) - len(REMOVED_PORTS):
        raise SystemExit(f"eqcheck_job: ports {REMOVED_PORTS} not all found in the netlist")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in REMOVED_PORTS:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"eqcheck_job: declaration of {port} not found")
    return text


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__.strip())
    netlist, reference, stages, workdir = sys.argv[1:5]
    libraries = [os.path.abspath(path) for path in sys.argv[5:]]

    workdir = os.path.realpath(workdir)
    inputs = os.path.join(workdir, "in")
    shutil.rmtree(workdir, ignore_errors=True)
    os.makedirs(inputs)

    with open(netlist) as handle:
        text = strip_ports(handle.read())
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    shutil.copy(reference, os.path.join(inputs, "ref.v"))
    shutil.copy(reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(CLOCKS) + "]",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items()) + "}",
        "hints: ['in/stages']",
        f"budget_wall_s: {BUDGET_WALL_S}",
        "threads: " + os.environ.get("THREADS", "4"),
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(workdir, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    print(workdir)


if __name__ == "__main__":
    main()
