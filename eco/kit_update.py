#!/usr/bin/env python3
# ------------------------------------------------------------------
# kit_update.py  Updated kit views from the installed kit
# ------------------------------------------------------------------
"""Writes the kit update's views from the installed ones, with its edit counts in kit_update.log.

Usage: kit_update.py --out DIR --tech-lef LEF --rules RULES --layer-rc TCL --libs LIB... --sram-libs LIB...

The update bans the delay cells and the weakest buffer, and raises the wire capacitance of Metal1 to Metal5 by
10%. TopMetal1, TopMetal2, every resistance and every via stay as installed.

The extraction rules are tables of OpenRCX patterns. A table named "Metal N OVER a", "UNDER b", "OVER a UNDER b"
or "DIAGUNDER b" holds the capacitance of a wire on routing layer N (counted from Metal1 in the order of the
technology LEF) in that surrounding. Each row is a spacing, the coupling capacitance to the neighbour wire on the
same layer, the capacitance to the ground planes and wires above and below, and the resistance. The extractor
gives every value of the table to the wire on layer N, its coupling and fringe to other layers included. So the
coupling and fringe columns of every table of layers 1 to 5 are multiplied by the ratio, and those of layers 6
and 7 are not, even where they face Metal5 or below, because they are the capacitance of a TopMetal wire. The
RESOVER tables hold resistance only and stay as they are.

Exit 0 when every edit found exactly what it expected, 1 otherwise. A failed run writes no log.
"""

import argparse
import os
import re
import sys

BANNED_CELLS = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1")
RATIO = 1.10
WIRE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
WIRE_CLASSES = ("signal", "clock")
TOLERANCE = 1e-5


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def scaled(text, ratio, style):
    return format(float(text) * ratio, style)


def close_enough(new, old, ratio):
    return abs(new - old * ratio) <= TOLERANCE * abs(old * ratio)


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

CELL_START = r"^[ \t]*cell\s*\(\s*\"?{}\"?\s*\)\s*\{{"
ANY_CELL = re.compile(r"^[ \t]*cell\s*\(", re.M)


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '"':
            close = text.find('"', index + 1)
            if close < 0:
                break
            index = close
        elif text.startswith("/*", index):
            close = text.find("*/", index + 2)
            if close < 0:
                break
            index = close + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Failure("a group opened at offset {} is never closed".format(start))


def strip_cells(path, text):
    before = len(ANY_CELL.findall(text))
    for cell in BANNED_CELLS:
        starts = list(re.finditer(CELL_START.format(re.escape(cell)), text, re.M))
        if len(starts) != 1:
            raise Failure(f"{path}: cell {cell} found {len(starts)} times, expected once")
        start = starts[0].start()
        end = group_end(text, starts[0].end() - 1)
        if text.startswith("\n", end):
            end += 1
        text = text[:start] + text[end:]
    after = len(ANY_CELL.findall(text))
    if after != before - len(BANNED_CELLS):
        raise Failure(f"{path}: {before} cells before and {after} after removing {len(BANNED_CELLS)}")
    for cell in BANNED_CELLS:
        if re.search(rf"\b{cell}\b", text):
            raise Failure(f"{path}: {cell} is still named after its cell was removed")
    return text, before, after


def update_liberty(path, out_dir, log):
    text, before, after = strip_cells(path, read(path))
    library = re.search(r"^library\s*\(", text, re.M)
    if not library:
        raise Failure(f"{path}: no library group")
    note = f"/* Written by eco/kit_update.py from {path}, without {', '.join(BANNED_CELLS)} */\n"
    text = text[:library.start()] + note + text[library.start():]
    write(os.path.join(out_dir, "lib", os.path.basename(path)), text)
    log.append(f"liberty   {os.path.basename(path):52} removed {' '.join(BANNED_CELLS)}"
               f" ({len(BANNED_CELLS)} cells, {before} -> {after})")


def check_sram_liberty(path, log):
    text = read(path)
    if not ANY_CELL.search(text):
        raise Failure(f"{path}: no cell")
    found = [cell for cell in BANNED_CELLS if re.search(rf"\b{cell}\b", text)]
    if found:
        raise Failure(f"{path}: names {' '.join(found)}, so it cannot be used as installed")
    log.append(f"liberty   {os.path.basename(path):52} none of the banned cells, used as installed")


# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

LEF_LAYER = re.compile(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", re.S | re.M)
CPERSQDIST = re.compile(r"^(\s*CAPACITANCE\s+CPERSQDIST\s+)(\S+)(\s*;)", re.M)
EDGECAPACITANCE = re.compile(r"^(\s*EDGECAPACITANCE\s+)(\S+)(\s*;)", re.M)


def routing_layers(path, text):
    layers = [m.group(1) for m in LEF_LAYER.finditer(text) if re.search(r"^\s*TYPE\s+ROUTING\s*;", m.group(2), re.M)]
    if not layers:
        raise Failure(f"{path}: no routing layer")
    return layers


def update_tech_lef(path, out_dir, log):
    text = read(path)
    layers = routing_layers(path, text)
    blocks = {m.group(1): m for m in LEF_LAYER.finditer(text)}
    for layer in WIRE_LAYERS:
        if layer not in layers:
            raise Failure(f"{path}: no routing LAYER {layer}")
    pieces = []
    last = 0
    for layer in sorted(WIRE_LAYERS, key=lambda name: blocks[name].start()):
        block = blocks[layer]
        body = block.group(2)
        figures = []
        for name, pattern in (("CPERSQDIST", CPERSQDIST), ("EDGECAPACITANCE", EDGECAPACITANCE)):
            found = pattern.findall(body)
            if len(found) != 1:
                raise Failure(f"{path}: {layer} has {len(found)} {name} statements, expected one")
            old = found[0][1]
            new = scaled(old, RATIO, ".6E")
            body = pattern.sub(lambda m: m.group(1) + new + m.group(3), body)
            figures.append(f"{name} {old} -> {new}")
        pieces.append(text[last:block.start(2)] + body)
        last = block.end(2)
        log.append(f"lef       {os.path.basename(path):24} {layer:9} {'  '.join(figures)}  ratio {RATIO:.2f}")
    text = "".join(pieces) + text[last:]
    if [m.group(1) for m in LEF_LAYER.finditer(text)] != list(blocks):
        raise Failure(f"{path}: the layers changed while editing")
    note = f"# Written by eco/kit_update.py from {path}, wire capacitance of Metal1 to Metal5 x {RATIO:.2f}\n"
    write(os.path.join(out_dir, "lef", os.path.basename(path)), note + text)
    untouched = [layer for layer in layers if layer not in WIRE_LAYERS]
    log.append(f"lef       {os.path.basename(path):24} unchanged: {' '.join(untouched)}")
    return layers


# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------

TABLE = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER) (\d+)(?: UNDER (\d+))?\s*$")
SECTION = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER|OVERUNDER)\s*$")
DIST = re.compile(r"^DIST count (\d+) width \S+\s*$")
ROW = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")


def rule_tables(path, lines):
    """Yields (layer, kind, others, first row index, row count) of every table, and fails on a line it can't place."""
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index].rstrip("\n")
        table = TABLE.match(line)
        if table:
            layer, kind, first, second = int(table.group(1)), table.group(2), int(table.group(3)), table.group(4)
            if second is not None:
                if kind != "OVER":
                    raise Failure(f"{path}:{index + 1}: unparsed table name: {line}")
                kind, others = "OVERUNDER", (first, int(second))
            else:
                others = (first,)
            dist = DIST.match(lines[index + 1]) if index + 1 < len(lines) else None
            if not dist:
                raise Failure(f"{path}:{index + 2}: no DIST line under {line}")
            count = int(dist.group(1))
            rows = index + 2
            for row in range(rows, rows + count):
                if row >= len(lines) or not ROW.match(lines[row].rstrip("\n")):
                    raise Failure(f"{path}:{row + 1}: table {line} declares {count} rows and this is not one")
                try:
                    [float(value) for value in lines[row].split()]
                except ValueError:
                    raise Failure(f"{path}:{row + 1}: not a number in table {line}")
            end = rows + count
            if end >= len(lines) or lines[end].strip() != "END DIST":
                raise Failure(f"{path}:{end + 1}: table {line} holds more than its {count} rows")
            tables.append((layer, kind, others, rows, count))
            index = end + 1
            continue
        if line.startswith("Metal") and not SECTION.match(line):
            raise Failure(f"{path}:{index + 1}: unparsed line: {line}")
        if re.match(r"^\s*[-0-9.]", line) or line.startswith("DIST") or line.startswith("END DIST"):
            raise Failure(f"{path}:{index + 1}: outside a table: {line}")
        index += 1
    return tables


def expected_tables(layer, layer_count):
    below = range(0, layer)
    above = range(layer + 1, layer_count + 1)
    return {
        "OVER": {(level,) for level in below},
        "UNDER": {(level,) for level in above},
        "OVERUNDER": {(low, high) for low in range(1, layer) for high in above},
        "DIAGUNDER": {(level,) for level in above},
    }


def update_rules(path, out_dir, lef_layers, log):
    text = read(path)
    lines = text.splitlines(keepends=True)
    counts = re.findall(r"^LayerCount (\d+)\s*$", text, re.M)
    if len(counts) != 1:
        raise Failure(f"{path}: {len(counts)} LayerCount lines, expected one")
    layer_count = int(counts[0])
    if layer_count != len(lef_layers):
        raise Failure(f"{path}: LayerCount {layer_count}, the technology LEF has {len(lef_layers)} routing layers")
    numbers = {name: lef_layers.index(name) + 1 for name in WIRE_LAYERS}
    tables = rule_tables(path, lines)
    original = list(lines)
    log.append(f"rules     {os.path.basename(path):24} coupling and fringe columns of the OVER, UNDER, OVER-UNDER and"
               f" DIAGUNDER tables of {WIRE_LAYERS[0]} to {WIRE_LAYERS[-1]}, their capacitance to other layers"
               f" included")

    for name, number in numbers.items():
        found = {}
        for layer, kind, others, rows, count in tables:
            if layer == number and kind != "RESOVER":
                found.setdefault(kind, set()).add(others)
        if not found:
            raise Failure(f"{path}: no capacitance table of {name} (rules layer {number})")
        for kind, wanted in expected_tables(number, layer_count).items():
            have = found.get(kind, set())
            if have != wanted:
                raise Failure(f"{path}: {name} (rules layer {number}) has {len(have)} {kind} tables, expected"
                              f" {len(wanted)}")

        edited = {"coupling": 0, "fringe": 0}
        scaled_tables = 0
        for layer, kind, others, rows, count in tables:
            if layer != number or kind == "RESOVER":
                continue
            scaled_tables += 1
            for row in range(rows, rows + count):
                parts = list(ROW.match(lines[row].rstrip("\n")).groups())
                for column, label in ((3, "coupling"), (5, "fringe")):
                    if float(parts[column]) != 0.0:
                        parts[column] = scaled(parts[column], RATIO, ".6g")
                        edited[label] += 1
                lines[row] = "".join(parts) + "\n"
        if edited["coupling"] + edited["fringe"] == 0:
            raise Failure(f"{path}: {name} (rules layer {number}) has no capacitance to change")
        kinds = ", ".join(f"{len(expected_tables(number, layer_count)[kind])} {kind}"
                          for kind in ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER"))
        log.append(f"rules     {os.path.basename(path):24} {name:9} layer {number}: {scaled_tables} tables ({kinds}),"
                   f" {edited['coupling']} coupling and {edited['fringe']} fringe values x {RATIO:.2f}")

    # Every value read back against the installed one
    for layer, kind, others, rows, count in tables:
        ratio = RATIO if layer in numbers.values() and kind != "RESOVER" else 1.0
        for row in range(rows, rows + count):
            old = [float(value) for value in original[row].split()]
            new = [float(value) for value in lines[row].split()]
            for column, (before, after) in enumerate(zip(old, new)):
                wanted = ratio if column in (1, 2) else 1.0
                if not close_enough(after, before, wanted):
                    raise Failure(f"{path}:{row + 1}: {after} is not {wanted:.2f} x {before}")
    unchanged = [name for name in lef_layers if name not in WIRE_LAYERS]
    log.append(f"rules     {os.path.basename(path):24} unchanged: the tables of {' '.join(unchanged)} (also where they"
               f" face {WIRE_LAYERS[-1]} or below), every resistance, the RESOVER tables")
    write(os.path.join(out_dir, os.path.basename(path)), "".join(lines))


# ------------------------------------------------------------------
# Layer RC of the estimates
# ------------------------------------------------------------------

LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+-(\S+)\s.*-capacitance\s+)(\S+)(.*)$")


def update_layer_rc(path, out_dir, log):
    lines = read(path).splitlines(keepends=True)
    found = {}
    for index, line in enumerate(lines):
        for pattern, names in ((LAYER_RC, WIRE_LAYERS), (WIRE_RC, WIRE_CLASSES)):
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(2) in names:
                found.setdefault(match.group(2), []).append((index, match))
    for name in WIRE_LAYERS + WIRE_CLASSES:
        hits = found.get(name, [])
        if len(hits) != 1:
            raise Failure(f"{path}: {len(hits)} capacitance settings of {name}, expected one")
        index, match = hits[0]
        old = match.group(3)
        new = scaled(old, RATIO, ".6E")
        lines[index] = match.group(1) + new + match.group(4) + "\n"
        what = f"{name} wires" if name in WIRE_CLASSES else name
        log.append(f"layer_rc  {os.path.basename(path):24} {what:13} capacitance {old} -> {new}  ratio {RATIO:.2f}")
    note = f"# Written by eco/kit_update.py from {path}, wire capacitance of Metal1 to Metal5 x {RATIO:.2f}\n"
    write(os.path.join(out_dir, os.path.basename(path)), note + "".join(lines))
    log.append(f"layer_rc  {os.path.basename(path):24} the installed Metal1 value is a placeholder near zero,"
               f" so the ratio changes little there")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sram-libs", nargs="+", required=True)
    args = parser.parse_args()

    log_path = os.path.join(args.out, "kit_update.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    log = [f"kit_update: cells removed from the stdcell Liberty: {' '.join(BANNED_CELLS)}",
           f"kit_update: wire capacitance of {', '.join(WIRE_LAYERS)} x {RATIO:.2f}"]
    try:
        for path in args.libs:
            update_liberty(path, args.out, log)
        for path in args.sram_libs:
            check_sram_liberty(path, log)
        lef_layers = update_tech_lef(args.tech_lef, args.out, log)
        update_rules(args.rules, args.out, lef_layers, log)
        update_layer_rc(args.layer_rc, args.out, log)
    except Failure as error:
        print("\n".join(log))
        print(f"kit_update: FAIL {error}")
        return 1

    log.append(f"kit_update: PASS {len(args.libs)} Liberty files, {len(args.sram_libs)} SRAM Liberty files as"
               f" installed, technology LEF, extraction rules and layer RC written to {args.out}")
    write(log_path, "\n".join(log) + "\n")
    print("\n".join(log))
    return 0


if __name__ == "__main__":
    sys.exit(main())
