#!/usr/bin/env python3
# ------------------------------------------------------------------
# decap_drc.py  The kit's DRC on a layout, markers by neighbour
# ------------------------------------------------------------------
"""Runs the kit's run_drc.py on a GDS, or on a window of it, and counts its markers by rule and by neighbour.

Usage: decap_drc.py --drc RUN_DRC --gds GDS --top CELL --label TEXT --work FOLDER [--window X0 Y0 X1 Y1]
                    [--extra] [--control] [--table NAME] [--mp N]

The deck runs as sign-off runs it on a design of over 10,000 cells (no density, --disable_extra_rules), or with the
extra rules given --extra. With --window the layout is first cut down to the cells that reach into that box (in um)
and the wires within 2 um of it, and only markers centred inside the box are judged; those outside, where the cut
leaves wire ends and pins without their cells, are counted apart. A marker reported inside a cell belongs to
that cell. A marker in the top cell belongs to the placed cells whose outline (layer 189/4) it touches, named by
master and DEF orientation. Lines go to standard output and FOLDER/summary.txt, the last one the verdict.

Exit 1 when the deck can't run or its report is missing, unreadable or lacks rule M1.b, when its exit status and
report disagree, and with --control on any judged marker. Markers of a run without --control are its result.
"""

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BOUNDARY = (189, 4)
WIRE_MARGIN = 2.0
TOUCH = 0.005
NUMBER_PAIR = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
ORIENTS = {(0, False): "N", (180, True): "FN", (0, True): "FS", (180, False): "S",
           (90, False): "W", (270, False): "E", (90, True): "FW", (270, True): "FE"}


class Failure(Exception):
    pass


def clip(gds, top_name, window, out):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{gds} has no cell {top_name}")
    box = db.DBox(*window).to_itype(layout.dbu)
    clipped = layout.create_cell(f"{top_name}_window")

    # Every cell and via that reaches into the window stays whole, and the wires run on past it, so that no shape
    # inside is cut or loses the pin it lands on.
    wires = db.DBox(*window).enlarged(WIRE_MARGIN, WIRE_MARGIN).to_itype(layout.dbu)
    for instance in top.each_inst():
        if instance.bbox().overlaps(box):
            clipped.insert(instance.cell_inst)
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        clipped.shapes(layer).insert(db.Region(shapes) & db.Region(wires))
        for text in shapes.each(db.Shapes.STexts):
            if wires.contains(text.text_pos):
                clipped.shapes(layer).insert(text)

    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(str(out), options)
    return clipped.name


def outlines(gds, top_name):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{gds} has no cell {top_name}")
    boundary = layout.find_layer(*BOUNDARY)
    placed = []
    to_um = db.CplxTrans(layout.dbu)
    for instance in top.each_inst():
        cell = instance.cell
        box = cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
        if box.empty():
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            key = (int(round(trans.angle)) % 360, trans.is_mirror())
            placed.append(((to_um * trans) * box, re.sub(r"\$\d+$", "", cell.name), ORIENTS.get(key, "?")))
    if not placed:
        raise Failure(f"{top_name} in {gds} holds no placed cell")
    return placed


def run_deck(args, gds, top_name):
    run_dir = args.work / "drc"
    log = args.work / "drc.log"
    # The deck's thread count, which --density_thr sets, otherwise grows to every core in each of the --mp runs.
    command = [sys.executable, str(args.drc), f"--path={gds.resolve()}", f"--topcell={top_name}",
               f"--run_dir={run_dir.resolve()}", f"--mp={args.mp}", "--no_density", "--density_thr=1"]
    if not args.extra:
        command.append("--disable_extra_rules")
    if args.table:
        command.append(f"--table={args.table}")
    (args.work / "command.txt").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    if re.search(r"generated an exception|Traceback|did not generate any result", text):
        raise Failure(f"the deck failed, log {log}")
    passed = "KLayout DRC Check Passed" in text
    failed = "Violations were detected" in text
    if status not in (0, 1) or passed == failed or passed != (status == 0):
        raise Failure(f"the deck exited with {status} without its verdict line, log {log}")
    if args.extra and "DRC run for maximum ruleSet completed" not in text:
        raise Failure(f"the extra rules did not complete, log {log}")
    reports = sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        raise Failure(f"{len(reports)} reports in {run_dir}, one expected")
    return reports[0], status, seconds


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{report} cannot be read: {error}")
    categories = {node.findtext("name").strip("'") for node in root.iter("category") if node.findtext("name")}
    if "M1.b" not in categories:
        raise Failure(f"{report} has no category M1.b ({len(categories)} categories)")
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").split(":")[0]
        points = [(float(x), float(y)) for value in item.iter("value") for x, y in NUMBER_PAIR.findall(value.text or "")]
        if not rule or not cell or not points:
            raise Failure(f"{report}: an item without rule, cell or place")
        xs, ys = zip(*points)
        markers.append((rule, cell, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return categories, markers


def neighbours(marker, placed):
    probe = marker.enlarged(TOUCH, TOUCH)
    touched = sorted(f"{name} {orient}" for box, name, orient in placed if box.touches(probe))
    return " | ".join(touched) or "no placed cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drc", required=True, type=pathlib.Path)
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--window", nargs=4, type=float)
    parser.add_argument("--extra", action="store_true")
    parser.add_argument("--control", action="store_true")
    parser.add_argument("--table")
    parser.add_argument("--mp", type=int, default=4)
    args = parser.parse_args()

    lines = []

    def say(text):
        lines.append(f"decap_drc: {args.label}: {text}")
        print(lines[-1], flush=True)

    status = 0
    try:
        for path in (args.drc, args.gds):
            if not path.is_file():
                raise Failure(f"{path} does not exist")
        args.work.mkdir(parents=True, exist_ok=True)
        for old in (args.work / "drc").glob("*"):
            old.unlink()

        gds, top_name = args.gds, args.top
        if args.window:
            gds = args.work / "window.gds"
            top_name = clip(args.gds, args.top, args.window, gds)
        placed = outlines(gds, top_name)
        report, deck_status, seconds = run_deck(args, gds, top_name)
        categories, markers = read_report(report)
        if (deck_status == 0) != (not markers):
            raise Failure(f"the deck exited with {deck_status} on a report of {len(markers)} markers")

        # Markers by rule and neighbour
        inside = db.DBox(*args.window) if args.window else None
        judged = collections.Counter()
        groups = collections.defaultdict(list)
        outside = collections.Counter()
        for rule, cell, box in markers:
            if cell == top_name and inside is not None and not inside.contains(box.center()):
                outside[rule] += 1
                continue
            judged[rule] += 1
            where = neighbours(box, placed) if cell == top_name else f"inside {re.sub(r'[$].*', '', cell)}"
            groups[(rule, where)].append(box.center())
        for (rule, where), centres in sorted(groups.items()):
            centre = centres[0]
            say(f"{rule} {len(centres)} at {where}, first at ({centre.x:.3f}, {centre.y:.3f})")
        for rule, count in sorted(outside.items()):
            say(f"{rule} {count} outside the window, not judged")

        deck = f"table {args.table}" if args.table else "main and extra rules" if args.extra else "main rules"
        scope = f"{len(placed)} placed cells" + (f" in window {' '.join(f'{v:g}' for v in args.window)}"
                                                 if args.window else "")
        total = sum(judged.values())
        if total:
            by_rule = ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items()))
            verdict = f"{total} markers ({by_rule})"
            if args.control:
                status = 1
                verdict = f"FAIL control with {verdict}"
        else:
            verdict = "clean"
        say(f"{verdict}, {len(categories)} rules of the {deck} on {scope}, {seconds:.0f} s, report {report}")
    except (Failure, RuntimeError, OSError) as error:
        say(f"FAIL {error}")
        status = 1

    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
