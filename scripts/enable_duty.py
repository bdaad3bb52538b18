#!/usr/bin/env python3
# ------------------------------------------------------------------
# enable_duty.py  Enable duty of the register groups in a bench run
# ------------------------------------------------------------------
"""Binds edge counters to the probes that scripts/enable_duty.tcl adds to the flat design, and turns their counts
from one bench run into the enable duty of every register group and the change share of every register."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import textwrap
import time

PORTS = ("clk", "host_clk")
GATE_SUFFIX = ".u_gate"
LIST_FILES = ("flops.tsv", "gates.tsv", "values.tsv", "probes.tsv")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
GROUP_LINE = re.compile(r"^DUTY group (\d+) probe (\S+) edges (\d+) pulses (\d+) enabled (\d+)$")
GATE_LINE = re.compile(r"^DUTY gate (\S+) probe (\S+) scan (\S+) edges (\d+) open (\d+)$")
VALUE_LINE = re.compile(r"^DUTY value (\S+) probe (\S+) edges (\d+) changes (\d+)$")
RESET_LINE = re.compile(r"^DUTY reset (\S+) falls (\d+)$")
PROBE_WIRE = re.compile(r"^\s*wire\s+(\[\d+:\d+\]\s+)?(duty_\w+)\s*;", re.M)


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Yosys list
# ------------------------------------------------------------------

def read_table(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_list(folder):
    tables = {name: read_table(os.path.join(folder, name)) for name in LIST_FILES}
    flops, gates, values, probes = (tables[name] for name in LIST_FILES)
    for flop in flops:
        if flop["clock"] not in PORTS:
            raise Failure(f"register {flop['register']} is clocked by {flop['clock']}, not by a clock port")
        if flop["clock_edge"] != "high":
            raise Failure(f"register {flop['register']} takes the falling edge, which no counter samples")
        flop["width"] = int(flop["width"])
        flop["gates"] = [] if flop["gates"] == "-" else flop["gates"].split(",")
    clocks = {}
    for flop in flops:
        if clocks.setdefault(flop["register"], flop["clock"]) != flop["clock"]:
            raise Failure(f"register {flop['register']} has bits on {clocks[flop['register']]} and {flop['clock']}")
    gate_map = {gate["gate"]: gate for gate in gates}
    for gate in gates:
        if gate["clock"] not in PORTS:
            raise Failure(f"clock gate {gate['gate']} takes {gate['clock']}, not a clock port")
    for flop in flops:
        for name in flop["gates"]:
            if name not in gate_map:
                raise Failure(f"register {flop['register']} is behind {name}, which gates.tsv does not list")
    value_map = {row["register"]: row["probe"] for row in values}
    return flops, gate_map, value_map, probes


def reset_ports(design_json):
    with open(design_json) as handle:
        design = json.load(handle)
    ports = [design["reset"]] + design.get("more_resets", [])
    if any(port["active"] != "low" or port["sync"] for port in ports):
        raise Failure(f"{design_json} lists a reset that is not asynchronous and active low")
    return [port["port"] for port in ports]


def unit_of(register):
    return register.split(".", 1)[0] if "." in register else "pna"


def gate_instance(cell):
    return cell[: -len(GATE_SUFFIX)] if cell.endswith(GATE_SUFFIX) else cell


# A public net by its name, an internal one by its probe
def enable_text(flop):
    signal = flop["enable"][1:] if flop["enable"].startswith("\\") else flop["enable_probe"]
    return signal if flop["enable_active"] == "high" else f"!{signal}"


# Registers sharing one enable signal, of one polarity and behind the same gates, form a group
def make_groups(flops):
    groups = {}
    for flop in flops:
        key = (flop["enable_probe"], flop["enable_active"], flop["clock"], tuple(flop["gates"]))
        group = groups.setdefault(key, {
            "number": len(groups), "probe": flop["enable_probe"], "active": flop["enable_active"],
            "enable": "-" if flop["enable_probe"] == "-" else enable_text(flop), "clock": flop["clock"],
            "gates": flop["gates"], "registers": {}, "sources": set(),
        })
        group["registers"][flop["register"]] = group["registers"].get(flop["register"], 0) + flop["width"]
        group["sources"].update(flop["source"].split(","))
    return list(groups.values())


# ------------------------------------------------------------------
# Bind file
# ------------------------------------------------------------------

def write_bind(folder, path, top, design_json):
    flops, gates, values, _ = read_list(folder)
    widths = {}
    for flop in flops:
        widths[flop["register"]] = widths.get(flop["register"], 0) + flop["width"]
    clocks = {flop["register"]: flop["clock"] for flop in flops}

    lines = []
    for group in make_groups(flops):
        chain = [gates[name] for name in group["gates"]]
        enable = "1'b1" if group["probe"] == "-" else group["probe"]
        active = "1'b0" if group["active"] == "low" else "1'b1"
        gate_enable = "{" + ", ".join(gate["enable_probe"] for gate in chain) + "}" if chain else "1'b1"
        gate_scan = "{" + ", ".join(gate["scan_probe"] for gate in chain) + "}" if chain else "1'b0"
        lines.append(f"bind {top} pna_duty_group #(.GROUP({group['number']}), .PROBE(\"{group['probe']}\"), "
                     f".ACTIVE({active}), .GATES({max(len(chain), 1)})) count_group_{group['number']} "
                     f"(.clock({group['clock']}), .enable({enable}), .gate_enable({gate_enable}), "
                     f".gate_scan({gate_scan}));")
    for number, gate in enumerate(gates.values()):
        lines.append(f"bind {top} pna_duty_gate #(.GATE(\"{gate['gate']}\"), .PROBE(\"{gate['enable_probe']}\"), "
                     f".SCAN(\"{gate['scan_probe']}\")) count_gate_{number} (.clock({gate['clock']}), "
                     f".gate_enable({gate['enable_probe']}), .gate_scan({gate['scan_probe']}));")
    for number, (register, probe) in enumerate(values.items()):
        if register not in widths:
            raise Failure(f"value probe {probe} names {register}, which flops.tsv does not list")
        lines.append(f"bind {top} pna_duty_value #(.REGISTER(\"{register}\"), .PROBE(\"{probe}\"), "
                     f".WIDTH({widths[register]})) count_value_{number} (.clock({clocks[register]}), "
                     f".value({probe}));")
    for port in reset_ports(design_json):
        lines.append(f"bind {top} pna_duty_reset #(.PORT(\"{port}\")) count_reset_{port} (.reset_n({port}));")

    with open(path, "w") as handle:
        handle.write("// ------------------------------------------------------------------\n")
        handle.write(f"// {os.path.basename(path)}  Counters on the probes, written by scripts/enable_duty.py\n")
        handle.write("// ------------------------------------------------------------------\n\n")
        handle.write("\n".join(lines) + "\n")
    print(f"enable_duty: {len(lines)} counters bound in {path}")


# ------------------------------------------------------------------
# Bench run and its counts
# ------------------------------------------------------------------

def run_bench(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"bench run timed out after {timeout} s, log {log}")
    seconds = time.monotonic() - start
    print(f"enable_duty: bench run exit {result.returncode} in {seconds:.1f} s, log {log}")
    if result.returncode != 0:
        raise Failure(f"bench run exit {result.returncode}, log {log}")


def read_counts(log):
    if not os.path.isfile(log):
        raise Failure(f"{log} is missing")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [match.group(1) for match in map(VERDICT.match, lines) if match]
    if not verdicts:
        raise Failure(f"the bench run has no verdict, log {log}")
    if verdicts[-1] != "PASS":
        raise Failure(f"the bench run ends with BENCH {verdicts[-1]}, log {log}")

    counts = {"group": {}, "gate": {}, "value": {}, "reset": {}}
    patterns = (("group", GROUP_LINE), ("gate", GATE_LINE), ("value", VALUE_LINE), ("reset", RESET_LINE))
    for line in lines:
        if not line.startswith("DUTY "):
            continue
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise Failure(f"unparsed count line: {line}")
        key = int(match.group(1)) if kind == "group" else match.group(1)
        if key in counts[kind]:
            raise Failure(f"{kind} {key} is counted twice")
        counts[kind][key] = match.groups()[1:]
    if not any(counts.values()):
        raise Failure(f"no count lines in {log}")
    return counts


def domain_edges(name, clock, edges, domains):
    if edges == 0:
        raise Failure(f"{name} counted zero {clock} edges")
    if domains.setdefault(clock, edges) != edges:
        raise Failure(f"{name} counted {edges} {clock} edges, other counters {domains[clock]}")


def judge(folder, design, design_json, counts):
    flops, gates, values, probes = read_list(folder)
    groups = make_groups(flops)
    domains = {}

    with open(design) as handle:
        written = {match.group(2) for match in PROBE_WIRE.finditer(handle.read())}
    listed = {row["probe"] for row in probes}
    if not written:
        raise Failure(f"{design} has no probe wires")
    if written != listed:
        raise Failure(f"probes of {design} and of probes.tsv differ: {sorted(written ^ listed)[:8]}")

    counted = {fields[0] for kind in ("group", "value") for fields in counts[kind].values()}
    counted.update(probe for fields in counts["gate"].values() for probe in fields[:2])
    missing = sorted(written - counted, key=lambda name: (len(name), name))
    if missing:
        raise Failure(f"probe {missing[0]} of the written design is missing from the counts"
                      + (f", and {len(missing) - 1} more" if len(missing) > 1 else ""))

    for group in groups:
        if group["number"] not in counts["group"]:
            names = ", ".join(sorted(group["registers"]))
            raise Failure(f"group {group['number']} ({names}) has no count")
        probe, edges, pulses, enabled = counts["group"].pop(group["number"])
        if probe != group["probe"]:
            raise Failure(f"group {group['number']} counted on {probe}, the list gives {group['probe']}")
        group.update(edges=int(edges), pulses=int(pulses), enabled=int(enabled))
        domain_edges(f"group {group['number']}", group["clock"], group["edges"], domains)
    for name, gate in gates.items():
        if name not in counts["gate"]:
            raise Failure(f"clock gate {name} has no count")
        _, _, edges, opened = counts["gate"].pop(name)
        gate.update(edges=int(edges), open=int(opened))
        domain_edges(f"clock gate {name}", gate["clock"], gate["edges"], domains)
    clocks = {flop["register"]: flop["clock"] for flop in flops}
    changes = {}
    for register in clocks:
        if register not in counts["value"] or values.get(register) != counts["value"][register][0]:
            raise Failure(f"register {register} of the Yosys list cannot be matched to a count")
        _, edges, changed = counts["value"].pop(register)
        domain_edges(f"register {register}", clocks[register], int(edges), domains)
        changes[register] = (int(changed), int(edges))
    falls = 0
    for port in reset_ports(design_json):
        if port not in counts["reset"]:
            raise Failure(f"reset port {port} has no count")
        falls += int(counts["reset"].pop(port)[0])

    check_changes(flops, groups, changes, falls)
    changes = {register: changed / edges for register, (changed, edges) in changes.items()}

    extra = {kind: sorted(map(str, left)) for kind, left in counts.items() if left}
    if extra:
        raise Failure(f"counts of nothing in the list: {extra}")
    return flops, gates, groups, changes, domains


# A register changes only on an edge on which its clock pulses with its enable active, or when a reset port falls.
# That bound holds for the flip-flop types below, whose resets are asynchronous or act only on an edge that the
# bound already counts, and the registers of other types are named as unchecked.
BOUNDED_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffce"}


def check_changes(flops, groups, changes, falls):
    allowed = {}
    for group in groups:
        edges = group["pulses"] if group["probe"] == "-" else group["enabled"]
        for register in group["registers"]:
            allowed[register] = allowed.get(register, 0) + edges
    unbounded = sorted({flop["register"] for flop in flops if flop["type"] not in BOUNDED_TYPES})
    if unbounded:
        print(f"enable_duty: change bound unchecked for {len(unbounded)} registers of other flip-flop types: "
              + ", ".join(unbounded))
    for register, (changed, _) in changes.items():
        if register not in unbounded and changed > allowed[register] + falls:
            raise Failure(f"register {register} changed after {changed} edges, more than the "
                          f"{allowed[register]} edges that its clock and enable allow and {falls} reset falls")


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def clock_text(group):
    if not group["gates"]:
        return group["clock"]
    return " via ".join(gate_instance(name) for name in group["gates"])


def make_rows(flops, gates, groups, changes):
    enabled_rows = []
    free_rows = []
    for group in groups:
        duty = (group["enabled"] if group["probe"] != "-" else group["pulses"]) / group["edges"]
        registers = sorted(group["registers"].items(), key=lambda item: (-item[1], item[0]))
        bits = sum(width for _, width in registers)
        row = {
            "unit": ",".join(sorted({unit_of(name) for name, _ in registers})),
            "registers": registers, "bits": bits, "clock": clock_text(group), "enable": group["enable"],
            "edges": group["edges"], "pulses": group["pulses"], "enabled": group["enabled"], "duty": duty,
            "weight": bits * (1 - duty), "changes": [changes[name] for name, _ in registers],
            "source": ",".join(sorted(group["sources"] - {"-"})) or "-",
        }
        if group["probe"] == "-":
            for name, width in registers:
                free_rows.append({"unit": unit_of(name), "register": name, "bits": width, "clock": row["clock"],
                                  "pulse_share": duty, "change": changes[name],
                                  "saving": width * max(duty - changes[name], 0.0)})
        else:
            enabled_rows.append(row)
    enabled_rows.sort(key=lambda row: (-row["weight"], row["unit"], row["registers"][0][0]))
    free_rows.sort(key=lambda row: (-row["saving"], -row["bits"], row["register"]))
    gate_rows = sorted(({"gate": gate_instance(name), "clock": gate["clock"], "edges": gate["edges"],
                         "open": gate["open"] / gate["edges"]} for name, gate in gates.items()),
                       key=lambda row: row["gate"])
    return enabled_rows, free_rows, gate_rows


def share(value):
    return f"{value:.4f}"


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def rst_table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [f".. table:: {title}", ""]
    text.append("   " + rule)
    text.append("   " + "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
    text.append("   " + rule)
    for row in cells[1:]:
        text.append("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append("   " + rule)
    return "\n".join(text) + "\n"


def write_tables(out, enabled_rows, free_rows, gate_rows, domains, run_name):
    os.makedirs(out, exist_ok=True)
    write_tsv(os.path.join(out, "enable_groups.tsv"),
              ["unit", "registers", "bits", "clock", "enable", "source", "edges", "enabled_edges", "duty",
               "weight", "change_shares"],
              [[row["unit"], ",".join(name for name, _ in row["registers"]), row["bits"], row["clock"],
                row["enable"], row["source"], row["edges"], row["enabled"], share(row["duty"]),
                f"{row['weight']:.2f}", ",".join(share(value) for value in row["changes"])] for row in enabled_rows])
    write_tsv(os.path.join(out, "no_enable.tsv"),
              ["unit", "register", "bits", "clock", "pulse_share", "change_share", "saving"],
              [[row["unit"], row["register"], row["bits"], row["clock"], share(row["pulse_share"]),
                share(row["change"]), f"{row['saving']:.2f}"] for row in free_rows])
    write_tsv(os.path.join(out, "clock_gates.tsv"), ["gate", "clock", "edges", "open_share"],
              [[row["gate"], row["clock"], row["edges"], share(row["open"])] for row in gate_rows])

    total_bits = sum(row["bits"] for row in enabled_rows)
    free_bits = sum(row["bits"] for row in free_rows)
    edges = ", ".join(f"{count} {clock}" for clock, count in sorted(domains.items()))
    text = ["=================", "Enable Duty", "=================", ""]
    summary = (f"Counts of the bench run {run_name}, over {edges} edges. {len(enabled_rows)} enable groups hold "
               f"{total_bits} bits, and {len(free_rows)} registers of {free_bits} bits have no enable. A group's "
               "duty is the share of edges on which its clock pulses and its enable is active. A register's pulse "
               "share is the share of edges on which its clock pulses, and its change share the share of edges "
               "after which its value differs. Registers without enable are ranked by bits times pulse share less "
               "change share, the clock pulses that an exact enable would remove.")
    text.append(textwrap.fill(summary, width=110))
    text += ["", "Enable Groups", "=============", ""]
    text.append(rst_table(
        "Table 1. Enable groups by bits times (1 - duty)",
        ["Unit", "Bits", "Clock", "Enable", "Source", "Enabled edges", "Duty", "Registers (change share)"],
        [[row["unit"], row["bits"], row["clock"], row["enable"], row["source"], row["enabled"], share(row["duty"]),
          ", ".join(f"{name} ({share(value)})" for (name, _), value in zip(row["registers"], row["changes"]))]
         for row in enabled_rows]))
    text += ["Registers Without Enable", "========================", ""]
    text.append(rst_table(
        "Table 2. Registers without enable by the pulses an enable would remove",
        ["Unit", "Register", "Bits", "Clock", "Pulse share", "Change share"],
        [[row["unit"], row["register"], row["bits"], row["clock"], share(row["pulse_share"]),
          share(row["change"])] for row in free_rows]))
    text += ["Clock Gates", "===========", ""]
    text.append(rst_table("Table 3. Open share of the RTL clock gates", ["Gate", "Clock", "Edges", "Open share"],
                          [[row["gate"], row["clock"], row["edges"], share(row["open"])] for row in gate_rows]))
    with open(os.path.join(out, "enable_duty.rst"), "w") as handle:
        handle.write("\n".join(text))
    print(f"enable_duty: {len(enabled_rows)} enable groups of {total_bits} bits, {len(free_rows)} registers of "
          f"{free_bits} bits without enable, over {edges} edges; tables in {out}")


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    bind = commands.add_parser("bind", help="write the bind file from the Yosys list")
    bind.add_argument("--list", required=True)
    bind.add_argument("--out", required=True)
    bind.add_argument("--top", default="pna")
    bind.add_argument("--design-json", default="design.json")
    report = commands.add_parser("report", help="run the bench, or read its log, and write the tables")
    report.add_argument("--list", required=True)
    report.add_argument("--design", required=True)
    report.add_argument("--design-json", default="design.json")
    report.add_argument("--log", required=True)
    report.add_argument("--run", help="bench command whose output goes to LOG")
    report.add_argument("--timeout", type=float, default=1800.0)
    report.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "bind":
            write_bind(arguments.list, arguments.out, arguments.top, arguments.design_json)
            return 0
        if arguments.run:
            run_bench(arguments.run, arguments.log, arguments.timeout)
        counts = read_counts(arguments.log)
        flops, gates, groups, changes, domains = judge(arguments.list, arguments.design, arguments.design_json,
                                                       counts)
        run_name = arguments.run or arguments.log
        write_tables(arguments.out, *make_rows(flops, gates, groups, changes), domains, run_name)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"enable_duty: FAIL {error}")
        return 1
    print("enable_duty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
