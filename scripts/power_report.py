#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_report.py  Workload power by class, unit and idle register
# ------------------------------------------------------------------
"""Splits sign-off's workload power of a layout into classes found by tracing the clock network, into units, and
lists the ungated registers that change on fewer than 1% of their clock's edges.

Usage: power_report.py --signoff DIR --netlist FILE.v --out DIR [--clock PORT]...

DIR holds power/instances.tsv and activity/activity.tcl of the layout whose routed netlist is FILE.v. The report
goes to power_report.rst, with classes.tsv, units.tsv and idle_registers.tsv beside it. Exit 1 on a file that
can't be read or parsed, a flop without activity on Q, a netlist instance missing from instances.tsv or the other
way round, a clock that reaches a pin the trace does not pass, and class totals that miss the instances.tsv total
by 0.001 mW or more.
"""

import argparse
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_nesting import CLOCK_PORTS, ClockNetwork, Failure, Netlist  # noqa: E402

HEADER      = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
IDLE_SHARE  = 0.01
TOLERANCE   = 0.001
SPARE       = re.compile(r"^spare_")
HOLD        = re.compile(r"^hold")
FILL        = re.compile(r"^sg13g2_(?:fill|decap|tiehi|tielo|antenna)")
CLOCK_NAME  = re.compile(r"^(?:clk_|clkbuf_|clknet_|sram_clock_)")
REGISTER    = re.compile(r"^(?P<group>.*?)(?:\[\d+\])*(?:\$_[A-Za-z0-9_]*)?$")
ACTIVITY    = re.compile(r'^set "::so::activity\((?P<name>(?:[^"\\]|\\.)*)\)" \{(?P<toggles>\S+) (?P<share>\S+)\}$')

# The SRAM wrappers sit at the top of pna.sv but belong to the unit that drives them.
SRAM_UNITS = {"bank0": "u_fft", "bank1": "u_fft", "bank2": "u_fft", "bank3": "u_fft", "twiddle": "u_fft",
              "window": "u_fft", "power0": "u_power", "power1": "u_power"}

TOP_UNIT      = "pna (top)"
CLOCK_UNIT    = "clock (shared)"
LOGIC_UNIT    = "logic (shared)"
LOADLESS_UNIT = "logic (no load)"
SPARE_UNIT    = "spare cells"
FILL_UNIT     = "fill and decap"

CLASSES = (
    ("flops_gated",   "gated flip-flops"),
    ("flops_ungated", "ungated flip-flops"),
    ("clock_leaf",    "ungated clock leaves"),
    ("clock_upper",   "ungated clock upper levels"),
    ("clock_gated",   "gated clock trees"),
    ("clock_delay",   "clock delay chains"),
    ("clock_gates",   "clock gates"),
    ("clock_sram",    "SRAM clock branch"),
    ("combinational", "combinational"),
    ("sram",          "SRAMs"),
    ("hold",          "hold buffers"),
    ("spare",         "spare cells"),
    ("fill",          "fill, decap and tie"),
)
LABELS = dict(CLASSES)

# Columns of the unit table
UNIT_COLUMNS = (
    ("registers", ("flops_gated", "flops_ungated")),
    ("clock",     ("clock_leaf", "clock_upper", "clock_gated", "clock_delay", "clock_gates", "clock_sram")),
    ("logic",     ("combinational", "hold")),
    ("SRAMs",     ("sram",)),
    ("other",     ("spare", "fill")),
)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def number(text, path, line, field):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path}:{line}: {field} {text!r} is not a number")
    if not math.isfinite(value):
        raise Failure(f"{path}:{line}: {field} {text!r} is not a finite number")
    return value


def read_power(path):
    """Cell and watts of each instance"""
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}:1: header {chr(9).join(HEADER)!r} expected, found {(lines or [''])[0][:80]!r}")
    rows = {}
    for line, text in enumerate(lines[1:], start=2):
        fields = text.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path}:{line}: {len(fields)} fields, {len(HEADER)} expected: {text[:80]!r}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Failure(f"{path}:{line}: empty instance or cell name")
        internal, switching, leakage, total = (number(value, path, line, field)
                                               for value, field in zip(fields[2:], HEADER[2:]))
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{path}:{line}: total_w {total:g} is not the sum of its parts "
                          f"{internal + switching + leakage:g}")
        if name in rows:
            raise Failure(f"{path}:{line}: instance {name} twice")
        rows[name] = (cell, total)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def check_loop(block, path, line):
    if "$::so::activity($name)" not in " ".join(block):
        raise Failure(f"{path}:{line}: a loop that does not apply ::so::activity")


def read_activity(path):
    """Toggles per second and high share of each pin and port"""
    lines = read_lines(path)
    activity = {}
    block = None
    depth = 0
    for line, text in enumerate(lines, start=1):
        stripped = text.strip()
        if block is not None:
            block.append(stripped)
            depth += stripped.count("{") - stripped.count("}")
            if depth == 0:
                check_loop(block, path, line)
                block = None
            continue
        if not stripped or stripped.startswith("#"):
            continue
        # The file closes with the loop that hands the array to the power tool, which is the only other text.
        if stripped.startswith("foreach "):
            block = [stripped]
            depth = stripped.count("{") - stripped.count("}")
            if depth == 0:
                check_loop(block, path, line)
                block = None
            continue
        match = ACTIVITY.match(stripped)
        if not match:
            raise Failure(f"{path}:{line}: unparsed line {text[:100]!r}")
        name = re.sub(r"\\(.)", r"\1", match.group("name"))
        toggles = number(match.group("toggles"), path, line, "toggle rate")
        share = number(match.group("share"), path, line, "static probability")
        if toggles < 0 or not 0 <= share <= 1:
            raise Failure(f"{path}:{line}: activity {toggles:g} {share:g} out of range")
        activity[name] = (toggles, share)
    if block is not None:
        raise Failure(f"{path}:{len(lines)}: the closing loop is cut short")
    if not activity:
        raise Failure(f"{path}: no activity line")
    return activity


# ------------------------------------------------------------------
# Classes and units
# ------------------------------------------------------------------

def prefix_unit(instance):
    if "." not in instance:
        return None
    prefix = instance.split(".", 1)[0]
    return SRAM_UNITS.get(prefix, prefix)


def classify(netlist, network):
    classes = {}
    for instance, cell in netlist.cells.items():
        kind = netlist.kinds[instance]
        if SPARE.match(instance):
            found = "spare"
        elif kind == "sram":
            found = "sram"
        elif FILL.match(cell):
            found = "fill"
        elif kind in ("flop", "latch"):
            if instance not in network.sinks:
                raise Failure(f"register {instance} is reached from no clock port of {', '.join(network.clocks)}")
            found = "flops_gated" if network.sinks[instance][2] else "flops_ungated"
        elif kind == "gate":
            found = "clock_gates"
        elif instance in network.root:
            if instance.startswith("clk_delay_"):
                found = "clock_delay"
            elif instance.startswith("sram_clock_"):
                found = "clock_sram"
            elif network.gates_above[instance]:
                found = "clock_gated"
            elif instance in network.leaf:
                found = "clock_leaf"
            else:
                found = "clock_upper"
        elif HOLD.match(instance):
            found = "hold"
        else:
            found = "combinational"
        classes[instance] = found
    return classes


def assign_units(netlist, network, classes):
    """Unit of each instance and whether it came from the fan-out rather than the name"""
    units = {}
    for instance, found in classes.items():
        if found == "spare":
            units[instance] = SPARE_UNIT
        elif found in ("flops_gated", "flops_ungated", "sram"):
            units[instance] = prefix_unit(instance) or TOP_UNIT
        elif found == "fill":
            units[instance] = prefix_unit(instance) or FILL_UNIT

    # Spare flops share leaf buffers with the units' registers, so they decide a clock cell's unit only alone.
    for instance in network.root:
        below = {units[sink] for sink in network.below(instance)}
        if len(below) > 1:
            below.discard(SPARE_UNIT)
        units[instance] = below.pop() if len(below) == 1 else CLOCK_UNIT
    for instance, found in classes.items():
        if found == "clock_gates" and instance not in units:
            units[instance] = CLOCK_UNIT

    # Cells without a unit prefix take the unit of the registers, SRAMs and gates that their outputs reach.
    logic = [instance for instance, found in classes.items() if found in ("combinational", "hold")]
    named = {instance: prefix_unit(instance) for instance in logic}
    output_ports = netlist.port_bits("output")
    successors = {}
    direct = {}
    for instance in logic:
        nets = [net for pin, net in netlist.pins[instance].items() if pin in ("X", "Y") and not net.startswith("1'b")]
        following = []
        reached = set()
        for net in nets:
            if net in output_ports:
                reached.add(TOP_UNIT)
            for load, pin in netlist.loads.get(net, ()):
                if load == instance:
                    continue
                if load in named:
                    following.append(load)
                elif load in units:
                    reached.add(units[load])
        successors[instance] = following
        direct[instance] = reached

    # Reverse topological order over the logic, which holds no loop in a timed netlist
    waiting = Counter()
    for instance in logic:
        for load in successors[instance]:
            waiting[instance] += 1
    ready = [instance for instance in logic if waiting[instance] == 0]
    predecessors = defaultdict(list)
    for instance in logic:
        for load in successors[instance]:
            predecessors[load].append(instance)
    reach = {}
    while ready:
        instance = ready.pop()
        found = set(direct[instance])
        for load in successors[instance]:
            found |= {named[load]} if named[load] else reach[load]
        reach[instance] = frozenset(found)
        for driver in predecessors[instance]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    looped = [instance for instance in logic if instance not in reach]
    if looped:
        raise Failure(f"combinational loop through {len(looped)} cells, such as {looped[0]}")

    by_fan_out = set()
    for instance in logic:
        if named[instance]:
            units[instance] = named[instance]
            continue
        found = reach[instance]
        units[instance] = next(iter(found)) if len(found) == 1 else LOGIC_UNIT if found else LOADLESS_UNIT
        by_fan_out.add(instance)
    return units, by_fan_out


def register_group(instance):
    return REGISTER.match(instance).group("group")


def name_family(instance):
    return re.sub(r"\d+", "N", instance)


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def paragraph(text):
    return textwrap.wrap(text, width=110, break_on_hyphens=False, break_long_words=False) + [""]


def heading(text):
    return [text, "=" * len(text), ""]


def rst_table(title, headers, rows, right):
    widths = [max([len(header)] + [len(row[index]) for row in rows]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if index in right else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    text = [f".. table:: {title}", "", "   " + rule, "   " + line(headers), "   " + rule]
    text += ["   " + line(row) for row in rows]
    text += ["   " + rule, ""]
    return text


def write_tsv(path, headers, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(headers) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Workload power by class, unit and idle register")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the layout")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--out", required=True, help="folder for the report and its tables")
    parser.add_argument("--clock", action="append", help="clock port (default clk and host_clk)")
    arguments = parser.parse_args()
    clocks = tuple(arguments.clock or CLOCK_PORTS)
    power_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    activity_path = os.path.join(arguments.signoff, "activity", "activity.tcl")

    try:
        power = read_power(power_path)
        activity = read_activity(activity_path)
        netlist = Netlist(arguments.netlist)
        network = ClockNetwork(netlist, clocks)

        # Both views of the same layout
        missing = [instance for instance in netlist.cells if instance not in power]
        if missing:
            raise Failure(f"{len(missing)} instances of {arguments.netlist} are missing from {power_path}, "
                          f"such as {', '.join(missing[:5])}")
        extra = [instance for instance in power if instance not in netlist.cells]
        if extra:
            raise Failure(f"{len(extra)} instances of {power_path} are not in {arguments.netlist}, "
                          f"such as {', '.join(extra[:5])}")
        changed = [instance for instance, cell in netlist.cells.items() if power[instance][0] != cell]
        if changed:
            first = changed[0]
            raise Failure(f"{len(changed)} instances have another cell in {power_path}, such as {first} "
                          f"({power[first][0]} there, {netlist.cells[first]} in the netlist)")

        # Clock network
        if network.stray:
            net, instance, pin, clock = network.stray[0]
            raise Failure(f"{len(network.stray)} clock pins the trace does not pass, such as {clock} on net {net} at "
                          f"{instance}.{pin} ({netlist.cells[instance]})")
        if network.twice:
            instance, clock = network.twice[0]
            raise Failure(f"{len(network.twice)} cells reached twice, such as {instance} again from {clock}")
        off = [instance for instance in netlist.cells
               if CLOCK_NAME.match(instance) and instance not in network.root]
        if off:
            raise Failure(f"{len(off)} clock cells lie off the traced clock network, such as {off[0]}")

        # Clock frequencies
        frequency = {}
        for clock in clocks:
            if clock not in activity:
                raise Failure(f"{activity_path}: no activity for the clock port {clock}")
            frequency[clock] = activity[clock][0] / 2
            if frequency[clock] <= 0:
                raise Failure(f"{activity_path}: clock port {clock} does not toggle")

        classes = classify(netlist, network)
        units, by_fan_out = assign_units(netlist, network, classes)

        # Change rate of every register
        registers = [instance for instance, found in classes.items()
                     if netlist.kinds[instance] in ("flop", "latch")]
        silent = [instance for instance in registers if f"{instance}.Q" not in activity]
        if silent:
            raise Failure(f"{len(silent)} flops have no activity on Q in {activity_path}, such as {silent[0]}")
    except Failure as error:
        print(f"power_report: FAIL {error}")
        return 1

    watts = {instance: power[instance][1] for instance in netlist.cells}
    total = sum(row[1] for row in power.values())

    # Classes
    class_power = defaultdict(float)
    class_count = Counter()
    for instance, found in classes.items():
        class_power[found] += watts[instance]
        class_count[found] += 1
    class_total = sum(class_power.values())

    # Units
    unit_power = defaultdict(lambda: defaultdict(float))
    unit_count = Counter()
    fan_out_power = defaultdict(float)
    for instance, unit in units.items():
        unit_power[unit][classes[instance]] += watts[instance]
        unit_count[unit] += 1
        if instance in by_fan_out:
            fan_out_power[unit] += watts[instance]
    unit_total = {unit: sum(parts.values()) for unit, parts in unit_power.items()}

    # Idle ungated registers
    groups = defaultdict(lambda: {"idle": 0, "all": 0, "watts": 0.0, "top": 0.0, "unit": None, "clock": None})
    idle_count = 0
    idle_watts = 0.0
    for instance in registers:
        if classes[instance] != "flops_ungated":
            continue
        clock = network.sinks[instance][0]
        share = activity[f"{instance}.Q"][0] / frequency[clock]
        group = groups[register_group(instance)]
        group["all"] += 1
        group["unit"] = units[instance]
        group["clock"] = clock
        if share < IDLE_SHARE:
            group["idle"] += 1
            group["watts"] += watts[instance]
            group["top"] = max(group["top"], share)
            idle_count += 1
            idle_watts += watts[instance]
    idle = sorted(((name, group) for name, group in groups.items() if group["idle"]),
                  key=lambda item: (-item[1]["watts"], item[0]))

    # Clock cells by name
    families = defaultdict(lambda: [0, 0.0])
    for instance, found in classes.items():
        if found.startswith("clock_"):
            family = families[(name_family(instance), found)]
            family[0] += 1
            family[1] += watts[instance]
    dangling = [instance for instance in network.root
                if not network.children.get(instance) and netlist.kinds[instance] != "gate"]

    # Tables
    class_rows = [[LABELS[key], f"{class_count[key]:,}", milliwatts(class_power[key]),
                   f"{100 * class_power[key] / total:.1f}"] for key, _ in CLASSES]
    class_rows.append(["total of the classes", f"{sum(class_count.values()):,}", milliwatts(class_total), "100.0"])
    class_rows.append(["total of instances.tsv", f"{len(power):,}", milliwatts(total), ""])

    unit_order = sorted(unit_total, key=lambda unit: (-unit_total[unit], unit))
    unit_rows = []
    for unit in unit_order:
        parts = unit_power[unit]
        unit_rows.append([unit, f"{unit_count[unit]:,}"]
                         + [milliwatts(sum(parts[key] for key in keys)) for _, keys in UNIT_COLUMNS]
                         + [milliwatts(fan_out_power[unit]), milliwatts(unit_total[unit])])
    unit_headers = ["unit", "instances"] + [f"{name} mW" for name, _ in UNIT_COLUMNS] + ["by fan-out mW", "total mW"]

    idle_rows = [[name, group["unit"], group["clock"], f"{group['idle']}", f"{group['all']}",
                  milliwatts(group["watts"]), f"{100 * group['top']:.3f}"] for name, group in idle]
    idle_headers = ["register group", "unit", "clock", "idle", "ungated", "power mW", "most changes %"]

    family_rows = [[family, LABELS[found], f"{values[0]:,}", milliwatts(values[1])]
                   for (family, found), values in sorted(families.items(), key=lambda item: (-item[1][1], item[0]))]

    fan_out_total = sum(fan_out_power.values())
    fan_out_shared = fan_out_power[LOGIC_UNIT] + fan_out_power[LOADLESS_UNIT]
    clock_total = sum(class_power[key] for key in UNIT_COLUMNS[1][1])
    gated_registers = class_count["flops_gated"]
    ungated_registers = class_count["flops_ungated"]
    frequencies = ", ".join(f"{clock} {frequency[clock] / 1e6:.3f} MHz" for clock in clocks)

    title = "Workload Power of the Layout"
    report = ["=" * len(title), title, "=" * len(title), ""]
    report += paragraph(f"The netlist is ``{arguments.netlist}``, and the power and activity come from "
                        f"``{power_path}`` and ``{activity_path}``. The clock frequencies, half the toggle rates of "
                        f"the clock ports in the activity file, are {frequencies}.")
    report += heading("1 Classes")
    report += paragraph(f"Every instance falls in one class, found by tracing the clock network from the ports "
                        f"{' and '.join(clocks)} through buffers, inverters and clock gates. A register is gated "
                        f"when a gate lies anywhere on its clock path. A clock cell below a gate belongs to the gated "
                        f"trees, and one above every gate is a leaf when it drives a register clock pin and an upper "
                        f"level otherwise. Delay chains (``clk_delay_*``) and the SRAM clock branch "
                        f"(``sram_clock_*``) go by name.")
    report += rst_table("Table 1. Power by class", ["class", "instances", "power mW", "share %"], class_rows,
                        right={1, 2, 3})
    report += paragraph(f"The clock network holds {len(network.root):,} cells drawing {milliwatts(clock_total)} mW. "
                        f"The trace finds {gated_registers:,} gated and {ungated_registers:,} ungated registers. The "
                        f"classes add up to {milliwatts(class_total)} mW against {milliwatts(total)} mW in "
                        f"instances.tsv, a difference of {abs(class_total - total) * 1e3:.6f} mW.")
    if dangling:
        report += paragraph(f"{len(dangling)} clock buffers drive no load and still draw "
                            f"{milliwatts(sum(watts[instance] for instance in dangling))} mW, among them "
                            f"``{dangling[0]}``.")
    spare_clock = [instance for instance in network.root if units[instance] == SPARE_UNIT]
    if spare_clock:
        report += paragraph(f"{len(spare_clock)} clock cells clock spare flops alone and draw "
                            f"{milliwatts(sum(watts[instance] for instance in spare_clock))} mW.")
    report += heading("2 Units")
    report += paragraph(f"An instance whose name starts with a unit's instance name belongs to that unit, and the "
                        f"SRAM wrappers belong to the unit that drives them. Clock cells and gates go to the unit of "
                        f"the registers and SRAMs below them, or to \"{CLOCK_UNIT}\" when these are of several "
                        f"units. Spare flops count only where a clock cell drives nothing else. Logic cells without "
                        f"a unit name take the unit of the registers, SRAMs and gates that their outputs reach "
                        f"through other logic, \"{LOGIC_UNIT}\" when these are of several units, and "
                        f"\"{TOP_UNIT}\" for the outputs. These cells draw {milliwatts(fan_out_total)} mW, of which "
                        f"{milliwatts(fan_out_shared)} mW reach no single unit.")
    report += rst_table("Table 2. Power by unit", unit_headers, unit_rows, right=set(range(1, len(unit_headers))))
    report += heading("3 Idle Ungated Registers")
    report += paragraph(f"{idle_count:,} of the {ungated_registers:,} ungated registers change on fewer than "
                        f"{100 * IDLE_SHARE:g}% of their clock's edges and draw {milliwatts(idle_watts)} mW. A group "
                        f"is the RTL register without bit index and without the suffix of synthesis. The idle column "
                        f"counts the idle registers of the group, the ungated column all its ungated ones, and the "
                        f"last column gives the highest change rate among the idle ones.")
    report += rst_table("Table 3. Idle ungated register groups", idle_headers, idle_rows, right={3, 4, 5, 6})
    report += heading("4 Clock Cells by Name")
    report += paragraph("The cells of the clock network, their numbers replaced by N.")
    report += rst_table("Table 4. Clock cells by name", ["name", "class", "cells", "power mW"], family_rows,
                        right={2, 3})

    try:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "power_report.rst"), "w") as handle:
            handle.write("\n".join(report).rstrip() + "\n")
        write_tsv(os.path.join(arguments.out, "classes.tsv"), ["class", "instances", "power_mw"],
                  [[LABELS[key], class_count[key], f"{class_power[key] * 1e3:.6f}"] for key, _ in CLASSES])
        write_tsv(os.path.join(arguments.out, "units.tsv"),
                  ["unit", "instances"] + [f"{name.lower()}_mw" for name, _ in UNIT_COLUMNS]
                  + ["fan_out_mw", "total_mw"],
                  [[unit, unit_count[unit]]
                   + [f"{sum(unit_power[unit][key] for key in keys) * 1e3:.6f}" for _, keys in UNIT_COLUMNS]
                   + [f"{fan_out_power[unit] * 1e3:.6f}", f"{unit_total[unit] * 1e3:.6f}"] for unit in unit_order])
        write_tsv(os.path.join(arguments.out, "idle_registers.tsv"),
                  ["group", "unit", "clock", "idle", "ungated", "power_mw", "most_changes_per_edge"],
                  [[name, group["unit"], group["clock"], group["idle"], group["all"], f"{group['watts'] * 1e3:.6f}",
                    f"{group['top']:.6f}"] for name, group in idle])
    except OSError as error:
        print(f"power_report: FAIL cannot write to {arguments.out}: {error}")
        return 1

    print("\n".join(rst_table("Table 1. Power by class", ["class", "instances", "power mW", "share %"],
                              class_rows, right={1, 2, 3})))
    print(f"power_report: idle ungated registers {idle_count}, groups {len(idle)}, power {milliwatts(idle_watts)} mW")
    print(f"power_report: report in {os.path.join(arguments.out, 'power_report.rst')}")
    print(f"power_report: classes {class_total * 1e3:.4f} mW, instances.tsv {total * 1e3:.4f} mW")
    if abs(class_total - total) * 1e3 >= TOLERANCE:
        print(f"power_report: FAIL the classes miss the total by {abs(class_total - total) * 1e3:.4f} mW")
        return 1
    print("power_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
