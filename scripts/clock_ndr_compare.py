#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_ndr_compare.py  Clock wires and routing of layouts side by side
# ------------------------------------------------------------------
"""Figures of routed layouts built from one clock-stage database, as a table with a column per layout.

Usage: clock_ndr_compare.py NAME=FOLDER...

Each FOLDER is a build folder of the route, trim and finish stages with clock_report.log beside them. Clock nets
are found in final.spef by walking from the ports clk and host_clk through buffers, inverters and clock gates. A
net with a register or SRAM clock pin among its loads is a leaf, and any other clock net with a load lies above
the leaves. Exit 1 when a file, a report line or a clock net is missing, or a net's total differs from its caps.
"""

import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk", "host_clk")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp_\d+$")
FLOP = re.compile(r"^sg13g2_\w*df\w*_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_")
NEUTRAL = re.compile(r"^sg13g2_antennanp$")


class Failure(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------
# Extracted clock wires
# ------------------------------------------------------------------

def spef_nets(path):
    """Each net of a SPEF: total, ground and coupling capacitance in pF, ports, drivers and loads."""
    names = {}
    nets = {}
    net = None
    section = None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*NAME_MAP":
            section = "map"
        elif fields[0] == "*D_NET":
            name = names.get(fields[1], fields[1])
            net = nets[name] = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0,
                                "ports": [], "drivers": [], "loads": []}
            section = None
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            net = None
            section = None
        elif section == "map" and fields[0].startswith("*") and len(fields) == 2:
            names[fields[0]] = fields[1].replace("\\", "")
        elif net is not None and section == "*CONN":
            if fields[0] == "*P" and len(fields) >= 3:
                net["ports"].append(names.get(fields[1], fields[1]))
            elif fields[0] == "*I" and len(fields) >= 5 and fields[3] == "*D":
                instance, _, pin = fields[1].rpartition(":")
                entry = (names.get(instance, instance), pin, fields[4])
                net["drivers" if fields[2] == "O" else "loads"].append(entry)
            else:
                raise Failure(f"{path}:{number}: connection line not understood: {line.strip()}")
        elif net is not None and section == "*CAP":
            if len(fields) == 3:
                net["ground"] += float(fields[2])
            elif len(fields) == 4:
                net["coupling"] += float(fields[3])
            else:
                raise Failure(f"{path}:{number}: capacitance line not understood: {line.strip()}")
    if not nets:
        raise Failure(f"{path}: no net")
    for name, entry in nets.items():
        parts = entry["ground"] + entry["coupling"]
        if abs(parts - entry["total"]) > 1e-6 + 1e-4 * entry["total"]:
            raise Failure(f"{path}: total of {name} is {entry['total']:.6g} pF and differs from its caps, "
                          f"{parts:.6g} pF")
    return nets


def clock_nets(path):
    """Clock nets of a SPEF, split into those above the leaves and the leaves."""
    nets = spef_nets(path)
    driven = {}
    for name, entry in nets.items():
        for instance, pin, cell in entry["drivers"]:
            driven.setdefault(instance, []).append(name)
    queue = []
    for port in CLOCK_PORTS:
        found = [name for name, entry in nets.items() if port in entry["ports"]]
        if len(found) != 1:
            raise Failure(f"{path}: {len(found)} nets hold the port {port}")
        queue += found
    upper, leaves, seen = [], [], set()
    while queue:
        name = queue.pop(0)
        if name in seen:
            raise Failure(f"{path}: clock net {name} is reached twice")
        seen.add(name)
        sinks = 0
        for instance, pin, cell in nets[name]["loads"]:
            if TREE_CELL.match(cell) or (CLOCK_GATE.match(cell) and pin == "CLK"):
                queue += driven.get(instance, [])
            elif (FLOP.match(cell) and pin == "CLK") or (SRAM.match(cell) and pin == "A_CLK"):
                sinks += 1
            elif not NEUTRAL.match(cell):
                raise Failure(f"{path}: clock net {name} loads {instance}/{pin}, a {cell}")
        if sinks:
            leaves.append(name)
        elif nets[name]["loads"]:
            upper.append(name)
    return nets, upper, leaves


def ruled_nets(path, rule):
    """Nets of a DEF that carry the non-default rule."""
    found = set()
    net = None
    in_nets = False
    for line in read(path).splitlines():
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
        elif stripped.startswith("END NETS"):
            break
        elif in_nets:
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if re.search(rf"\+ NONDEFAULTRULE {re.escape(rule)}(\s|$)", stripped):
                found.add(net.replace("\\", ""))
    if not in_nets:
        raise Failure(f"{path}: no NETS section")
    return found


# ------------------------------------------------------------------
# Reports of the stages
# ------------------------------------------------------------------

def congestion(folder, log, clock, ruled):
    """Overflow of the route stage's first global route, from its log, and of its last, from the congestion
    report, with the overflowing gcells that a clock net and a net with the rule cross."""
    text = read(log)
    start = text.rfind("clock_ndr: round")
    match = re.search(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", text[max(start, 0):], re.M)
    if not match:
        raise Failure(f"{log}: no congestion summary of the global route")
    first = int(match.group(1))
    report = read(folder / "reports" / "congestion.rpt")
    tracks = gcells = clock_gcells = ruled_gcells = 0
    for entry in report.split("violation type:")[1:]:
        found = re.search(r"srcs:(.*)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", entry)
        if not found:
            raise Failure(f"{folder}/reports/congestion.rpt: entry not understood: {entry.strip()[:80]}")
        nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", found.group(1))}
        gcells += 1
        tracks += int(found.group(4))
        if nets & clock:
            clock_gcells += 1
        if nets & ruled:
            ruled_gcells += 1
    return first, tracks, gcells, clock_gcells, ruled_gcells


def drc(folder, log):
    """Violations left by the route stage's detailed route: the report's count, which the log must agree with."""
    report = read(folder / "reports" / "route_drc.rpt")
    count = len(re.findall(r"^violation type:", report, re.M))
    logged = re.findall(r"Number of violations = (\d+)", read(log))
    if not logged:
        raise Failure(f"{log}: no violation count of the detailed route")
    if int(logged[-1]) != count:
        raise Failure(f"{log}: {logged[-1]} violations logged, {count} in route_drc.rpt")
    return count


def spreads(path):
    """Register spread of clk at each corner, and the report's verdict."""
    text = read(path)
    result = {}
    for corner in ("slow", "typ", "fast"):
        match = re.search(rf"^{corner}\s+clk\s+\d+\s+[0-9.-]+\s+[0-9.-]+\s+[0-9.-]+\s+([0-9.-]+)\s*$", text, re.M)
        if not match:
            raise Failure(f"{path}: no spread of clk at {corner}")
        result[corner] = float(match.group(1))
    verdict = re.search(r"^clock_report: (PASS|FAIL)", text, re.M)
    if not verdict:
        raise Failure(f"{path}: no verdict")
    return result, verdict.group(1)


def trim_spread(path):
    """Spread of clk's leaves at slow on the routed layout, before the trim's first move."""
    match = re.search(r"^trim: round 0, \d+ leaves, [0-9.-]+ to [0-9.-]+ ns, spread ([0-9.]+) ns", read(path), re.M)
    if not match:
        raise Failure(f"{path}: no spread of round 0")
    return float(match.group(1))


def slacks(path, stage):
    """Worst setup and hold slack at slow and fast of a stage's timing report."""
    text = read(path)
    result = {}
    for scene in ("slow", "fast"):
        for side in ("setup", "hold"):
            match = re.search(rf"^{stage}: {scene}\s+{side}\s+WNS\s+(-?[0-9.]+) ns", text, re.M)
            if not match:
                raise Failure(f"{path}: no {side} slack at {scene}")
            result[(scene, side)] = float(match.group(1))
    return result


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def wire_caps(path):
    """Nets above the leaves and leaf nets of a SPEF, and their wire capacitance in pF."""
    nets, upper, leaves = clock_nets(path)
    return {"upper": len(upper), "leaves": len(leaves), "names": set(upper) | set(leaves),
            "upper_cap": sum(nets[name]["total"] for name in upper),
            "upper_coupling": sum(nets[name]["coupling"] for name in upper),
            "all_cap": sum(nets[name]["total"] for name in upper + leaves)}


def figures(folder):
    folder = Path(folder)
    log = folder / "logs" / "route.log"
    routed = wire_caps(folder / "trim_0.spef")
    final = wire_caps(folder / "final.spef")
    ruled = ruled_nets(folder / "final.def", "clock_double_spacing")
    first, tracks, gcells, clock_gcells, ruled_gcells = congestion(folder, log, routed["names"], ruled)
    spread, verdict = spreads(folder / "clock_report.log")
    route_slack = slacks(folder / "reports" / "global_repair_timing.rpt", "global_repair")
    final_slack = slacks(folder / "reports" / "final_timing.rpt", "final")
    rows = [
        ("Nets with the rule", f"{len(ruled)}", "final.def"),
        ("Overflow, first global route (tracks)", f"{first}", "logs/route.log"),
        ("Overflow, last global route (tracks)", f"{tracks}", "reports/congestion.rpt"),
        ("  gcells over, with clock, with rule", f"{gcells}, {clock_gcells}, {ruled_gcells}", "reports/congestion.rpt"),
        ("DRC violations, detailed route", f"{drc(folder, log)}", "reports/route_drc.rpt"),
        ("clk leaf spread before trim, slow (ns)", f"{trim_spread(folder / 'logs' / 'trim.log'):.3f}", "logs/trim.log"),
    ]
    for corner in ("slow", "typ", "fast"):
        rows.append((f"clk register spread, {corner} (ns)", f"{spread[corner]:.3f}", "clock_report.log"))
    rows.append(("Clock report", verdict, "clock_report.log"))
    for stage, caps, source in (("routed", routed, "trim_0.spef"), ("final", final, "final.spef")):
        rows += [
            (f"Clock nets above the leaves / leaf, {stage}", f"{caps['upper']} / {caps['leaves']}", source),
            (f"Wire cap above the leaves, {stage} (pF)", f"{caps['upper_cap']:.3f}", source),
            (f"  of which coupling, {stage} (pF)", f"{caps['upper_coupling']:.3f}", source),
            (f"Wire cap of all clock nets, {stage} (pF)", f"{caps['all_cap']:.3f}", source),
        ]
    for name, values, source in (("route", route_slack, "reports/global_repair_timing.rpt"),
                                 ("final", final_slack, "reports/final_timing.rpt")):
        for scene, side in (("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")):
            rows.append((f"{side.capitalize()} WNS, {scene}, {name} (ns)", f"{values[(scene, side)]:+.3f}", source))
    return rows


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        raise Failure("usage: clock_ndr_compare.py NAME=FOLDER...")
    layouts = [argument.split("=", 1) for argument in arguments]
    columns = [figures(folder) for name, folder in layouts]
    label_width = max(len(row[0]) for row in columns[0])
    widths = [max(len(name), *(len(row[1]) for row in column)) for (name, folder), column in zip(layouts, columns)]
    print("  ".join([f"{'Figure':<{label_width}}"] + [f"{name:>{width}}" for (name, folder), width in
                                                       zip(layouts, widths)] + ["Source"]))
    for index, (label, value, source) in enumerate(columns[0]):
        values = [f"{column[index][1]:>{width}}" for column, width in zip(columns, widths)]
        print("  ".join([f"{label:<{label_width}}"] + values + [source]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as failure:
        print(f"clock_ndr_compare: FAIL {failure}")
        sys.exit(1)
