#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_cases.py  Bench cases against those of a release
# ------------------------------------------------------------------
"""Compares every file of the case folders that the bench runs with the same file at a release's commit.

Usage: check_cases.py --release COMMIT --word0 OLD=NEW [--design design.json] [--cases DIR]

The folders are those that the runs of design.json read. Each file is read from DIR (tests/cases by default) and
from tests/cases at the commit, line by line. The one difference allowed is word 0 of a status record, the first
word of a packet with flags 0, in an expect.hex, which read OLD at the commit and reads NEW now. No such word may
still read OLD. Exit 0 when nothing else differs, 1 otherwise or when the commit, a folder or a file can't be read.
"""

import argparse
import difflib
import json
import os
import shlex
import subprocess
import sys

CASE_ROOT   = "tests/cases"
TYPE_STATUS = 0xC5
HEX_DIGITS  = set("0123456789abcdefABCDEF")
SHOWN       = 10


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Folders of the bench runs
# ------------------------------------------------------------------

def case_folders(design):
    """Case folder of every run, by the rule of tb/pna_tb.sv, which is locked and is not read here: +case=NAME
    when given, else workload for the tests reset_host, reset_both and backpressure, else the test's own name."""
    try:
        with open(design) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the bench runs of {design}: {error!r}")
    if not runs:
        raise Failure(f"{design} lists no bench run")

    folders = set()
    for run in runs:
        settings = {}
        for word in shlex.split(run):
            if word.startswith("+") and "=" in word:
                key, value = word[1:].split("=", 1)
                settings.setdefault(key, value)
        if not settings.get("test"):
            raise Failure(f"{design}: run '{run}' has no +test=NAME")
        if "case" in settings:
            folders.add(settings["case"])
        elif settings["test"] in ("reset_host", "reset_both", "backpressure"):
            folders.add("workload")
        else:
            folders.add(settings["test"])
    return sorted(folders)


# ------------------------------------------------------------------
# Files at the release
# ------------------------------------------------------------------

def git(*args):
    try:
        result = subprocess.run(["git", *args], capture_output=True)
    except OSError as error:
        raise Failure(f"cannot run git: {error}")
    if result.returncode != 0:
        raise Failure(f"git {' '.join(args)} failed: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def release_files(commit, folder):
    listing = git("ls-tree", "-r", "--name-only", commit, "--", f"{CASE_ROOT}/{folder}/").decode()
    names = [os.path.relpath(path, f"{CASE_ROOT}/{folder}") for path in listing.splitlines() if path]
    if not names:
        raise Failure(f"{CASE_ROOT}/{folder} is not in {commit}")
    return names


def current_files(root, folder):
    path = os.path.join(root, folder)
    if not os.path.isdir(path):
        raise Failure(f"{path} is missing")
    names = []
    for base, _, files in os.walk(path):
        names.extend(os.path.relpath(os.path.join(base, name), path) for name in files)
    return names


def text_lines(data, label):
    try:
        return data.decode("ascii").splitlines()
    except UnicodeDecodeError as error:
        raise Failure(f"{label} is not text: {error}")


# ------------------------------------------------------------------
# Comparison of one file
# ------------------------------------------------------------------

def expect_word(line):
    """Flags digit and data word of an expect.hex line, or None for a comment or another line"""
    if len(line) != 18 or not set(line) <= HEX_DIGITS:
        return None
    return line[:2], int(line[2:], 16)


def packet_starts(lines):
    """Numbers (from 0) of the lines that open a packet, after a tlast or at the first word"""
    starts = set()
    open_packet = False
    for number, line in enumerate(lines):
        word = expect_word(line)
        if word is None:
            continue
        if not open_packet:
            starts.add(number)
        open_packet = not int(word[0][0], 16) & 1
    return starts


def allowed(name, old, new, number, starts, before, after):
    if os.path.basename(name) != "expect.hex" or number not in starts:
        return False
    old_word, new_word = expect_word(old), expect_word(new)
    if old_word is None or new_word is None:
        return False
    return old_word == ("00", before) and new_word == ("00", after)


def compare(label, name, old_lines, new_lines, commit, before, after):
    """Failures and the count of word-0 changes of one file"""
    failures = []
    changed = 0
    starts = packet_starts(old_lines)

    # The common head and tail are cut before the line diff, which would be slow on the stimulus files.
    head = 0
    while head < min(len(old_lines), len(new_lines)) and old_lines[head] == new_lines[head]:
        head += 1
    tail = 0
    while (tail < min(len(old_lines), len(new_lines)) - head
           and old_lines[-1 - tail] == new_lines[-1 - tail]):
        tail += 1
    old_middle = old_lines[head:len(old_lines) - tail]
    new_middle = new_lines[head:len(new_lines) - tail]

    matcher = difflib.SequenceMatcher(None, old_middle, new_middle, autojunk=False)
    for operation, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if operation == "equal":
            continue
        if operation == "replace" and old_end - old_start == new_end - new_start:
            for offset in range(old_end - old_start):
                old_number = head + old_start + offset
                new_number = head + new_start + offset
                old, new = old_lines[old_number], new_lines[new_number]
                if allowed(name, old, new, old_number, starts, before, after):
                    changed += 1
                else:
                    failures.append(f"{label}:{new_number + 1}: {old} changed to {new}")
            continue
        for old_number in range(head + old_start, head + old_end):
            failures.append(f"{label}: line {old_number + 1} of {commit} removed: {old_lines[old_number]}")
        for new_number in range(head + new_start, head + new_end):
            failures.append(f"{label}:{new_number + 1}: line added: {new_lines[new_number]}")

    if os.path.basename(name) == "expect.hex":
        for number in sorted(packet_starts(new_lines)):
            word = expect_word(new_lines[number])
            if word == ("00", before):
                failures.append(f"{label}:{number + 1}: status word 0 still reads {before:#018x}")
    return failures, changed


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def word0_pair(text):
    try:
        before, after = (int(value, 16) for value in text.split("="))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not OLD=NEW in hexadecimal")
    for value in (before, after):
        if value >> 56 != TYPE_STATUS or value >> 64:
            raise argparse.ArgumentTypeError(f"{value:#x} is not a 64-bit status word 0")
    return before, after


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True)
    parser.add_argument("--word0", type=word0_pair, required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cases", default=CASE_ROOT)
    args = parser.parse_args()
    before, after = args.word0

    failures = []
    files = lines = changed = 0
    try:
        try:
            git("rev-parse", "--verify", "--quiet", f"{args.release}^{{commit}}")
        except Failure:
            raise Failure(f"commit {args.release} is not in the repository")
        folders = case_folders(args.design)
        for folder in folders:
            old_names = release_files(args.release, folder)
            new_names = current_files(args.cases, folder)
            for name in sorted(set(old_names) - set(new_names)):
                failures.append(f"{folder}/{name}: in {args.release}, missing from {args.cases}/{folder}")
            for name in sorted(set(new_names) - set(old_names)):
                failures.append(f"{folder}/{name}: not in {args.release}")
            for name in sorted(set(old_names) & set(new_names)):
                label = f"{folder}/{name}"
                old_lines = text_lines(git("show", f"{args.release}:{CASE_ROOT}/{folder}/{name}"),
                                       f"{args.release}:{CASE_ROOT}/{label}")
                path = os.path.join(args.cases, folder, name)
                try:
                    with open(path, "rb") as handle:
                        new_lines = text_lines(handle.read(), path)
                except OSError as error:
                    raise Failure(f"cannot read {path}: {error}")
                found, count = compare(label, name, old_lines, new_lines, args.release, before, after)
                failures.extend(found)
                changed += count
                files += 1
                lines += len(new_lines)
    except Failure as error:
        print(f"check_cases: FAIL {error}")
        return 1

    for failure in failures[:SHOWN]:
        print(f"check_cases: FAIL {failure}")
    if len(failures) > SHOWN:
        print(f"check_cases: {len(failures) - SHOWN} more differences not shown")
    if failures:
        noun = "difference" if len(failures) == 1 else "differences"
        print(f"check_cases: FAIL {len(failures)} {noun} beyond status word 0 in {len(folders)} folders")
        return 1
    print(f"check_cases: PASS {len(folders)} folders ({' '.join(folders)}), {files} files, {lines} lines against "
          f"{args.release}, {changed} status word 0 lines {before:#018x} to {after:#018x}, nothing else differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
