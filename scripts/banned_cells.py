#!/usr/bin/env python3
# ------------------------------------------------------------------
# banned_cells.py  Cells of the updated kit's ban in a layout
# ------------------------------------------------------------------
"""Fails on any instance of a cell that the updated kit bans.

Usage: banned_cells.py FILE.def

The updated kit's Liberty no longer holds the three delay cells and sg13g2_buf_1, so none may stand in the layout.
Exit 0 when there is none, 1 when there is one or the DEF can't be read.
"""

import re
import sys

BANNED_CELLS = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1")
LISTED = 10


class Failure(Exception):
    pass


def components(path):
    """Name and master of every component of a DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if len(re.findall(r"^DESIGN (\S+) ;", text, re.M)) != 1:
        raise Failure(f"{path}: no single DESIGN statement")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    found = []
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise Failure(f"{path}: unparsed component: {statement[:60]}")
        found.append(match.groups())
    if len(found) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS declares {section.group(1)} and holds {len(found)}")
    if not found:
        raise Failure(f"{path}: no component")
    return found


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 1
    path = sys.argv[1]
    try:
        found = components(path)
    except Failure as error:
        print(f"banned_cells: FAIL {error}")
        return 1

    banned = [(name, master) for name, master in found if master in BANNED_CELLS]
    for cell in BANNED_CELLS:
        names = [name for name, master in banned if master == cell]
        if names:
            shown = ", ".join(names[:LISTED]) + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")
            print(f"banned_cells: {len(names)} {cell}: {shown}")
    if banned:
        print(f"banned_cells: FAIL {len(banned)} banned instances of {len(found)} in {path}")
        return 1
    print(f"banned_cells: PASS no banned instance among {len(found)} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
