#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_source.py  Root-relative paths in the trial's patched copy
# ------------------------------------------------------------------
"""Points the design.json and the bench of a patched copy at the copy's own files.

Usage: metal_source.py COPY

Sign-off reads every path of design.json from the project's root and runs the bench there, so the copy's
design.json gets the copy's folder ahead of its RTL, bench, case and model paths, and the copy's bench reads
its cases from the copy. Exit 1 when a named file is missing from the copy or the bench's case folder is not
found exactly once.
"""

import json
import os
import sys

CASE_FOLDER = '"tests/cases/"'


def main():
    copy = sys.argv[1].rstrip("/")
    path = os.path.join(copy, "design.json")
    try:
        with open(path) as handle:
            design = json.load(handle)

        def moved(name):
            if not os.path.exists(os.path.join(copy, name)):
                raise FileNotFoundError(f"{name} is not in {copy}")
            return f"{copy}/{name}"

        design["files"] = [moved(name) for name in design["files"]]
        design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
        design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
        design["model"] = moved(design["model"])

        bench = os.path.join(copy, design["bench"]["files"][0].split(copy + "/", 1)[1])
        with open(bench) as handle:
            text = handle.read()
        if text.count(CASE_FOLDER) != 1:
            raise ValueError(f"{bench} names {CASE_FOLDER} {text.count(CASE_FOLDER)} times, once expected")
        with open(bench, "w") as handle:
            handle.write(text.replace(CASE_FOLDER, f'"{copy}/tests/cases/"'))
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"metal_source: FAIL {error}")
        return 1
    print(f"metal_source: {path} and its bench point at {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
