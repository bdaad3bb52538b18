#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_map.py  Spare-cell map of a routed pna for the hand-off
# ------------------------------------------------------------------
"""Writes the spare clusters of a routed DEF as a table: each cluster's box, its flop's clock and every cell.

Usage: spare_map.py --def FINAL.def --lef CELL.lef --out pna_spares.txt

Exit 1 when the DEF or LEF can't be read, holds no cluster, or a cluster's flop has no clock net.
"""

import argparse
import re
import sys


class Failure(Exception):
    pass


def read_sizes(path):
    sizes = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Failure(f"{path}: no MACRO with a SIZE")
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        with open(args.def_path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not units or not nets:
            raise Failure(f"{args.def_path}: no UNITS or NETS")
        scale = float(units.group(1))
        clusters = {}
        for match in re.finditer(r"^\s*- spare_(\d+)_(\w+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                 text, re.M):
            index, kind, master, x, y, orient = match.groups()
            if master not in sizes:
                raise Failure(f"{master} is in no LEF")
            clusters.setdefault(int(index), []).append((kind, master, int(x) / scale, int(y) / scale, orient))
        if not clusters:
            raise Failure(f"{args.def_path}: no spare cluster")

        clocks = {}
        for statement in nets.group(1).split(";"):
            match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
            if not match:
                continue
            for index in re.findall(r"\( spare_(\d+)_flop CLK \)", match.group(2).split("+ ROUTED")[0]):
                clocks[int(index)] = match.group(1)

        lines = ["# Spare clusters of the routed pna, written by scripts/spare_map.py from the final DEF",
                 "# cluster  x_min y_min x_max y_max (um)  flop clock net",
                 "#   cell  master  x y (um)  orientation"]
        for index in sorted(clusters):
            cells = clusters[index]
            if index not in clocks:
                raise Failure(f"cluster {index}: its flop has no clock net")
            boxes = [(x, y, x + sizes[m][0], y + sizes[m][1]) for _, m, x, y, _ in cells]
            lines.append(f"cluster {index}  {min(b[0] for b in boxes):.2f} {min(b[1] for b in boxes):.2f} "
                         f"{max(b[2] for b in boxes):.2f} {max(b[3] for b in boxes):.2f}  {clocks[index]}")
            for kind, master, x, y, orient in sorted(cells):
                lines.append(f"  spare_{index}_{kind}  {master}  {x:.2f} {y:.2f}  {orient}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except (Failure, OSError) as error:
        print(f"spare_map: FAIL {error}")
        return 1
    print(f"spare_map: {len(clusters)} clusters, {sum(len(c) for c in clusters.values())} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
