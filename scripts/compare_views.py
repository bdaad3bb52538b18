#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py  Timing views against the routed block
# ------------------------------------------------------------------
"""Times each port group through a hand-off Liberty view and through the routed block at the same corner and
mode, and fails where the view is more optimistic than the block by more than the tolerance.

Usage: compare_views.py --design NAME --handoff FOLDER --netlist FINAL.V --work FOLDER --run 'STA COMMAND'
                        [--router-run 'COMMAND'] [--spef-dir FOLDER] [--view NAME ...] [--jobs N] [--tolerance NS]

Each command gets scripts/compare_views.tcl appended and runs from the repository root. With --router-run the block
is also timed in the timer that wrote the views, and a view fails when that timer's difference from the comparison's
timer plus the view's load interpolation bound exceed the tolerance, which was derived from those two. A group with a
path on one side alone, a missing file, a failed session or an unparsed report line fails as well. Exit 0 when every
comparison passes, 1 otherwise.
"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import threading

# Derived in doc/integration.rst, Section 10, from the load interpolation bound and the timers' difference, which
# every run prints, and from the rounding of the views
TOLERANCE = 0.004
ROUNDING = 0.00001
COMMON = "constraints/pna_common.tcl"

# View, mode, corner, checks
VIEWS = {
    "pna_slow": ("func", "slow", ("setup",)),
    "pna_typ": ("func", "typ", ("setup", "hold")),
    "pna_fast": ("func", "fast", ("hold",)),
    "pna_shift_slow": ("shift", "slow", ("setup", "hold")),
    "pna_shift_fast": ("shift", "fast", ("setup", "hold")),
}

GROUPS = ("ingress", "markers", "readout_in", "readout_out", "test_controls", "scan_in_clk", "scan_in_host",
          "scan_out_clk", "scan_out_host", "rst_n", "host_rst_n")

LINE = re.compile(r"^compare: (\w+) (setup|hold) (?:(none)|(-?\d+\.\d+) (\S+) (\S+))$")
DONE = re.compile(r"^compare: done (\d+)$")


# The timer of the views runs with several threads of its own, so one session of it at a time.
ROUTER = threading.Lock()


class Unmeasured(Exception):
    pass


def wrapper_of(netlist, path):
    """Writes a wrapper with the netlist's ports around one instance of the Liberty cell pna."""
    ports = []
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif ports and re.match(r"\s*(wire|assign|sg13g2_|RM_)", line):
                break
    if not ports:
        raise Unmeasured(f"{netlist} declares no port")
    lines = ["module pna_wrapper (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  pna u_pna (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def output_load():
    with open(COMMON) as handle:
        found = re.search(r"^set_load ([0-9.]+) \[all_outputs\]", handle.read(), re.M)
    if not found:
        raise Unmeasured(f"{COMMON} sets no output load")
    return float(found.group(1))


def interpolation_bound(view, load):
    """Largest error of linear interpolation in the load index of the view's delay tables at zero input slew, from
    the curvature through the bracket and its next point. The table's first index is the pin's own load."""
    with open(view) as handle:
        text = handle.read()
    templates = {}
    for found in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", found.group(2))
        indices = [[float(v) for v in i.split(",")] for i in re.findall(r'index_\d\("([^"]*)"\)', found.group(2))]
        templates[found.group(1)] = (variables, indices)
    worst = 0.0
    tables = 0
    for found in re.finditer(r"cell_(?:rise|fall)\((\w+)\)\s*\{\s*values\((.*?)\);", text, re.S):
        variables, indices = templates[found.group(1)]
        if variables != ["input_net_transition", "total_output_net_capacitance"]:
            continue
        loads = indices[1]
        delays = [float(v) for v in re.findall(r'"([^"]*)"', found.group(2))[0].split(",")]
        total = load + loads[0]
        at = max(i for i in range(len(loads) - 1) if loads[i] <= total)
        first = min(at, len(loads) - 3)
        x0, x1, x2 = loads[first:first + 3]
        f0, f1, f2 = delays[first:first + 3]
        curvature = 2 * ((f2 - f1) / (x2 - x1) - (f1 - f0) / (x1 - x0)) / (x2 - x0)
        worst = max(worst, (total - loads[at]) * (loads[at + 1] - total) / 2 * abs(curvature))
        tables += 1
    if not tables:
        raise Unmeasured(f"{view} has no delay table on output load")
    return worst


def session(run, env, log):
    """Runs one STA session and returns {(group, check): (slack or None, startpoint, endpoint)}."""
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(run) + ["scripts/compare_views.tcl"], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    results = {}
    done = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("compare: "):
                continue
            found = LINE.match(line)
            if found:
                group, check, none, slack, start, end = found.groups()
                results[(group, check)] = (None, "", "") if none else (float(slack), start, end)
                continue
            found = DONE.match(line)
            if found:
                done = int(found.group(1))
                continue
            raise Unmeasured(f"unparsed line in {log}: {line}")
    if status != 0:
        raise Unmeasured(f"session exit {status}, see {log}")
    if done is None or done != len(results):
        raise Unmeasured(f"session reported {len(results)} checks and closed with {done}, see {log}")
    return results


def compare_view(args, name):
    mode, corner, checks = VIEWS[name]
    view = os.path.join(args.handoff, f"{name}.lib")
    spef = os.path.join(args.spef_dir or args.handoff, f"pna_{corner}.spef")
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    for path in (view, spef, args.netlist):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Unmeasured(f"{path} is missing or empty")
    wrapper = os.path.join(work, "pna_wrapper.v")
    wrapper_of(args.netlist, wrapper)

    env = dict(os.environ, PNA_MODE=mode, PNA_CORNER=corner, PNA_CHECKS=" ".join(checks))
    model = session(args.run, dict(env, PNA_SIDE="model", PNA_VIEW=view, PNA_WRAPPER=wrapper),
                    os.path.join(work, "model.log"))
    block = session(args.run, dict(env, PNA_SIDE="block", PNA_NETLIST=args.netlist, PNA_SPEF=spef),
                    os.path.join(work, "block.log"))

    router = None
    if args.router_run:
        with ROUTER:
            router = session(args.router_run, dict(env, PNA_SIDE="block", PNA_NETLIST=args.netlist, PNA_SPEF=spef),
                             os.path.join(work, "router.log"))

    rows = []
    timers = 0.0
    for group in GROUPS:
        for check in checks:
            key = (group, check)
            if key not in model or key not in block or (router is not None and key not in router):
                raise Unmeasured(f"{group} {check} is missing from a session's report")
            if router is not None:
                if (router[key][0] is None) != (block[key][0] is None):
                    raise Unmeasured(f"{group} {check} has a path in one timer alone")
                if block[key][0] is not None:
                    timers = max(timers, abs(router[key][0] - block[key][0]))
            rows.append((group, check, model[key][0], block[key][0]))
    return name, mode, corner, rows, interpolation_bound(view, output_load()), timers if router is not None else None


def main():
    parser = argparse.ArgumentParser(description="Timing views against the routed block")
    parser.add_argument("--design", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--router-run")
    parser.add_argument("--spef-dir")
    parser.add_argument("--view", action="append", choices=sorted(VIEWS))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    args = parser.parse_args()

    names = args.view or list(VIEWS)
    os.makedirs(args.work, exist_ok=True)
    faults = []
    table = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {name: pool.submit(compare_view, args, name) for name in names}
        for name in names:
            try:
                table.append(futures[name].result())
            except (Unmeasured, OSError, ValueError) as error:
                faults.append(f"{name}: cannot measure: {error}")

    report = [f"{'view':<16}{'group':<15}{'check':<7}{'model (ns)':>11}{'block (ns)':>11}{'model-block':>12}"]
    measured = 0
    for name, mode, corner, rows, bound, timers in table:
        print(f"compare_views: {args.design} {name} load interpolation bound {bound:.4f} ns")
        if timers is not None:
            print(f"compare_views: {args.design} {name} timer difference on the block {timers:.4f} ns")
            if bound + timers + ROUNDING > args.tolerance:
                faults.append(f"{name}: interpolation bound {bound:.4f} ns and timer difference {timers:.4f} ns "
                              f"exceed the tolerance of {args.tolerance:.4f} ns, whose derivation no longer holds")
        for group, check, model, block in rows:
            if model is None and block is None:
                report.append(f"{name:<16}{group:<15}{check:<7}{'none':>11}{'none':>11}{'':>12}")
                continue
            if model is None or block is None:
                faults.append(f"{name} {group} {check}: a path on one side alone, model "
                              f"{'none' if model is None else f'{model:.4f}'}, block "
                              f"{'none' if block is None else f'{block:.4f}'}")
                report.append(f"{name:<16}{group:<15}{check:<7}"
                              f"{'none' if model is None else f'{model:.4f}':>11}"
                              f"{'none' if block is None else f'{block:.4f}':>11}{'':>12}")
                continue
            difference = model - block
            measured += 1
            report.append(f"{name:<16}{group:<15}{check:<7}{model:>11.4f}{block:>11.4f}{difference:>+12.4f}")
            if difference > args.tolerance:
                faults.append(f"{name} {group} {check}: model slack {model:.4f} ns is {difference:.4f} ns above "
                              f"the block's {block:.4f} ns, over the tolerance of {args.tolerance:.4f} ns")

    with open(os.path.join(args.work, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        print(f"compare_views: {args.design} {line}")
    for fault in faults:
        print(f"compare_views: FAIL {args.design} {fault}")
    if faults:
        print(f"compare_views: FAIL {args.design}: {len(faults)} faults in {len(names)} views")
        return 1
    print(f"compare_views: PASS {args.design}: {measured} checks of {len(names)} views within "
          f"{args.tolerance:.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
