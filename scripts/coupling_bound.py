#!/usr/bin/env python3
# ------------------------------------------------------------------
# coupling_bound.py  Setup and hold bounds on coupling, without windows
# ------------------------------------------------------------------
"""Joins the tables of flow/coupling_bound.tcl at coupling factors 0, 1, 2 and split into the coupling bound report.

Usage: coupling_bound.py --tables DIR --spef SPEF --report RPT [--modes MODE ...] [--reference SPEF] [--baseline DIR]
       coupling_bound.py --recount LIST --report RPT [--modes MODE ...]

The tables of each mode lie in DIR/MODE. Beside the report goes the list of failing endpoints with their classes
(RPT with the suffix .endpoints), from which the report's class counts are taken and checked again. --recount
checks a report against such a list alone.

Exit 1 when a mode, table, row or SPEF section is missing or unread, when a class lost a row, when the factor did
not move the timed capacitance, when the class counts disagree with the list, or when a net of SPEF has more
coupling than the same net of the reference.
"""

import argparse
import sys
import textwrap
from collections import Counter
from pathlib import Path

FACTORS = (0, 1, 2)
SESSIONS = FACTORS + ("split",)
MODES = ("func", "shift")
CHECKS = ("setup", "hold")

# Classes of scripts/timing_classes.tcl, and "other" for an endpoint whose worst path lies in none of them
CLASSES = ("tracker_loop", "tracker_update", "sram_read", "correlator_tree", "butterfly", "s_axis_input",
           "trig_output", "m_axis_ports", "sram_input", "scan_data")
OTHER = "other"
LISTED_PATHS = 20
TEXT_WIDTH = 108

# Classes that a mode leaves without a timed path, each with its reason. A class timed there after all fails too.
UNTIMED = {
    ("shift", "sram_input"): "scan_en holds A_MEN at 0 in shift, and the Liberty makes every other SRAM input "
                             "check conditional on A_MEN at 1, while the BIST inputs are tied",
}

# A net is flagged when its coupling grows by more than both margins
GROWTH_SHARE = 0.05
GROWTH_PF = 1e-4

# The bound may lie above the credited figure only by the change of library setup and hold times with clock slew
CREDIT_TOLERANCE = 0.02

# Tables hold 6 decimals, so one path read in two classes agrees to this
SAME_PATH_NS = 2e-6

# Miller factor 2 on the data side against 1 in the nominal figure
EXPECTED_RATIO = (1.5, 2.5)

END_COLUMNS = ["check", "class", "endpoint", "startpoint", "group", "slack_ns", "capture_clock_ns", "launch_clock_ns",
               "arrival_ns"]
LIST_COLUMNS = ["mode", "check", "endpoint", "nominal_ns", "bound_ns", "nominal_classes", "bound_classes"]
COUNT_TITLE = "Failing endpoints by class"
TOTAL_TITLE = "Failing endpoints in all"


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


def read_session(folder, factor, mode=None):
    session = {"ends": {}, "clock": {}}
    wires = Path(folder, f"factor_{factor}.wires")
    try:
        text = wires.read_text()
    except OSError as error:
        raise Failure(f"cannot read {wires}: {error.strerror}")
    for line in text.splitlines():
        key, _, value = line.partition("\t")
        session[key] = value
    if "wires_fF" not in session or session.get("factor") != str(factor):
        raise Failure(f"{wires} lacks the factor or the wire total")
    if mode is not None and session.get("mode") != mode:
        raise Failure(f"{wires} was timed in mode {session.get('mode', 'none')}, not {mode}")
    try:
        session["wires_fF"] = float(session["wires_fF"])
    except ValueError:
        raise Failure(f"{wires}: unread wire total")

    rows = Counter()
    for check, name, endpoint, start, group, slack, capture, launch, arrival in \
            read_table(f"{folder}/factor_{factor}.ends", END_COLUMNS):
        key = (check, name, endpoint, group)
        if key in session["ends"]:
            raise Failure(f"factor {factor}: two rows for {' '.join(key)}")
        session["ends"][key] = {"start": start, "slack": slack, "capture": capture, "launch": launch,
                                "arrival": arrival}
        rows[check, name] += 1

    # Rows against the count of path ends that the session found for each class
    declared = {}
    for check, name, count in read_table(f"{folder}/factor_{factor}.classes", ["check", "class", "path_ends"]):
        try:
            declared[check, name] = int(count)
        except ValueError:
            raise Failure(f"{folder}/factor_{factor}.classes: unread count of {check} {name}")
    for check in CHECKS:
        for name in ("all",) + CLASSES:
            if (check, name) not in declared:
                raise Failure(f"{folder}/factor_{factor}.classes has no count of {check} {name}")
            if mode is None:
                continue
            if declared[check, name] == 0 and (mode, name) not in UNTIMED:
                raise Failure(f"{name} has no timed {check} path in mode {mode}")
            if declared[check, name] > 0 and (mode, name) in UNTIMED:
                raise Failure(f"{name} is timed for {check} in mode {mode}, which is listed as untimed")
    for key in set(declared) | set(rows):
        if declared.get(key, 0) != rows[key]:
            raise Failure(f"factor {factor}: {rows[key]} rows of {' '.join(key)} in {folder}/factor_{factor}.ends, "
                          f"but the session found {declared.get(key, 0)} path ends")

    for corner, pin, early, late in read_table(f"{folder}/factor_{factor}.clock", ["corner", "pin", "early_ns",
                                                                                   "late_ns"]):
        session["clock"].setdefault(corner, []).append((early + late) / 2)
    return session


def read_sessions(folder, mode):
    if not Path(folder).is_dir():
        raise Failure(f"no tables of mode {mode}: {folder} is missing")
    return {factor: read_session(folder, factor, mode) for factor in SESSIONS}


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
    for key, nominal in sessions[1]["ends"].items():
        check, name, endpoint, group = key
        for factor in (0, 2, "split"):
            if key not in sessions[factor]["ends"]:
                raise Failure(f"{check} {name} {endpoint} ({group}) is not timed at factor {factor}")
        low = sessions[0]["ends"][key]
        high = sessions[2]["ends"][key]
        shift = high["capture"] - low["capture"]
        timed = high if check == "setup" else low
        bound = timed["slack"] - shift
        credited = sessions["split"]["ends"][key]["slack"]
        if bound > credited + CREDIT_TOLERANCE:
            raise Failure(f"{check} bound {bound:.4f} ns at {endpoint} ({group}) is over the {credited:.4f} ns "
                          f"with the common clock path credited")

        # Change of slack from nominal to the bound, in the launch clock, the capture clock and the data path. The
        # rest is the library's setup or hold time and the clock reconvergence credit.
        sign = -1 if check == "setup" else 1
        launch = sign * (timed["launch"] - nominal["launch"])
        data = sign * ((timed["arrival"] - timed["launch"]) - (nominal["arrival"] - nominal["launch"]))
        capture = (low if check == "setup" else high)["capture"] - nominal["capture"]
        capture = -capture if check == "hold" else capture
        rest = bound - nominal["slack"] - launch - data - capture
        rows[key] = {"nominal": nominal["slack"], "bound": bound, "credited": credited, "start": nominal["start"],
                     "bound_start": timed["start"], "launch": launch, "capture": capture, "data": data,
                     "rest": rest}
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


def by_endpoint(rows, check, figure):
    """For each class, each endpoint's row of least slack in the figure, over its path groups."""
    ends = {}
    for key, values in rows.items():
        if key[0] != check:
            continue
        table = ends.setdefault(key[1], {})
        held = table.get(key[2])
        if held is None or values[figure] < held[figure]:
            table[key[2]] = dict(values, group=key[3])
    return ends


def class_lists(rows, check, figure):
    """One list of the endpoints that fail in the figure, each with the classes that fail there.

    An endpoint belongs to a class when the class's own worst path to it fails, and to "other" when its worst path
    lies in no class. Every class endpoint must also be in the list of all endpoints, no less slack than there."""
    ends = by_endpoint(rows, check, figure)
    everything = ends.get("all", {})
    for name in CLASSES:
        for endpoint, values in ends.get(name, {}).items():
            if endpoint not in everything:
                raise Failure(f"{check} endpoint {endpoint} of {name} is not in the list of all endpoints")
            if values[figure] < everything[endpoint][figure] - SAME_PATH_NS:
                raise Failure(f"{check} {figure} slack {values[figure]:.6f} ns of {name} at {endpoint} is below "
                              f"the {everything[endpoint][figure]:.6f} ns of all paths there")
    listed = {}
    for endpoint, values in everything.items():
        if values[figure] >= 0:
            continue
        names = [name for name in CLASSES if endpoint in ends.get(name, {}) and ends[name][endpoint][figure] < 0]
        worst_in_class = any(endpoint in ends.get(name, {})
                             and ends[name][endpoint][figure] <= values[figure] + SAME_PATH_NS for name in CLASSES)
        if not worst_in_class:
            names.append(OTHER)
        listed[endpoint] = names
    return listed


def other_worst(rows, check, figure):
    """Least slack of the endpoints whose worst path lies in no class, and the row of that endpoint."""
    ends = by_endpoint(rows, check, figure)
    chosen = None
    for endpoint, values in ends["all"].items():
        if any(endpoint in ends.get(name, {}) and ends[name][endpoint][figure] <= values[figure] + SAME_PATH_NS
               for name in CLASSES):
            continue
        if chosen is None or values[figure] < chosen[1][figure]:
            chosen = (endpoint, values)
    return chosen


# ------------------------------------------------------------------
# Class counts
# ------------------------------------------------------------------

def counts_of(entries):
    """Per class counts, the overlap and the distinct total of a list of (endpoint, classes) entries."""
    counts = Counter()
    for _, names in entries:
        counts.update(names)
    overlap = sum(len(names) - 1 for _, names in entries if names)
    return counts, overlap, len({endpoint for endpoint, _ in entries})


def check_counts(entries, stated, where):
    """The stated counts against a list of entries: an endpoint once, in one class at least, and sums that close."""
    problems = []
    seen = Counter(endpoint for endpoint, _ in entries)
    for endpoint, times in sorted(seen.items()):
        if times > 1:
            problems.append(f"{where}: endpoint {endpoint} counted {times} times")
    for endpoint, names in entries:
        if not names:
            problems.append(f"{where}: endpoint {endpoint} in no class, not even {OTHER}")
        if len(set(names)) != len(names):
            problems.append(f"{where}: endpoint {endpoint} names one class twice")
        for name in names:
            if name not in CLASSES + (OTHER,):
                problems.append(f"{where}: endpoint {endpoint} in the unknown class {name}")
    counts, overlap, distinct = counts_of(entries)
    for name in CLASSES + (OTHER,):
        if stated["classes"].get(name) != counts[name]:
            problems.append(f"{where}: {name} stated as {stated['classes'].get(name)}, the list has {counts[name]}")
    if stated["overlap"] != overlap:
        problems.append(f"{where}: overlap stated as {stated['overlap']}, the list has {overlap}")
    if stated["distinct"] != distinct:
        problems.append(f"{where}: {stated['distinct']} distinct endpoints stated, the list has {distinct}")
    if stated["sum"] - stated["overlap"] != stated["distinct"]:
        problems.append(f"{where}: class counts add up to {stated['sum']}, less the overlap of {stated['overlap']} "
                        f"that is not the {stated['distinct']} distinct endpoints")
    if stated["sum"] != sum(stated["classes"].values()):
        problems.append(f"{where}: the stated sum {stated['sum']} is not that of the class rows")
    return problems


def read_list(path):
    entries = {}
    for mode, check, endpoint, nominal, bound, nominal_names, bound_names in read_table(path, LIST_COLUMNS):
        for figure, names, slack in (("nominal", nominal_names, nominal), ("bound", bound_names, bound)):
            if names == "-":
                if slack < 0:
                    raise Failure(f"{path}: {check} endpoint {endpoint} fails at {figure} with no class")
                continue
            entries.setdefault((mode, check, figure), []).append((endpoint, names.split(",")))
    return entries


def read_stated(path, modes):
    """Class counts and totals of each mode and check, as the report states them."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    stated = {}
    mode = None
    section = None
    for number, line in enumerate(lines):
        underline = lines[number + 1] if number + 1 < len(lines) else ""
        if underline and set(underline) in ({"="}, {"-"}) and len(underline) == len(line):
            if underline[0] == "=":
                mode = line.split()[1] if line.startswith("Mode ") else None
            section = line
            continue
        fields = line.split()
        if mode is None or not fields or fields[0] not in CHECKS:
            continue
        try:
            if section == COUNT_TITLE and len(fields) == 5 and fields[1] in CLASSES + (OTHER,):
                for figure, value in zip(("nominal", "bound"), fields[2:4]):
                    entry = stated.setdefault((mode, fields[0], figure), {"classes": {}})
                    entry["classes"][fields[1]] = int(value)
            elif section == TOTAL_TITLE and len(fields) == 4 and fields[1] in ("sum", "overlap", "distinct"):
                for figure, value in zip(("nominal", "bound"), fields[2:]):
                    stated.setdefault((mode, fields[0], figure), {"classes": {}})[fields[1]] = int(value)
        except ValueError:
            raise Failure(f"{path}:{number + 1}: unread count")
    for mode in modes:
        for check in CHECKS:
            for figure in ("nominal", "bound"):
                entry = stated.get((mode, check, figure))
                if entry is None or any(name not in entry for name in ("sum", "overlap", "distinct")) \
                        or len(entry["classes"]) != len(CLASSES) + 1:
                    raise Failure(f"{path} lacks the {check} {figure} counts of mode {mode}")
    return stated


def recount(list_path, report_path, modes):
    entries = read_list(list_path)
    stated = read_stated(report_path, modes)
    problems = []
    for key in sorted(stated):
        problems += check_counts(entries.get(key, []), stated[key], f"mode {key[0]} {key[1]} {key[2]}")
    for key in sorted(set(entries) - set(stated)):
        problems.append(f"{list_path} lists {key[1]} {key[2]} endpoints of mode {key[0]}, which the report lacks")
    return problems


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


def title(text, rule="-"):
    return ["", text, rule * len(text)]


def coupling_read(all_sessions, coupling, ground):
    lines = title("Coupling read", "=")
    rows = [["nets in the SPEF", f"{len(coupling)}"],
            ["coupling, each pair once", f"{sum(coupling.values()) / 2 * 1000:.1f} fF"],
            ["grounded capacitance", f"{ground * 1000:.1f} fF"]]
    for mode, sessions in all_sessions.items():
        for factor in FACTORS:
            rows.append([f"timed wire capacitance, {mode}, factor {factor}", f"{sessions[factor]['wires_fF']:.1f} fF"])
    return lines + table(["figure", "value"], rows)


def mode_report(mode, sessions, rows, listed):
    lines = title(f"Mode {mode} (constraints/pna_{mode}.sdc)", "=")

    lines += title("Worst slack by class (ns)")
    class_rows = []
    path_rows = []
    untimed = [name for name in CLASSES if (mode, name) in UNTIMED]
    for name in ("all",) + CLASSES:
        if name in untimed:
            class_rows.append([name] + ["untimed"] * 4)
            continue
        figures = []
        for check in CHECKS:
            for figure in ("nominal", "bound"):
                slack, key, values = worst(rows, check, name, figure)
                figures.append(f"{slack:.3f}")
                if figure == "bound":
                    path_rows.append([name, check, f"{slack:.3f}", values["bound_start"], key[2]])
        class_rows.append([name] + figures)
    figures = []
    for check in CHECKS:
        for figure in ("nominal", "bound"):
            chosen = other_worst(rows, check, figure)
            figures.append("none" if chosen is None else f"{chosen[1][figure]:.3f}")
            if figure == "bound" and chosen is not None:
                path_rows.append([OTHER, check, f"{chosen[1][figure]:.3f}", chosen[1]["bound_start"], chosen[0]])
    class_rows.append([OTHER] + figures)
    lines += [f"The row {OTHER} takes the endpoints whose worst path lies in no class."]
    for name in untimed:
        lines += textwrap.wrap(f"No path of {name} is timed in this mode, because {UNTIMED[mode, name]}.", TEXT_WIDTH)
    lines += [""]
    lines += table(["class", "setup_nominal", "setup_bound", "hold_nominal", "hold_bound"], class_rows)
    lines += [""]
    lines += table(["class", "check", "bound", "startpoint", "endpoint"], path_rows, left=2)

    lines += title(COUNT_TITLE)
    lines += ["Each check has one list of failing endpoints, setup at slow and hold at fast. An endpoint is counted",
              "in every class whose own worst path to it fails, and in other when its worst path lies in no class,",
              "so classes overlap: tracker_loop lies within tracker_update, and an endpoint reached by paths of two",
              "classes is counted in both. The column shared counts the endpoints of a class that are also counted",
              "in another.", ""]
    count_rows = []
    total_rows = []
    pair_rows = []
    for check in CHECKS:
        stated = {}
        for figure in ("nominal", "bound"):
            entries = sorted(listed[check, figure].items())
            counts, overlap, distinct = counts_of(entries)
            stated[figure] = (counts, overlap, distinct)
        shared = Counter()
        for _, names in listed[check, "bound"].items():
            if len(names) > 1:
                shared.update(names)
        for name in CLASSES + (OTHER,):
            count_rows.append([check, name, stated["nominal"][0][name], stated["bound"][0][name], shared[name]])
        total_rows.append([check, "sum", sum(stated["nominal"][0].values()), sum(stated["bound"][0].values())])
        total_rows.append([check, "overlap", stated["nominal"][1], stated["bound"][1]])
        total_rows.append([check, "distinct", stated["nominal"][2], stated["bound"][2]])
        pairs = Counter()
        for names in listed[check, "bound"].values():
            for first in range(len(names)):
                for second in range(first + 1, len(names)):
                    pairs[names[first], names[second]] += 1
        for (first, second), count in sorted(pairs.items(), key=lambda item: -item[1]):
            pair_rows.append([check, first, second, count])
    lines += table(["check", "class", "nominal", "bound", "shared"], count_rows, left=2)

    lines += title(TOTAL_TITLE)
    lines += ["The sum of the class counts, less the overlap (each endpoint's classes after its first), is the",
              "count of distinct failing endpoints.", ""]
    lines += table(["check", "figure", "nominal", "bound"], total_rows, left=2)
    lines += ["", "Class pairs that share failing endpoints under the bound:", ""]
    lines += table(["check", "class", "class", "endpoints"], pair_rows, left=3) if pair_rows else ["None."]

    lines += ["", "Failing endpoints under the bound by unit, the top's own cells and its ports apart:", ""]
    unit_rows = []
    for check in CHECKS:
        units = Counter()
        others = Counter()
        for endpoint, names in listed[check, "bound"].items():
            units[unit_of(endpoint)] += 1
            if OTHER in names:
                others[unit_of(endpoint)] += 1
        for unit, count in sorted(units.items(), key=lambda item: (-item[1], item[0])):
            unit_rows.append([check, unit, count, others[unit]])
    lines += table(["check", "unit", "failing", OTHER], unit_rows, left=2) if unit_rows else ["None."]

    lines += title("Clock and data terms under the bound by class (ns)")
    lines += ["The change from nominal slack to the bound, at the endpoint of the class's worst bound, splits into",
              "the clock term (the launch clock's arrival at its register and the capture clock's network delay)",
              "and the data term (the data path from the launch register's clock pin on). The rest is the change",
              "of the library's setup or hold time with slew and of the clock reconvergence credit. A term below",
              "zero takes slack away. Where the worst path differs between the factors, the data term holds the",
              "change of path too. The means are taken over the class's endpoints that fail under the bound.", ""]
    term_rows = []
    mean_rows = []
    for check in CHECKS:
        ends = by_endpoint(rows, check, "bound")
        for name in ("all",) + CLASSES:
            if name in untimed:
                term_rows.append([check, name] + ["untimed"] * 7 + ["-"])
                mean_rows.append([check, name, 0, "-", "-", "-"])
                continue
            endpoint, values = min(ends[name].items(), key=lambda item: item[1]["bound"])
            clock = values["launch"] + values["capture"]
            term_rows.append([check, name, f"{values['nominal']:.3f}", f"{values['bound']:.3f}", f"{clock:+.3f}",
                              f"{values['launch']:+.3f}", f"{values['capture']:+.3f}", f"{values['data']:+.3f}",
                              f"{values['rest']:+.3f}", endpoint])
            chosen = [ends[name][point] for point, names in listed[check, "bound"].items()
                      if name == "all" or name in names]
            if chosen:
                mean = {term: sum(values[term] for values in chosen) / len(chosen)
                        for term in ("launch", "capture", "data", "rest")}
                mean_rows.append([check, name, len(chosen), f"{mean['launch'] + mean['capture']:+.3f}",
                                  f"{mean['data']:+.3f}", f"{mean['rest']:+.3f}"])
            else:
                mean_rows.append([check, name, 0, "-", "-", "-"])
    lines += table(["check", "class", "nominal", "bound", "clock", "launch", "capture", "data", "rest", "endpoint"],
                   term_rows, left=2)
    lines += [""]
    lines += table(["check", "class", "failing", "mean_clock", "mean_data", "mean_rest"], mean_rows, left=2)

    lines += title("Common clock path credited")
    lines += ["With late paths at 2 and early ones at 0 in one session, the clock reconvergence credit also takes",
              "the coupling of the common clock path out. Hold launches and captures on the same edge, so the credit",
              "is sound for hold. Setup captures one cycle later, when the aggressors may switch otherwise.", ""]
    credited = []
    for check in CHECKS:
        slack, key, _ = worst(rows, check, "all", "credited")
        credited.append([check, f"{worst(rows, check, 'all', 'bound')[0]:.3f}", f"{slack:.3f}",
                         len(failing(rows, check, "bound")), len(failing(rows, check, "credited")), key[2]])
    lines += table(["check", "bound", "credited", "failing_bound", "failing_credited", "credited_worst_endpoint"],
                   credited, left=1)

    lines += title("Clock insertion delay of clk at its rising-edge registers and SRAMs (ns)")
    lines += ["Each sink's arrival is taken midway between early and late, which takes the derates out.", ""]
    clock_rows = []
    for corner in ("slow", "fast"):
        nominal = sessions[1]["clock"].get(corner)
        if not nominal:
            raise Failure(f"mode {mode} has no clk sink at {corner}")
        nominal_mean = sum(nominal) / len(nominal)
        for factor in FACTORS:
            values = sessions[factor]["clock"].get(corner)
            if not values or len(values) != len(nominal):
                raise Failure(f"mode {mode}, factor {factor} has {len(values or [])} clk sinks at {corner}, "
                              f"not {len(nominal)}")
            mean = sum(values) / len(values)
            clock_rows.append([corner, f"{factor}", f"{len(values)}", f"{min(values):.3f}", f"{mean:.3f}",
                               f"{max(values):.3f}", f"{mean - nominal_mean:+.3f}"])
    lines += table(["corner", "coupling", "sinks", "min", "mean", "max", "mean_change"], clock_rows, left=2)

    for check in CHECKS:
        ends = by_endpoint(rows, check, "bound")["all"]
        chosen = sorted(((values["bound"], endpoint, values) for endpoint, values in ends.items()
                         if values["bound"] < 0), key=lambda item: item[0])
        lines += title(f"Failing {check} paths under the bound ({min(len(chosen), LISTED_PATHS)} of {len(chosen)})")
        if not chosen:
            lines.append("None.")
            continue
        listed_rows = [[f"{values['nominal']:.3f}", f"{bound:.3f}", values["group"],
                        ",".join(listed[check, "bound"][endpoint]), values["bound_start"], endpoint]
                       for bound, endpoint, values in chosen[:LISTED_PATHS]]
        lines += table(["nominal", "bound", "group", "classes", "startpoint", "endpoint"], listed_rows, left=0)
    return lines


def unit_of(endpoint):
    """Instance of the top that holds an endpoint, "top" for the top's own cells and "ports" for its ports."""
    if "/" not in endpoint:
        return "ports"
    instance = endpoint.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


def endpoint_list(mode, rows, listed):
    """Rows of the list of failing endpoints of one mode."""
    lines = []
    for check in CHECKS:
        ends = by_endpoint(rows, check, "bound")["all"]
        nominal = by_endpoint(rows, check, "nominal")["all"]
        for endpoint in sorted(set(listed[check, "bound"]) | set(listed[check, "nominal"])):
            names = [",".join(listed[check, figure][endpoint]) if endpoint in listed[check, figure] else "-"
                     for figure in ("nominal", "bound")]
            lines.append("\t".join([mode, check, endpoint, f"{nominal[endpoint]['nominal']:.6f}",
                                    f"{ends[endpoint]['bound']:.6f}"] + names))
    return lines


def compare_reference(args, coupling):
    lines = title(f"Coupling against {args.reference}", "=")
    reference, _ = spef_coupling(args.reference)
    grown = grown_nets(coupling, reference)
    lines.append(f"{len(coupling)} nets compared, {len(grown)} with more coupling than the reference.")
    if grown:
        lines.append("")
        lines += table(["net", "reference_fF", "coupling_fF"],
                       [[net, "-" if before is None else f"{before * 1000:.3f}", f"{value * 1000:.3f}"]
                        for net, value, before in grown[:LISTED_PATHS]])
    if args.baseline:
        lines += compare_baseline(args)
    return lines, grown


def through_path(folder, mode):
    """Nominal and bound slack of the worst setup path through the pin that the sessions were given."""
    sessions = {factor: read_session(folder, factor, mode) for factor in FACTORS}
    figures = {}
    for factor in FACTORS:
        rows = read_table(f"{folder}/factor_{factor}.through", ["endpoint", "group", "slack_ns", "capture_clock_ns"])
        figures[factor] = rows[0]
    endpoint, group, slack, capture = figures[2]
    key = ("setup", "all", endpoint, group)
    if key not in sessions[0]["ends"]:
        raise Failure(f"{endpoint} ({group}) is not timed at factor 0 in {folder}")
    return {"endpoint": endpoint, "nominal": figures[1][2], "bound": slack - (capture - sessions[0]["ends"][key]["capture"])}


def compare_baseline(args):
    mode = args.modes[0]
    base = through_path(f"{args.baseline}/{mode}", mode)
    current = through_path(f"{args.tables}/{mode}", mode)
    bound_change = current["bound"] - base["bound"]
    nominal_change = current["nominal"] - base["nominal"]
    lines = ["", f"Worst setup path of mode {mode} through the changed net, against the tables of {args.baseline}:", ""]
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


def list_path(report):
    return Path(report).with_suffix(".endpoints")


def run(args):
    coupling, ground = spef_coupling(args.spef)
    entries = sum(coupling.values()) * 1000
    if entries <= 0:
        raise Failure(f"{args.spef} holds no coupling capacitance")

    all_sessions = {}
    all_rows = {}
    all_listed = {}
    for mode in args.modes:
        sessions = read_sessions(f"{args.tables}/{mode}", mode)
        for factor in FACTORS:
            if Path(sessions[factor]["spef"]).resolve() != Path(args.spef).resolve():
                raise Failure(f"mode {mode}, factor {factor} timed {sessions[factor]['spef']}, not {args.spef}")

        # Factor read as intended
        wires = [sessions[factor]["wires_fF"] for factor in FACTORS]
        for low, high in ((0, 1), (1, 2)):
            step = wires[high] - wires[low]
            if abs(step - entries) > 0.01 * entries:
                raise Failure(f"mode {mode}: timed wire capacitance moved {step:.1f} fF from factor {low} to {high}, "
                              f"not the {entries:.1f} fF of coupling in {args.spef}")

        rows = bounds(sessions)
        all_sessions[mode] = sessions
        all_rows[mode] = rows
        all_listed[mode] = {(check, figure): class_lists(rows, check, figure)
                            for check in CHECKS for figure in ("nominal", "bound")}

    lines = [f"Coupling bound of {args.spef}, from the tables in {args.tables}, modes {', '.join(args.modes)}", "",
             "Setup at the slow corner counts every coupling capacitance twice on the launch clock and data paths and",
             "not at all on the capture clock path. Hold at the fast corner takes the reverse. Factors 2 and 0 are the",
             "limits of crosstalk delay for aggressors that switch no faster than their victims. The bound takes no",
             "timing windows into account, so every aggressor is taken to switch against every victim, and it is",
             "no sign-off figure. Setup includes recovery checks and output delays, and hold includes removal checks.",
             "Each mode is timed with its own SDC and case analysis, in sessions of its own. The scan flops'",
             "setup and hold checks of D and SCD carry no condition on SCE, so both modes time both data pins, the",
             "one that scan_en does not select included."]
    lines += coupling_read(all_sessions, coupling, ground)
    listing = ["\t".join(LIST_COLUMNS)]
    for mode in args.modes:
        lines += mode_report(mode, all_sessions[mode], all_rows[mode], all_listed[mode])
        listing += endpoint_list(mode, all_rows[mode], all_listed[mode])
    grown = []
    if args.reference:
        extra, grown = compare_reference(args, coupling)
        lines += extra

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    list_path(args.report).write_text("\n".join(listing) + "\n")
    problems = recount(list_path(args.report), args.report, args.modes)
    if problems:
        raise Failure("; ".join(problems))

    print(f"coupling_bound: {sum(coupling.values()) * 500:.1f} fF of coupling between nets read from {args.spef}")
    for mode in args.modes:
        rows = all_rows[mode]
        for check in CHECKS:
            slack, key, _ = worst(rows, check, "all", "bound")
            print(f"coupling_bound: mode {mode}, {check} bound {slack:.3f} ns at {key[2]}, "
                  f"{len(all_listed[mode][check, 'bound'])} failing endpoints, "
                  f"nominal {worst(rows, check, 'all', 'nominal')[0]:.3f} ns")
    print(f"coupling_bound: class counts agree with {list_path(args.report)}")
    print(f"coupling_bound: {args.report}")
    return grown, coupling


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", help="folder of the tables of each mode, one folder a mode")
    parser.add_argument("--spef", help="the extraction that the sessions read")
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--reference", help="an extraction whose coupling no net may exceed")
    parser.add_argument("--baseline", help="tables of the reference extraction with the same path through a pin")
    parser.add_argument("--recount", help="a list of failing endpoints to check the report's class counts against")
    args = parser.parse_args()
    if args.baseline and not args.reference:
        parser.error("--baseline needs --reference")
    if not args.recount and not (args.tables and args.spef):
        parser.error("--tables and --spef are needed unless --recount is given")

    if args.recount:
        try:
            problems = recount(args.recount, args.report, args.modes)
        except Failure as failure:
            sys.exit(f"coupling_bound: {failure}")
        for problem in problems:
            print(f"coupling_bound: {problem}")
        if problems:
            sys.exit(f"coupling_bound: {len(problems)} class counts of {args.report} disagree with {args.recount}")
        print(f"coupling_bound: class counts of {args.report} agree with {args.recount}")
        return

    try:
        grown, coupling = run(args)
    except Failure as failure:
        sys.exit(f"coupling_bound: {failure}")
    if grown:
        for net, value, before in grown:
            was = "none in the reference" if before is None else f"{before * 1000:.3f} fF in the reference"
            print(f"coupling_bound: net {net} couples {value * 1000:.3f} fF, {was}")
        sys.exit(f"coupling_bound: {len(grown)} of {len(coupling)} nets couple more than in {args.reference}")


if __name__ == "__main__":
    main()
