# ------------------------------------------------------------------
# coupling_class_count.py  Bad inputs of the coupling bound's class counts
# ------------------------------------------------------------------
"""Writes copies of the coupling bound's inputs in which the count of failing endpoints by class goes wrong.

Usage: coupling_class_count.py list LIST OUT_DIR
       coupling_class_count.py tables MODE_DIR OUT_DIR

list: from the list of failing endpoints beside the report, OUT_DIR/dropped.endpoints loses one class entry of
the first setup endpoint counted in two classes under the bound, and OUT_DIR/doubled.endpoints holds that
endpoint's row twice. The report's counts no longer agree with either.

tables: OUT_DIR/MODE gets a copy of the tables of one mode in which the first setup row of tracker_loop is taken
out of every factor's table alike, so that only the sessions' own count of path ends can show the loss.
"""

import shutil
import sys
from pathlib import Path


def bad_lists(source, out):
    lines = Path(source).read_text().splitlines()
    header = lines[0].split("\t")
    mode, check, endpoint, names = (header.index(column) for column in ("mode", "check", "endpoint", "bound_classes"))
    for index, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        classes = fields[names].split(",")
        if fields[check] == "setup" and len(classes) > 1:
            break
    else:
        sys.exit(f"coupling_class_count: no setup endpoint of {source} is counted in two classes")

    dropped = list(lines)
    fields[names] = ",".join(classes[1:])
    dropped[index] = "\t".join(fields)
    Path(out, "dropped.endpoints").write_text("\n".join(dropped) + "\n")
    doubled = lines[:index + 1] + [lines[index]] + lines[index + 1:]
    Path(out, "doubled.endpoints").write_text("\n".join(doubled) + "\n")
    print(f"coupling_class_count: dropped {classes[0]} of {fields[endpoint]} in mode {fields[mode]}, "
          f"leaving {','.join(classes[1:])}")
    print(f"coupling_class_count: doubled {fields[endpoint]} in mode {fields[mode]}")


def lost_row(source, out):
    target = Path(out, Path(source).name)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    lost = None
    for table in sorted(target.glob("factor_*.ends")):
        lines = table.read_text().splitlines(keepends=True)
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[:2] == ["setup", "tracker_loop"] and (lost is None or fields[2] == lost):
                lost = fields[2]
                del lines[index]
                break
        else:
            sys.exit(f"coupling_class_count: {table} has no setup row of tracker_loop at {lost}")
        table.write_text("".join(lines))
    print(f"coupling_class_count: took setup tracker_loop {lost} out of every table in {target}")


def main():
    kind, source, out = sys.argv[1:4]
    Path(out).mkdir(parents=True, exist_ok=True)
    if kind == "list":
        bad_lists(source, out)
    elif kind == "tables":
        lost_row(source, out)
    else:
        sys.exit(f"coupling_class_count: no kind {kind}")


if __name__ == "__main__":
    main()
