#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_arcs.py  Reset pins of a timing view without tree credit
# ------------------------------------------------------------------
"""Replaces the reset pins of a Liberty view by those of the same view written with ideal clocks.

Usage: reset_arcs.py VIEW IDEAL_VIEW PIN...

The constraint tables that each moved pin uses are copied as new templates. A moved arc must be at least as large as
the one it replaces everywhere, since the ideal clock takes away the insertion delay and nothing else. The view is
rewritten only when every pin passes. Exit 0 when it is rewritten, 1 otherwise.
"""

import re
import sys

SLACK = 0.001


def block_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise ValueError(f"unbalanced group from offset {start}")


def group(text, head):
    start = text.find(head)
    if start < 0 or text.find(head, start + 1) >= 0:
        return None
    line_start = text.rfind("\n", 0, start) + 1
    return line_start, block_end(text, start)


def arcs(pin_text):
    found = {}
    for match in re.finditer(r"timing\(\) \{", pin_text):
        body = pin_text[match.start():block_end(pin_text, match.start())]
        related = re.search(r'related_pin : "([^"]+)";', body)
        kind = re.search(r"timing_type : (\w+);", body)
        if not related or not kind:
            raise ValueError("timing group without related_pin or timing_type")
        tables = {}
        for table in re.finditer(r"(\w+_constraint)\((\w+)\) \{\s*values\(([^;]*)\);", body):
            numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table.group(3))]
            tables[table.group(1)] = numbers
        found[(related.group(1), kind.group(1))] = tables
    return found


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 1
    view_path, ideal_path, pins = argv[1], argv[2], argv[3:]
    view = open(view_path).read()
    ideal = open(ideal_path).read()
    faults = []
    moved = {}
    templates = {}
    for pin in pins:
        head = f'pin("{pin}") {{'
        old_span, new_span = group(view, head), group(ideal, head)
        if old_span is None or new_span is None:
            faults.append(f"{pin} is not found exactly once in both views")
            continue
        old_text = view[old_span[0]:old_span[1]]
        new_text = ideal[new_span[0]:new_span[1]]
        old_arcs, new_arcs = arcs(old_text), arcs(new_text)
        if not old_arcs or set(old_arcs) != set(new_arcs):
            faults.append(f"{pin} has arcs {sorted(old_arcs)} in the view and {sorted(new_arcs)} with ideal clocks")
            continue
        for key, tables in sorted(old_arcs.items()):
            for name, old_values in tables.items():
                new_values = new_arcs[key].get(name)
                if new_values is None or len(new_values) != len(old_values):
                    faults.append(f"{pin} {key[0]} {key[1]} {name}: tables differ in shape")
                    continue
                shifts = [new - old for new, old in zip(new_values, old_values)]
                print(f"reset_arcs: {pin:<10} {key[0]:<8} {key[1]:<14} {name:<16} "
                      f"credit removed {min(shifts):.4f} to {max(shifts):.4f} ns")
                if min(shifts) < -SLACK:
                    faults.append(f"{pin} {key[0]} {key[1]} {name}: the ideal arc is {-min(shifts):.4f} ns smaller")
        for used in set(re.findall(r"_constraint\((\w+)\)", new_text)):
            templates[used] = f"{used}_ideal"
        moved[pin] = (old_span, new_text)
    if faults:
        for fault in faults:
            print(f"reset_arcs: FAIL {view_path}: {fault}")
        return 1
    definitions = []
    for used, renamed in sorted(templates.items()):
        span = group(ideal, f"lu_table_template({used}) {{")
        if span is None:
            print(f"reset_arcs: FAIL {ideal_path}: template {used} is not defined exactly once")
            return 1
        definitions.append(ideal[span[0]:span[1]].replace(f"({used})", f"({renamed})", 1))
    for pin, (old_span, new_text) in sorted(moved.items(), key=lambda item: -item[1][0][0]):
        for used, renamed in templates.items():
            new_text = new_text.replace(f"_constraint({used})", f"_constraint({renamed})")
        view = view[:old_span[0]] + new_text + view[old_span[1]:]
    last = [match.start() for match in re.finditer(r"  lu_table_template\(", view)]
    if not last:
        print(f"reset_arcs: FAIL {view_path}: no lu_table_template")
        return 1
    insert_at = block_end(view, last[-1]) + 1
    view = view[:insert_at] + "\n".join(definitions) + "\n" + view[insert_at:]
    with open(view_path, "w") as handle:
        handle.write(view)
    print(f"reset_arcs: PASS {view_path}: {', '.join(pins)} moved from the ideal-clock view")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
