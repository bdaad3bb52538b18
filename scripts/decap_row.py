#!/usr/bin/env python3
# ------------------------------------------------------------------
# decap_row.py  Rows of spacer cells beside the block's masters
# ------------------------------------------------------------------
"""Writes a GDS of placed rows in which spacer cells meet each other and every master of a DEF, in KLayout's Python.

Usage: decap_row.py --def DEF --cell-gds CELL_GDS --spacers CELL... --top NAME --out GDS [--alone]

The rows are laid as a placer lays them: 3.78 um high, abutting, rows N and FS in turn, so that neighbouring rows
share a rail. Each row is filled end to end. It holds every ordered pair of spacers, in each orientation of the
row, abutting, then every standard-cell master of the DEF in each orientation of the row with a spacer on each side
in each orientation of the row. The groups abut one another, so a spacer also meets the spacer of the next group.
With --alone two further rows hold each spacer alone in every orientation, 5 um from the next.
"""

import argparse
import re
import sys

import klayout.db as db

ROW_HEIGHT = 3.78
ROW_WIDTH = 240.0
ALONE_GAP = 5.0
ALONE_CLEARANCE = 10.0
BOUNDARY = (189, 4)
ROW_ORIENTS = {"N": ("N", "FN"), "FS": ("FS", "S")}
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)_")


class Failure(Exception):
    pass


def def_masters(path):
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters.add(fields[2])
    if not masters:
        raise Failure(f"{path}: no COMPONENTS")
    return sorted(master for master in masters if master.startswith("sg13g2_") and not NOT_LOGIC.match(master))


def cell_width(layout, cell):
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        raise Failure("the cell GDS has no boundary layer 189/4")
    box = cell.dbbox_per_layer(boundary)
    if box.empty() or abs(box.bottom) > 1e-6 or abs(box.height() - ROW_HEIGHT) > 1e-6:
        raise Failure(f"{cell.name}: boundary {box} is not one row high from y = 0")
    return box.width()


def transform(orient, x, y, width):
    # DEF orientations about the cell's lower left corner
    if orient == "N":
        return db.DCplxTrans(1.0, 0.0, False, x, y)
    if orient == "FN":
        return db.DCplxTrans(1.0, 180.0, True, x + width, y)
    if orient == "FS":
        return db.DCplxTrans(1.0, 0.0, True, x, y + ROW_HEIGHT)
    if orient == "S":
        return db.DCplxTrans(1.0, 180.0, False, x + width, y + ROW_HEIGHT)
    raise Failure(f"unknown orientation {orient}")


def segments(row_type, spacers, masters):
    orients = ROW_ORIENTS[row_type]
    result = []
    for first in spacers:
        for first_orient in orients:
            for second in spacers:
                for second_orient in orients:
                    result.append([(first, first_orient), (second, second_orient)])
    for master in masters:
        for master_orient in orients:
            for spacer in spacers:
                for spacer_orient in orients:
                    result.append([(spacer, spacer_orient), (master, master_orient), (spacer, spacer_orient)])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-gds", required=True)
    parser.add_argument("--spacers", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--alone", action="store_true")
    args = parser.parse_args()

    try:
        masters = def_masters(args.def_file)
        layout = db.Layout()
        layout.read(args.cell_gds)
        cells = {}
        for name in masters + args.spacers:
            cell = layout.cell(name)
            if cell is None:
                raise Failure(f"{name} is not in {args.cell_gds}")
            cells[name] = (cell, cell_width(layout, cell))
        top = layout.create_cell(args.top)
        placements = []

        def place(name, orient, x, y):
            cell, width = cells[name]
            top.insert(db.DCellInstArray(cell.cell_index(), transform(orient, x, y, width)))
            placements.append(name)
            return width

        # Filled rows
        queues = {row_type: segments(row_type, args.spacers, masters) for row_type in ROW_ORIENTS}
        row = 0
        while any(queues.values()):
            row_type = "N" if row % 2 == 0 else "FS"
            queue = queues[row_type]
            x = 0.0
            y = row * ROW_HEIGHT
            while queue:
                members = queue[0]
                width = sum(cells[name][1] for name, _ in members)
                if x > 0.0 and x + width > ROW_WIDTH:
                    break
                queue.pop(0)
                for name, orient in members:
                    x += place(name, orient, x, y)
            row += 1

        # Spacers alone, apart from the filled rows and from each other
        y = row * ROW_HEIGHT + ALONE_CLEARANCE
        for row_type, orients in ROW_ORIENTS.items() if args.alone else []:
            x = 0.0
            for spacer in args.spacers:
                for orient in orients:
                    x += place(spacer, orient, x, y) + ALONE_GAP
            y += ROW_HEIGHT + ALONE_CLEARANCE

        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        layout.write(args.out, options)
    except (Failure, RuntimeError, OSError) as error:
        print(f"decap_row: FAIL {error}")
        return 1

    box = top.dbbox()
    print(f"decap_row: {args.out}, {len(placements)} instances of {len(cells)} cells in {row} filled rows "
          f"and {2 if args.alone else 0} rows alone, {box.width():.2f} x {box.height():.2f} um, spacers {' '.join(args.spacers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
