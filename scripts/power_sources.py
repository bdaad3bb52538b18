#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py  Supply feed points for the static drop
# ------------------------------------------------------------------
"""Writes sign-off's [power] sources where the chip's TopMetal2 straps cross the block's TopMetal1 straps.

Usage: power_sources.py DEF PITCH OUT

The chip's straps run west to east, one net every PITCH um, VDD from PITCH/2 - PITCH/10 and VSS half a pitch
above it. Exit 1 when the DEF holds no TopMetal1 strap of either net.
"""

import re
import sys

NETS = ("VDD", "VSS")


class Failure(Exception):
    pass


def straps(text, net, dbu):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Failure("no SPECIALNETS section")
    body = re.search(r"^\s*- " + net + r" (.*?);\s*$", section.group(1), re.S | re.M)
    if not body:
        raise Failure(f"no special net {net}")
    found = []
    for x1, y1, x2, y2 in re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body.group(1)):
        if x1 != x2:
            continue
        low, high = sorted((int(y1), int(y2)))
        found.append((int(x1) / dbu, low / dbu, high / dbu))
    if not found:
        raise Failure(f"{net} has no upright TopMetal1 strap")
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 1
    path, pitch, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    try:
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise Failure("no UNITS or DIEAREA")
        dbu = float(units.group(1))
        height = int(die.group(4)) / dbu
        lines = []
        for index, net in enumerate(NETS):
            first = pitch / 2 - pitch / 10 + index * pitch / 2
            rows = []
            y = first
            while y < height:
                rows.append(y)
                y += pitch
            points = [(x, row) for x, low, high in straps(text, net, dbu) for row in rows if low <= row <= high]
            if not points:
                raise Failure(f"no crossing on {net}")
            entries = ",\n    ".join(f'["TopMetal1", {x:.3f}, {row:.3f}]' for x, row in sorted(points))
            lines.append(f"sources.{net} = [\n    {entries},\n]")
            print(f"power_sources: {net} {len(points)} feed points on {len(rows)} TopMetal2 straps")
    except (Failure, OSError) as error:
        print(f"power_sources: FAIL {error}")
        return 1

    with open(out, "w") as handle:
        handle.write("# " + "-" * 66 + "\n")
        handle.write(f"# {out.split('/')[-1]}  Supply feed points of pna, written by scripts/power_sources.py\n")
        handle.write("# " + "-" * 66 + "\n\n")
        handle.write(f"# TopMetal2 straps of the chip every {pitch:g} um for each net, crossing the TopMetal1 straps\n")
        handle.write("[power]\n")
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
