#!/usr/bin/env python3
# ------------------------------------------------------------------
# coupling_bound.py  Setup and hold bounds on coupling, without windows
# ------------------------------------------------------------------
"""Joins the tables of flow/coupling_bound.tcl at coupling factors 0, 1, 2 and split into the coupling bound report.

Usage: coupling_bound.py --tables DIR --spef SPEF --report RPT [--reference SPEF] [--baseline DIR]

Exit 1 when a table, row or SPEF section is missing or unread, when the factor did not move the timed capacitance,
or when a net of SPEF has more coupling than the same net of the reference.
"""

import argparse
import sys
from pathlib import Path

FACTORS = (0, 1, 2)
CLASSES = ("all", "tracker_loop", "tracker_update", "sram_read", "correlator_tree", "butterfly", "s_axis_input",
           "trig_output", "m_axis_ports")
LISTED_PATHS = 20

# A net is flagged when its coupling grows by more than both margins
GROWTH_SHARE = 0.05
GROWTH_PF = 1e-4

# The bound may lie above the credited figure only by the change of library setup and hold times with clock slew
CREDIT_TOLERANCE = 0.02

# Miller factor 2 on the data side against 1 in the nominal figure
EXPECTED_RATIO = (1.5, 2.5)


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

def spef_coupling(path):
    """Coupling of each net in its own *D_NET section, in pF, and the grounded total."""
    names = {}
    coupling = {}
    ground = 0.0
    net = None
    in_caps = False
    in_map = False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*PORTS") and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"{path}:{number}: unread *D_NET line")
                net = names.get(fields[1], fields[1].replace("\\", ""))
                coupling[net] = 0.0
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith(("*RES", "*END")):
                in_caps = False
            elif in_caps:
                fields = line.split()
                try:
                    if len(fields) == 4:
                        coupling[net] += float(fields[3])
                    elif len(fields) == 3:
                        ground += float(fields[2])
                    elif fields:
                        raise ValueError
                except ValueError:
                    raise Failure(f"{path}:{number}: unread capacitance line")
    if not coupling:
        raise Failure(f"{path} has no *D_NET section")
    return coupling, ground


def grown_nets(coupling, reference):
    grown = []
    for net, value in coupling.items():
        before = reference.get(net)
        if before is None:
            grown.append((net, value, None))
        elif value > before * (1 + GROWTH_SHARE) and value > before + GROWTH_PF:
            grown.append((net, value, before))
    return sorted(grown, key=lambda item: item[1] - (item[2] or 0.0), reverse=True)


# ------------------------------------------------------------------
# Session tables
# ------------------------------------------------------------------

def read_table(path, columns):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        raise Failure(f"{path} lacks the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        try:
            fields = [float(field) if column.endswith("_ns") else field for field, column in zip(fields, columns)]
        except ValueError:
            raise Failure(f"{path}:{number}: unread time")
        rows.append(fields)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_session(folder, factor):
    session = {"ends": {}, "clock": {}}
    for line in Path(folder, f"factor_{factor}.wires").read_text().splitlines():
        key, _, value = line.partition("\t")
        session[key] = value
    if "wires_fF" not in session or session.get("factor") != str(factor):
        raise Failure(f"{folder}/factor_{factor}.wires lacks the factor or the wire total")
    try:
        session["wires_fF"] = float(session["wires_fF"])
    except ValueError:
        raise Failure(f"{folder}/factor_{factor}.wires: unread wire total")

    columns = ["check", "class", "endpoint", "startpoint", "group", "slack_ns", "capture_clock_ns"]
    for check, name, endpoint, start, group, slack, capture in read_table(f"{folder}/factor_{factor}.ends", columns):
        key = (check, name, endpoint, group)
        if key in session["ends"]:
            raise Failure(f"factor {factor}: two rows for {' '.join(key)}")
        session["ends"][key] = (start, slack, capture)

    columns = ["corner", "pin", "early_ns", "late_ns"]
    for corner, pin, early, late in read_table(f"{folder}/factor_{factor}.clock", columns):
        session["clock"].setdefault(corner, []).append((early + late) / 2)
    return session


def read_sessions(folder):
    try:
        return {factor: read_session(folder, factor) for factor in FACTORS + ("split",)}
    except OSError as error:
        raise Failure(f"cannot read {error.filename}: {error.strerror}")


# ------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------

# Setup takes launch and data from the session at 2 and moves the capture clock back to its arrival at 0. Hold
# takes launch and data from the session at 0 and moves the capture clock to its arrival at 2. The clock
# reconvergence credit stays that of the slack's own session, so the common part of the two clock paths is counted
# at both factors at once, which can only make the bound more pessimistic. The split session, late at 2 and early
# at 0, credits that common part and so checks the bound from above.
def bounds(sessions):
    rows = {}
    for key, (start, nominal, _) in sessions[1]["ends"].items():
        check, name, endpoint, group = key
        for factor in (0, 2, "split"):
            if key not in sessions[factor]["ends"]:
                raise Failure(f"{check} {name} {endpoint} ({group}) is not timed at factor {factor}")
        shift = sessions[2]["ends"][key][2] - sessions[0]["ends"][key][2]
        bound_start, slack, _ = sessions[2 if check == "setup" else 0]["ends"][key]
        credited = sessions["split"]["ends"][key][1]
        if slack - shift > credited + CREDIT_TOLERANCE:
            raise Failure(f"{check} bound {slack - shift:.4f} ns at {endpoint} ({group}) is over the {credited:.4f} ns "
                          f"with the common clock path credited")
        rows[key] = {"nominal": nominal, "bound": slack - shift, "credited": credited, "start": start,
                     "bound_start": bound_start}
    for factor in (0, 2, "split"):
        extra = set(sessions[factor]["ends"]) - set(sessions[1]["ends"])
        if extra:
            check, name, endpoint, group = sorted(extra)[0]
            raise Failure(f"{check} {name} {endpoint} ({group}) is timed at factor {factor} only")
    return rows


def worst(rows, check, name, figure):
    chosen = [(values[figure], key, values) for key, values in rows.items() if key[0] == check and key[1] == name]
    if not chosen:
        raise Failure(f"no {check} row of {name}")
    return min(chosen, key=lambda item: item[0])


def failing(rows, check, figure):
    return {key[2] for key, values in rows.items() if key[0] == check and key[1] == "all" and values[figure] < 0}


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def table(header, rows, left=1):
    """Columns aligned, the first `left` to the left and the rest to the right."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    lines = []
    for row in cells:
        parts = [cell.ljust(width) if index < left else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(parts).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def title(text):
    return ["", text, "=" * len(text)]


def report(args, sessions, rows, coupling, ground):
    lines = [f"Coupling bound of {args.spef}, from the tables in {args.tables}", "",
             "Setup at the slow corner counts every coupling capacitance twice on the launch clock and data paths and",
             "not at all on the capture clock path. Hold at the fast corner takes the reverse. Factors 2 and 0 are the",
             "limits of crosstalk delay for aggressors that switch no faster than their victims. The bound takes no",
             "timing windows into account, so every aggressor is taken to switch against every victim, and it is",
             "no sign-off figure. Setup includes recovery checks and output delays, and hold includes removal checks."]

    lines += title("Coupling read")
    pairs = sum(coupling.values()) / 2
    wires = [sessions[factor]["wires_fF"] for factor in FACTORS]
    lines += table(["figure", "value"], [
        ["nets in the SPEF", f"{len(coupling)}"],
        ["coupling, each pair once", f"{pairs * 1000:.1f} fF"],
        ["grounded capacitance", f"{ground * 1000:.1f} fF"],
        ["timed wire capacitance, factor 0", f"{wires[0]:.1f} fF"],
        ["timed wire capacitance, factor 1", f"{wires[1]:.1f} fF"],
        ["timed wire capacitance, factor 2", f"{wires[2]:.1f} fF"],
    ])

    lines += title("Worst path by class (slack in ns)")
    class_rows = []
    path_rows = []
    for name in CLASSES:
        figures = []
        for check in ("setup", "hold"):
            for figure in ("nominal", "bound"):
                slack, key, values = worst(rows, check, name, figure)
                figures.append(f"{slack:.3f}")
                if figure == "bound":
                    path_rows.append([name, check, f"{slack:.3f}", values["bound_start"], key[2]])
        class_rows.append([name] + figures)
    lines += table(["class", "setup_nominal", "setup_bound", "hold_nominal", "hold_bound"], class_rows)
    lines += [""]
    lines += table(["class", "check", "bound", "startpoint", "endpoint"], path_rows, left=2)

    lines += title("Failing endpoints")
    counts = []
    for check in ("setup", "hold"):
        total = len({key[2] for key in rows if key[0] == check and key[1] == "all"})
        counts.append([check, len(failing(rows, check, "nominal")), len(failing(rows, check, "bound")), total])
    lines += table(["check", "nominal", "bound", "endpoints"], counts)

    lines += title("Common clock path credited")
    lines += ["With late paths at 2 and early ones at 0 in one session, the clock reconvergence credit also takes",
              "the coupling of the common clock path out. Hold launches and captures on the same edge, so the credit",
              "is sound for hold. Setup captures one cycle later, when the aggressors may switch otherwise.", ""]
    credited = []
    for check in ("setup", "hold"):
        slack, key, _ = worst(rows, check, "all", "credited")
        credited.append([check, f"{worst(rows, check, 'all', 'bound')[0]:.3f}", f"{slack:.3f}",
                         len(failing(rows, check, "bound")), len(failing(rows, check, "credited")), key[2]])
    lines += table(["check", "bound", "credited", "failing_bound", "failing_credited", "credited_worst_endpoint"],
                   credited, left=1)

    lines += title("Clock insertion delay of clk at its rising-edge registers and SRAMs (ns)")
    lines += ["Each sink's arrival is taken midway between early and late, which takes the derates out.", ""]
    clock_rows = []
    for corner in ("slow", "fast"):
        nominal = sessions[1]["clock"][corner]
        nominal_mean = sum(nominal) / len(nominal)
        for factor in FACTORS:
            values = sessions[factor]["clock"].get(corner)
            if not values or len(values) != len(nominal):
                raise Failure(f"factor {factor} has {len(values or [])} clk sinks at {corner}, not {len(nominal)}")
            mean = sum(values) / len(values)
            clock_rows.append([corner, f"{factor}", f"{len(values)}", f"{min(values):.3f}", f"{mean:.3f}",
                               f"{max(values):.3f}", f"{mean - nominal_mean:+.3f}"])
    lines += table(["corner", "coupling", "sinks", "min", "mean", "max", "mean_change"], clock_rows, left=2)

    for check in ("setup", "hold"):
        chosen = sorted(((values["bound"], key, values) for key, values in rows.items()
                         if key[0] == check and key[1] == "all" and values["bound"] < 0), key=lambda item: item[0])
        lines += title(f"Failing {check} paths under the bound ({min(len(chosen), LISTED_PATHS)} of {len(chosen)})")
        if not chosen:
            lines.append("None.")
            continue
        listed = [[f"{values['nominal']:.3f}", f"{bound:.3f}", key[3], values["bound_start"], key[2]]
                  for bound, key, values in chosen[:LISTED_PATHS]]
        lines += table(["nominal", "bound", "group", "startpoint", "endpoint"], listed, left=0)
    return lines


def compare_reference(args, coupling, sessions):
    lines = title(f"Coupling against {args.reference}")
    reference, _ = spef_coupling(args.reference)
    grown = grown_nets(coupling, reference)
    lines.append(f"{len(coupling)} nets compared, {len(grown)} with more coupling than the reference.")
    if grown:
        lines.append("")
        lines += table(["net", "reference_fF", "coupling_fF"],
                       [[net, "-" if before is None else f"{before * 1000:.3f}", f"{value * 1000:.3f}"]
                        for net, value, before in grown[:LISTED_PATHS]])
    if args.baseline:
        lines += compare_baseline(args, sessions)
    return lines, grown


def through_path(folder, sessions):
    """Nominal and bound slack of the worst setup path through the pin that the sessions were given."""
    figures = {}
    for factor in FACTORS:
        rows = read_table(f"{folder}/factor_{factor}.through", ["endpoint", "group", "slack_ns", "capture_clock_ns"])
        endpoint, group, slack, capture = rows[0]
        figures[factor] = (endpoint, group, slack, capture)
    endpoint, group, slack, capture = figures[2]
    key = ("setup", "all", endpoint, group)
    if key not in sessions[0]["ends"]:
        raise Failure(f"{endpoint} ({group}) is not timed at factor 0 in {folder}")
    return {"endpoint": endpoint, "nominal": figures[1][2], "bound": slack - (capture - sessions[0]["ends"][key][2])}


def compare_baseline(args, sessions):
    try:
        base_sessions = {factor: read_session(args.baseline, factor) for factor in FACTORS}
    except OSError as error:
        raise Failure(f"cannot read {error.filename}: {error.strerror}")
    base = through_path(args.baseline, base_sessions)
    current = through_path(args.tables, sessions)
    bound_change = current["bound"] - base["bound"]
    nominal_change = current["nominal"] - base["nominal"]
    lines = ["", f"Worst setup path through the changed net, against the tables of {args.baseline}:", ""]
    lines += table(["tables", "endpoint", "nominal", "bound"],
                   [["baseline", base["endpoint"], f"{base['nominal']:.4f}", f"{base['bound']:.4f}"],
                    ["this", current["endpoint"], f"{current['nominal']:.4f}", f"{current['bound']:.4f}"]], left=2)
    low, high = EXPECTED_RATIO
    if bound_change < 0 and nominal_change < 0 and low <= bound_change / nominal_change <= high:
        verdict = "as expected"
    else:
        verdict = "NOT as expected"
    ratio = bound_change / nominal_change if nominal_change else float("inf")
    lines += ["", f"The bound lost {-bound_change:.4f} ns and the nominal slack {-nominal_change:.4f} ns, "
              f"{ratio:.2f} times as much, {verdict} for coupling counted twice."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", required=True, help="folder of the tables of factors 0, 1, 2 and split")
    parser.add_argument("--spef", required=True, help="the extraction that the sessions read")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reference", help="an extraction whose coupling no net may exceed")
    parser.add_argument("--baseline", help="tables of the reference extraction with the same path through a pin")
    args = parser.parse_args()
    if args.baseline and not args.reference:
        parser.error("--baseline needs --reference")

    try:
        sessions = read_sessions(args.tables)
        for factor in FACTORS:
            if Path(sessions[factor]["spef"]).resolve() != Path(args.spef).resolve():
                raise Failure(f"factor {factor} timed {sessions[factor]['spef']}, not {args.spef}")
        coupling, ground = spef_coupling(args.spef)

        # Factor read as intended
        wires = [sessions[factor]["wires_fF"] for factor in FACTORS]
        entries = sum(coupling.values()) * 1000
        if entries <= 0:
            raise Failure(f"{args.spef} holds no coupling capacitance")
        for low, high in ((0, 1), (1, 2)):
            step = wires[high] - wires[low]
            if abs(step - entries) > 0.01 * entries:
                raise Failure(f"timed wire capacitance moved {step:.1f} fF from factor {low} to {high}, "
                              f"not the {entries:.1f} fF of coupling in {args.spef}")

        rows = bounds(sessions)
        lines = report(args, sessions, rows, coupling, ground)
        grown = []
        if args.reference:
            extra, grown = compare_reference(args, coupling, sessions)
            lines += extra
    except Failure as failure:
        sys.exit(f"coupling_bound: {failure}")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"coupling_bound: {sum(coupling.values()) * 500:.1f} fF of coupling between nets read from {args.spef}")
    for check in ("setup", "hold"):
        slack, key, _ = worst(rows, check, "all", "bound")
        print(f"coupling_bound: {check} bound {slack:.3f} ns at {key[2]}, {len(failing(rows, check, 'bound'))} "
              f"failing endpoints, nominal {worst(rows, check, 'all', 'nominal')[0]:.3f} ns")
    print(f"coupling_bound: {args.report}")
    if grown:
        for net, value, before in grown:
            was = "none in the reference" if before is None else f"{before * 1000:.3f} fF in the reference"
            print(f"coupling_bound: net {net} couples {value * 1000:.3f} fF, {was}")
        sys.exit(f"coupling_bound: {len(grown)} of {len(coupling)} nets couple more than in {args.reference}")


if __name__ == "__main__":
    main()
