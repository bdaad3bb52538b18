#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff.py  Views of a hand-off folder and their manifest
# ------------------------------------------------------------------
"""Checks that a hand-off folder holds every view of its design, then writes MANIFEST.txt there.

Usage: check_handoff.py --design pna5 FOLDER

A view fails when it is missing, empty, or lacks its marker in its first 4 kB. The manifest is written only when
every view passes, and an earlier one is removed first. Exit 0 when every view passes, 1 otherwise.
"""

import argparse
import hashlib
import os
import sys

HEAD = 4096
MANIFEST = "MANIFEST.txt"

# View, marker in its head
VIEWS = (
    ("pna.gds", b"\x00\x06\x00\x02"),
    ("pna.lef", b"MACRO pna"),
    ("pna_slow.lib", b"library (pna_slow)"),
    ("pna_typ.lib", b"library (pna_typ)"),
    ("pna_fast.lib", b"library (pna_fast)"),
    ("pna_shift_slow.lib", b"library (pna_shift_slow)"),
    ("pna_shift_fast.lib", b"library (pna_shift_fast)"),
    ("pna.v", b"module pna ("),
    ("pna.spef", b'*DESIGN "pna"'),
    ("pna_slow.spef", b'*DESIGN "pna"'),
    ("pna_typ.spef", b'*DESIGN "pna"'),
    ("pna_fast.spef", b'*DESIGN "pna"'),
    ("pna_func.sdc", b"create_clock"),
    ("pna_shift.sdc", b"create_clock"),
    ("pna.odb", None),
    ("pna.def", b"DESIGN pna ;"),
    ("pna_spares.txt", b"# Spare clusters"),
)

EXPECTED = {"pna5": VIEWS}


def faults_of(folder, views):
    faults = []
    for name, marker in views:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
            continue
        if os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
            continue
        if marker is not None:
            with open(path, "rb") as handle:
                if marker not in handle.read(HEAD):
                    faults.append(f"{name} lacks {marker!r} in its first {HEAD} bytes")
    return faults


def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(folder, design):
    names = sorted(os.path.relpath(os.path.join(top, n), folder) for top, _, files in os.walk(folder) for n in files)
    names = [n for n in names if n != MANIFEST]
    rows = [(n, str(os.path.getsize(os.path.join(folder, n))), md5_of(os.path.join(folder, n)), design)
            for n in names]
    header = ("# file", "bytes", "md5", "design")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(3)]
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        for row in [header] + rows:
            handle.write(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Views of a hand-off folder and their manifest")
    parser.add_argument("--design", required=True, choices=sorted(EXPECTED))
    parser.add_argument("folder")
    args = parser.parse_args()

    manifest = os.path.join(args.folder, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)
    if not os.path.isdir(args.folder):
        print(f"check_handoff: FAIL {args.design}: {args.folder} is missing")
        return 1

    faults = faults_of(args.folder, EXPECTED[args.design])
    for fault in faults:
        print(f"check_handoff: FAIL {args.design} {fault}")
    if faults:
        print(f"check_handoff: FAIL {args.design}: {len(faults)} of {len(EXPECTED[args.design])} views fail, "
              f"no manifest written")
        return 1

    count = write_manifest(args.folder, args.design)
    print(f"check_handoff: PASS {args.design}: {len(EXPECTED[args.design])} views in {args.folder}, "
          f"{count} files in {MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
