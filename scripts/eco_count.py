#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_count.py  Instances the kit-update ECO will have to change
# ------------------------------------------------------------------
"""Counts six times the delay cells plus the weakest buffers of a DEF or a gate netlist, against 4% of all instances.

Usage: eco_count.py FILE

Exit 0 within the bound, 1 above it or when the file can't be read.
"""

import re
import sys

DELAY_CELLS = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")
WEAK_BUFFER = "sg13g2_buf_1"
COST_PER_DELAY_CELL = 6
BOUND = 0.04


class Failure(Exception):
    pass


def masters_of_def(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure("no COMPONENTS section")
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    masters = []
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise Failure(f"unparsed component: {statement[:60]}")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise Failure(f"COMPONENTS declares {section.group(1)} and holds {len(masters)}")
    return masters


def masters_of_netlist(text):
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{len(modules)} modules; a flat netlist has one")
    masters = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)
    if not masters:
        raise Failure("no cell instance")
    return masters


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 1
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
        masters = masters_of_def(text) if re.search(r"^DESIGN ", text, re.M) else masters_of_netlist(text)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"eco_count: cannot count {path}: {error}")
        return 1

    delays = sum(1 for m in masters if m in DELAY_CELLS)
    weak = sum(1 for m in masters if m == WEAK_BUFFER)
    cost = COST_PER_DELAY_CELL * delays + weak
    share = cost / len(masters)
    verdict = "PASS" if share <= BOUND else "FAIL"
    print(f"eco_count: {verdict} {cost} changes ({delays} delay cells x {COST_PER_DELAY_CELL} + {weak} {WEAK_BUFFER})"
          f" of {len(masters)} instances, {100 * share:.2f}% against {100 * BOUND:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
