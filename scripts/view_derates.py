#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_derates.py  Which arcs of a timing view carry the margins
# ------------------------------------------------------------------
"""Compares the views of one netlist written plain, with the block's derates and with its clock uncertainty.

Usage: view_derates.py PLAIN.lib DERATES.lib UNCERTAINTY.lib

The view comparison counts each margin once only if the setup and hold arcs carry the derates, the clock-to-output
and clock tree arcs carry none, and no arc carries the uncertainty. Exit 0 when that holds, 1 otherwise, also when
the three views differ in their arcs or hold no arc of a kind.
"""

import re
import sys

KINDS = {
    "setup_rising": "check", "hold_rising": "check", "setup_falling": "check", "hold_falling": "check",
    "rising_edge": "delay", "falling_edge": "delay", "combinational": "delay",
    "min_clock_tree_path": "tree", "max_clock_tree_path": "tree",
    "min_pulse_width": "pulse", "minimum_period": "pulse",
}


def arcs_of(path):
    """[(kind, timing type, table, values)] in the order of the file."""
    with open(path) as handle:
        text = handle.read()
    arcs = []
    for chunk in text.split("timing() {")[1:]:
        found = re.search(r"timing_type : (\w+);", chunk)
        if not found or found.group(1) not in KINDS:
            raise ValueError(f"{path}: timing group without a known timing_type")
        kind = KINDS[found.group(1)]
        for table, values in re.findall(r"(\w+)\(\w+\) \{\s*values\((.*?)\);", chunk, re.S):
            arcs.append((kind, found.group(1), table, re.sub(r"\s|\\", "", values)))
    if not arcs:
        raise ValueError(f"{path} holds no timing table")
    return arcs


def changed(base, other, names):
    if [arc[:3] for arc in base] != [arc[:3] for arc in other]:
        raise ValueError(f"{names} differ in their arcs, not only in their values")
    counts = {}
    for mine, theirs in zip(base, other):
        total, moved = counts.get(mine[0], (0, 0))
        counts[mine[0]] = (total + 1, moved + (mine[3] != theirs[3]))
    return counts


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 1
    try:
        plain, derates, uncertainty = (arcs_of(path) for path in sys.argv[1:])
        with_derates = changed(plain, derates, "the plain and derated views")
        with_uncertainty = changed(plain, uncertainty, "the plain and uncertain views")
    except (OSError, ValueError) as error:
        print(f"view_derates: FAIL {error}")
        return 1

    faults = []
    for kind in ("check", "delay", "tree"):
        if kind not in with_derates:
            faults.append(f"the views hold no {kind} arc")
    if faults:
        for fault in faults:
            print(f"view_derates: FAIL {fault}")
        return 1

    for kind, (total, moved) in sorted(with_derates.items()):
        print(f"view_derates: derates change {moved} of {total} {kind} tables")
    for kind, (total, moved) in sorted(with_uncertainty.items()):
        print(f"view_derates: uncertainty changes {moved} of {total} {kind} tables")

    total, moved = with_derates["check"]
    if moved != total:
        faults.append(f"the derates leave {total - moved} of {total} check tables unchanged")
    for kind in ("delay", "tree"):
        total, moved = with_derates[kind]
        if moved:
            faults.append(f"the derates change {moved} of {total} {kind} tables")
    for kind, (total, moved) in sorted(with_uncertainty.items()):
        if moved:
            faults.append(f"the uncertainty changes {moved} of {total} {kind} tables")
    for fault in faults:
        print(f"view_derates: FAIL {fault}")
    if faults:
        return 1
    print("view_derates: PASS the check arcs alone carry the derates, and no arc carries the uncertainty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
