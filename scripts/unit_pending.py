#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_pending.py  Four-state unit verdicts against the listed misses
# ------------------------------------------------------------------
"""Judges the four-state unit runs in a work folder against the misses listed in a pending file.

Usage: unit_pending.py --pending FILE --work DIR CASE...
       unit_pending.py --pending FILE --work DIR --all

Each case folder holds run.log, status (the simulator's exit code) and time (start and end in ns). A case passes
when its exit code is 0, its log has a UNIT PASS line and no error line. A failing case is named by its first
error line. With --all every case folder is judged, passes are only counted, and every row must name a case that ran.
Exit 0 when each case passes or fails exactly as its row says, 1 otherwise.
"""

import argparse
import os
import re
import sys

ERROR_LINE = re.compile(r"^(ERROR|FATAL)\b|: error:|UNIT FAIL")
PASS_LINE  = re.compile(r"^UNIT PASS")
FIELDS     = ("case", "first error line", "cause", "RTL change called for")


class Unreadable(Exception):
    pass


def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split(" | ")]
            if len(fields) != len(FIELDS) or not all(fields):
                raise Unreadable(f"{path}:{number}: a row has {len(FIELDS)} fields ({', '.join(FIELDS)}), "
                                 f"separated by ' | '")
            if fields[0] in rows:
                raise Unreadable(f"{path}:{number}: case {fields[0]} is listed twice")
            rows[fields[0]] = dict(zip(("signature", "cause", "change"), fields[1:]))
    return rows


def first_error(lines):
    for line in lines:
        if ERROR_LINE.search(line):
            return line.strip()
    return None


def run_verdict(folder):
    """Returns (passed, signature, seconds) of one case folder."""
    paths = {name: os.path.join(folder, name) for name in ("run.log", "status", "time")}
    for name, path in paths.items():
        if not os.path.isfile(path):
            return False, f"no {name}: the case did not run", None
    with open(paths["status"]) as handle:
        status_text = handle.read().strip()
    if not status_text.isdigit():
        return False, f"status '{status_text}' is not an exit code", None
    status = int(status_text)
    seconds = None
    with open(paths["time"]) as handle:
        stamps = handle.read().split()
    if len(stamps) == 2 and all(stamp.isdigit() for stamp in stamps):
        seconds = (int(stamps[1]) - int(stamps[0])) / 1e9
    with open(paths["run.log"], errors="replace") as handle:
        lines = handle.read().splitlines()

    error = first_error(lines)
    passed = status == 0 and error is None and any(PASS_LINE.match(line) for line in lines)
    if passed:
        return True, None, seconds
    if error is not None:
        return False, error, seconds
    if status != 0:
        return False, f"exit {status} with no error line", seconds
    return False, "exit 0 with no UNIT PASS line", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--all", action="store_true")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    try:
        rows = read_pending(arguments.pending)
    except Unreadable as problem:
        print(f"four-state: {problem}")
        return 1

    cases = list(arguments.cases)
    if arguments.all:
        if not os.path.isdir(arguments.work):
            print(f"four-state: {arguments.work} is missing")
            return 1
        cases = sorted(name for name in os.listdir(arguments.work)
                       if os.path.isdir(os.path.join(arguments.work, name)))
    if not cases:
        print("four-state: no case to judge")
        return 1

    passed = known = 0
    failures = []
    for case in cases:
        ok, signature, seconds = run_verdict(os.path.join(arguments.work, case))
        duration = f"{seconds:7.1f} s" if seconds is not None else "      - s"
        row = rows.get(case)
        if row is None and ok:
            passed += 1
            if not arguments.all:
                print(f"four-state {case:28s} PASS        {duration}")
        elif row is None:
            failures.append(case)
            print(f"four-state {case:28s} FAIL        {duration}  new failure: {signature}")
        elif ok:
            failures.append(case)
            print(f"four-state {case:28s} FAIL        {duration}  listed in {arguments.pending} but passes now: "
                  f"take its row out with the RTL change that mended it")
        elif signature != row["signature"]:
            failures.append(case)
            print(f"four-state {case:28s} FAIL        {duration}  listed miss changed: {signature}")
            print(f"           {'':28s} listed as {row['signature']}")
        else:
            known += 1
            print(f"four-state {case:28s} KNOWN MISS  {duration}  {signature}")
            print(f"           {'':28s} cause: {row['cause']}")
            print(f"           {'':28s} RTL change called for: {row['change']}")

    if arguments.all:
        for case in sorted(set(rows) - set(cases)):
            failures.append(case)
            print(f"four-state {case:28s} FAIL        listed in {arguments.pending} but not run")

    print(f"four-state: {passed} passing, {known} known misses, {len(failures)} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
