#!/usr/bin/env python3
# ------------------------------------------------------------------
# merge_gds.py  GDS of the routed block from its DEF
# ------------------------------------------------------------------
"""Streams a routed DEF to GDS with the cells' and SRAMs' own layouts.

Usage: merge_gds.py --def FILE --map FILE --lef FILE... --gds FILE... --out FILE

Every cell of the DEF must come from one of the GDS files; a cell that none holds, or that holds no shape, fails
the run, as do a missing file and a DEF without its top cell.
"""

import argparse
import os
import sys

import klayout.db as db


class Failure(Exception):
    pass


def read_def(path, map_file, lefs, gds_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # The cells' own layouts stand in for the LEF abstracts. Mode 2 takes them from the GDS files alone, so that a
    # cell missing there stays empty and fails below rather than passing as its abstract.
    config.macro_resolution_mode = 2
    config.macro_layout_files = gds_files
    layout = db.Layout()
    layout.read(path, options)
    return layout


def check(layout, top_name):
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != top_name:
        raise Failure(f"top cells {[cell.name for cell in tops]}, {top_name} expected")
    top = tops[0]
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty():
            empty.append(child.name)
    if empty:
        raise Failure(f"{len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")
    if top.bbox().empty():
        raise Failure("the top cell is empty")
    return top


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", default="pna")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.map] + args.lef + args.gds:
            if not os.path.isfile(path):
                raise Failure(f"{path} does not exist")
        layout = read_def(args.def_file, args.map, args.lef, args.gds)
        top = check(layout, args.top)
        layout.write(args.out)
    except (Failure, RuntimeError) as error:
        print(f"merge_gds: FAIL {error}")
        return 1

    box = top.dbbox()
    print(f"merge_gds: {args.out}, top {top.name}, {len(list(top.each_child_cell()))} cells, "
          f"{box.width():.2f} x {box.height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
