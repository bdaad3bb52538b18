#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_strict.py  The kit's antenna deck, made strict, on a GDS
# ------------------------------------------------------------------
"""Runs a strict copy of the kit's antenna deck on a GDS and fails on any violation.

Usage: antenna_strict.py --deck KIT_ANTENNA_DRC --gds GDS --top CELL --work FOLDER [--klayout CMD]

The kit's deck takes a net as protected when any diode area joins it, and counts a driver that only a higher metal
joins. The copy written to FOLDER/strict.drc drops that protection: every gate's ratio is counted as if the net had
no diode unless the diode on it is larger than 0.16 um2, and no net is marked as having a diode. Each of the three
edits must take effect exactly as often as expected, or the script stops. KLayout then writes FOLDER/antenna.lyrdb,
and every item in it is printed and counted. Exit 0 only with a report that holds the deck's Ant.* categories and no
item; exit 1 on any item, on a report that is missing or has no category, and on a failed run.
"""

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Each edit: pattern, replacement, expected count of matches in the kit's deck
EDITS = [
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0", 1),
    (re.compile(r"\{ var =>"), '{ "d" => diode, var =>', 1),
    (re.compile(r"area\(#\{var\}\)"), "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


def strict_deck(kit_deck):
    text = kit_deck.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = pattern.subn(lambda match: replacement, text)
        if count != expected:
            fail(f"{kit_deck}: '{pattern.pattern}' matched {count} times, {expected} expected")
    text, count = SCRIPT_DIR.subn(f"script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        fail(f"{kit_deck}: script_dir set {count} times, once expected")
    return text


def read_report(report):
    if not report.is_file():
        fail(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} cannot be read: {error}")
    categories = [node.findtext("name") for node in root.iter("category")]
    if not any(name and name.startswith("Ant.") for name in categories):
        fail(f"{report} holds no Ant.* category")
    items = collections.Counter()
    for item in root.iter("item"):
        items[(item.findtext("category") or "").strip("'")] += 1
    return categories, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True, type=pathlib.Path)
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    if not args.gds.is_file():
        fail(f"no GDS {args.gds}")
    args.work.mkdir(parents=True, exist_ok=True)
    deck = args.work / "strict.drc"
    report = args.work / "antenna.lyrdb"
    log = args.work / "antenna.log"
    report.unlink(missing_ok=True)
    deck.write_text(strict_deck(args.deck))

    command = [args.klayout, "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the deck exited with {status}, log {log}")

    categories, items = read_report(report)
    total = sum(items.values())
    for name, count in sorted(items.items()):
        print(f"antenna_strict: {name}: {count}")
    if total:
        fail(f"{total} violations in {args.gds} ({len(categories)} categories in the report), report {report}")
    print(f"antenna_strict: PASS no violation in {args.gds} ({len(categories)} categories in the report)")


if __name__ == "__main__":
    main()
