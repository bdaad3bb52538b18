#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_share.py  Hold-buffer area against the cell area
# ------------------------------------------------------------------
"""Area of the hold buffers of a DEF as a share of its standard-cell area, against 8%, and the core's utilization.

Usage: hold_share.py DEF LEF...

Hold buffers are the instances that hold repair names hold<N>. Cell area counts every standard cell but fill,
decap, antenna diodes and the spare clusters (spare_<N>_*), whose area is given apart; SRAMs are left out. Utilization is that cell area plus the SRAMs over the core, the
bounding box of the rows. Exit 0 within the bound, 1 above it or when a file can't be read.
"""

import re
import sys

BOUND = 0.08
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antennanp)")


class Failure(Exception):
    pass


def cell_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            if not size:
                raise Failure(f"{path}: {name} has no SIZE")
            block = re.search(r"^\s*CLASS\s+BLOCK", body, re.M) is not None
            areas[name] = (float(size.group(1)) * float(size.group(2)), block)
    if not areas:
        raise Failure("no MACRO in the LEF files")
    return areas


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    found = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise Failure(f"{path}: unparsed component: {statement[:60]}")
        found.append((match.group(1), match.group(2)))
    if len(found) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS declares {section.group(1)} and holds {len(found)}")
    return found


def core_area(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not rows:
        raise Failure(f"{path}: no UNITS or no ROW")
    scale = float(units.group(1))
    xs = [int(r[0]) / scale for r in rows]
    ys = [int(r[1]) / scale for r in rows]
    east = max(int(r[0]) / scale + int(r[2]) * int(r[4]) / scale for r in rows)
    heights = sorted(set(ys))
    if len(heights) < 2:
        raise Failure(f"{path}: a single row")
    north = max(ys) + heights[1] - heights[0]
    return (east - min(xs)) * (north - min(ys))


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip())
        return 1
    try:
        areas = cell_areas(sys.argv[2:])
        cell_area = 0.0
        macro_area = 0.0
        hold_area = 0.0
        spare_area = 0.0
        holds = 0
        for name, master in components(sys.argv[1]):
            if master not in areas:
                raise Failure(f"{master} of {name} is in no LEF")
            area, block = areas[master]
            if block:
                macro_area += area
                continue
            if NOT_LOGIC.match(master):
                continue
            if SPARE_NAME.match(name):
                spare_area += area
                continue
            cell_area += area
            if HOLD_NAME.match(name):
                hold_area += area
                holds += 1
        if cell_area == 0.0:
            raise Failure("no standard cell")
        core = core_area(sys.argv[1])
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"hold_share: cannot measure: {error}")
        return 1

    share = hold_area / cell_area
    verdict = "PASS" if share < BOUND else "FAIL"
    print(f"hold_share: {verdict} {holds} hold buffers, {hold_area:.0f} um2 of {cell_area:.0f} um2 cell area,"
          f" {100 * share:.2f}% against {100 * BOUND:.0f}%")
    print(f"hold_share: utilization {100 * (cell_area + macro_area) / core:.2f}% (cells {cell_area:.0f} um2 and SRAMs"
          f" {macro_area:.0f} um2 in a core of {core:.0f} um2), spare clusters {spare_area:.0f} um2 apart"
          f" ({100 * spare_area / cell_area:.2f}% of the cell area)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
