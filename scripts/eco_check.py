#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_check.py  Banned cells, SRAMs and changes of the kit ECO
# ------------------------------------------------------------------
"""Checks the ECO's DEF against the frozen DEF.

Usage: eco_check.py FROZEN.def ECO.def

The ECO must leave no instance of a banned cell, keep every SRAM at its frozen location and orientation, and
change at most 10% of the frozen design's instances. Changes are instances added, removed, resized (same name,
another master) or moved (same name, another location or orientation); one both resized and moved counts once.
Fill cells are left out of the changes and of the instance count, because the ECO removes and inserts them again.
The kit has no tap cells, so every other instance counts. Exit 0 on a pass, 1 on a failure or a file that can't
be read.
"""

import re
import sys

BANNED_CELLS = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1")
SRAM = re.compile(r"^RM_IHPSG13_")
FILL = re.compile(r"^sg13g2_fill_")
BOUND = 0.10
LISTED = 10

COMPONENT = re.compile(r"^- (\S+) (\S+)((?:\s+\+\s+\S+(?:\s+[^+\s]+)*)*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


class Failure(Exception):
    pass


def components(path):
    """Name to (master, location and orientation or None) of every component of a DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    design = re.findall(r"^DESIGN (\S+) ;", text, re.M)
    units = re.findall(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if len(design) != 1 or len(units) != 1:
        raise Failure(f"{path}: no single DESIGN and UNITS statement")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    found = {}
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise Failure(f"{path}: unparsed component: {statement[:60]}")
        name, master, options = match.groups()
        placement = PLACEMENT.search(options)
        if placement is None and re.search(r"\+\s+(PLACED|FIXED|COVER)\b", options):
            raise Failure(f"{path}: unparsed placement of {name}: {options.strip()[:60]}")
        where = (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None
        if name in found:
            raise Failure(f"{path}: component {name} appears twice")
        found[name] = (master, where)
    if len(statements) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS declares {section.group(1)} and holds {len(statements)}")
    return design[0], units[0], found


def listed(items):
    shown = ", ".join(items[:LISTED])
    return shown + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "")


def place(where):
    return "unplaced" if where is None else f"( {where[0]} {where[1]} ) {where[2]}"


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 1
    frozen_path, eco_path = sys.argv[1:]
    try:
        frozen_design, frozen_units, frozen = components(frozen_path)
        eco_design, eco_units, eco = components(eco_path)
        if (frozen_design, frozen_units) != (eco_design, eco_units):
            raise Failure(f"design {eco_design} at {eco_units} units a micron is not the frozen {frozen_design}"
                          f" at {frozen_units}")
    except Failure as error:
        print(f"eco_check: cannot compare: {error}")
        print("eco_check: FAIL")
        return 1

    failures = []
    frozen_cells = {name: cell for name, cell in frozen.items() if not FILL.match(cell[0])}
    eco_cells = {name: cell for name, cell in eco.items() if not FILL.match(cell[0])}
    print(f"eco_check: frozen {len(frozen_cells)} instances, {len(frozen) - len(frozen_cells)} fill cells left out")
    print(f"eco_check: eco {len(eco_cells)} instances, {len(eco) - len(eco_cells)} fill cells left out")

    # Banned cells
    banned = sorted(name for name, (master, where) in eco.items() if master in BANNED_CELLS)
    print(f"eco_check: banned {len(banned)}")
    if banned:
        print(f"eco_check: banned instances: {listed([f'{name} ({eco[name][0]})' for name in banned])}")
        failures.append(f"banned instances {len(banned)}")

    # SRAMs
    frozen_srams = {name for name, (master, where) in frozen.items() if SRAM.match(master)}
    eco_srams = {name for name, (master, where) in eco.items() if SRAM.match(master)}
    if not frozen_srams:
        failures.append("no SRAM in the frozen design")
    sram_faults = []
    for name in sorted(frozen_srams - eco_srams):
        sram_faults.append(f"{name} is missing")
    for name in sorted(eco_srams - frozen_srams):
        sram_faults.append(f"{name} is new")
    in_place = 0
    for name in sorted(frozen_srams & eco_srams):
        if frozen[name] == eco[name]:
            in_place += 1
        else:
            master = "" if eco[name][0] == frozen[name][0] else f"{eco[name][0]} "
            sram_faults.append(f"{name} is {master}at {place(eco[name][1])}, frozen as {frozen[name][0]}"
                               f" at {place(frozen[name][1])}")
    for fault in sram_faults:
        print(f"eco_check: SRAM {fault}")
    print(f"eco_check: SRAMs {in_place} of {len(frozen_srams)} in place")
    if sram_faults:
        failures.append(f"SRAM faults {len(sram_faults)}")

    # Changes
    added = sorted(set(eco_cells) - set(frozen_cells))
    removed = sorted(set(frozen_cells) - set(eco_cells))
    kept = set(frozen_cells) & set(eco_cells)
    resized = sorted(name for name in kept if frozen_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in kept if frozen_cells[name][1] != eco_cells[name][1])
    both = set(resized) & set(moved)
    changed = len(added) + len(removed) + len(set(resized) | set(moved))
    print(f"eco_check: added {len(added)}")
    print(f"eco_check: removed {len(removed)}")
    print(f"eco_check: resized {len(resized)}")
    print(f"eco_check: moved {len(moved)}, {len(both)} of them also resized")
    share = changed / len(frozen_cells) if frozen_cells else 1.0
    print(f"eco_check: changed {changed} of {len(frozen_cells)} frozen instances without fill,"
          f" {100 * share:.2f}% against {100 * BOUND:.0f}%")
    if not frozen_cells:
        failures.append("no instance in the frozen design")
    elif share > BOUND:
        failures.append(f"changes {changed} above {100 * BOUND:.0f}% of {len(frozen_cells)}")

    if failures:
        print(f"eco_check: FAIL {', '.join(failures)}")
        return 1
    print("eco_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
