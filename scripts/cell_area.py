#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_area.py  Standard-cell area of gate netlists
# ------------------------------------------------------------------
"""Counts cells, flops and standard-cell area of gate netlists from the cells' LEF.

Usage: cell_area.py --lef LEF [--lef LEF..] [--blackbox MODULE..] [--total NAME] [--json FILE] [NAME=]NETLIST...

Each netlist gives one row: cells, flops, area as synthesized, and area with every sg13g2_df* flop counted as
its scan twin sg13g2_sdf*, as the floorplan counts it. Macros (LEF class BLOCK) and the listed black boxes are
counted apart and add no area. With --total NAME, the other rows are summed and compared with row NAME.

Exit 0 when every netlist was counted, 1 on a missing or empty netlist, a cell that no LEF holds, a missing
scan twin or a statement that could not be read.
"""

import argparse
import json
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df\w+$")
PLAIN_FLOP = re.compile(r"^sg13g2_(df\w+)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "logic", "timeunit", "timeprecision")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef(paths):
    sizes, macros = {}, set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        name = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "MACRO" and len(words) == 2 and not line[0].isspace():
                    name, size, block = words[1], None, False
                continue
            if words[:2] == ["END", name]:
                if size is None:
                    raise Failure(f"{path}: macro {name} has no SIZE")
                sizes[name] = size
                if block:
                    macros.add(name)
                name = None
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = float(words[1]) * float(words[3].rstrip(";"))
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
        if name is not None:
            raise Failure(f"{path}: macro {name} has no END")
    if not sizes:
        raise Failure("the LEF files hold no macro")
    return sizes, macros


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        header_end = body.find(";")
        if header_end < 0:
            raise Failure(f"{path}: module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Failure(f"{path}: unread statement in {name}: {statement[:70]}")
            instances.append(instance.group(1))
        modules[name] = instances
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


def count(path, top, sizes, macros, blackboxes):
    modules = read_netlist(path)
    if top is None:
        used = {kind for instances in modules.values() for kind in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Failure(f"{path}: {len(tops)} modules are instantiated by none, give --top")
        top = tops[0]
    if top not in modules:
        raise Failure(f"{path}: no module {top}")

    row = {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0, "macros": 0, "blackboxes": 0}
    cache = {}

    def walk(module, depth):
        if module in cache:
            return cache[module]
        if depth > 64:
            raise Failure(f"{path}: hierarchy deeper than 64 at {module}")
        total = dict.fromkeys(row, 0)
        for kind in modules[module]:
            if kind in modules:
                for key, value in walk(kind, depth + 1).items():
                    total[key] += value
            elif kind in blackboxes:
                total["blackboxes"] += 1
            elif kind in macros:
                total["macros"] += 1
            elif kind in sizes:
                total["cells"] += 1
                total["area"] += sizes[kind]
                twin = kind
                if FLOP.match(kind):
                    total["flops"] += 1
                    plain = PLAIN_FLOP.match(kind)
                    if plain:
                        twin = "sg13g2_s" + plain.group(1)
                        if twin not in sizes:
                            raise Failure(f"{path}: no scan twin {twin} for {kind}")
                total["scan_area"] += sizes[twin]
            else:
                raise Failure(f"{path}: cell {kind} is in no LEF")
        cache[module] = total
        return total

    row.update(walk(top, 0))
    if row["cells"] == 0:
        raise Failure(f"{path}: no standard cell in {top}")
    return row


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def table(rows, total):
    lines = [f"{'unit':<16} {'cells':>8} {'flops':>7} {'area_um2':>12} {'scan_area_um2':>14} {'macros':>7}"]

    def line(name, row):
        lines.append(f"{name:<16} {row['cells']:>8} {row['flops']:>7} {row['area']:>12.1f} {row['scan_area']:>14.1f} "
                     f"{row['macros']:>7}")

    for name, row in rows.items():
        if name != total:
            line(name, row)
    if total:
        units = {key: sum(row[key] for name, row in rows.items() if name != total) for key in rows[total]}
        lines.append("-" * len(lines[0]))
        line("sum", units)
        line(total, rows[total])
        line(f"{total}-sum", {key: rows[total][key] - units[key] for key in units})
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--total")
    parser.add_argument("--json")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        sizes, macros = read_lef(args.lef)
        rows = {}
        for item in args.netlists:
            name, _, path = item.rpartition("=")
            rows[name or path] = count(path, args.top, sizes, macros, set(args.blackbox))
        if args.total and args.total not in rows:
            raise Failure(f"no netlist is named {args.total}")
    except Failure as failure:
        print(f"cell_area: FAIL {failure}")
        return 1

    print(table(rows, args.total))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(rows, handle, indent=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
