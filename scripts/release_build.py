#!/usr/bin/env python3
# ------------------------------------------------------------------
# release_build.py  Checkout and sign-off build of a release
# ------------------------------------------------------------------
"""Clones the repository at a release's commit and runs that commit's own make signoff there.

Usage: release_build.py --readme README.md --releases FOLDER --threads N --layout-threads N
                        [--dry-run --dry-releases DRY_FOLDER] RELEASE

The commit is read from the README's table of releases. The clone is made in FOLDER/RELEASE and kept while it
stands at that commit, so a later run goes on from its build. With --dry-run, a clone of its own in
DRY_FOLDER/RELEASE prints what its sign-off would run and runs nothing. Exit 0 when the build or the dry run
passes, 1 otherwise.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

HEADING = "## Releases"
ROW = re.compile(r"^\|\s*([0-9][0-9.]*)\s*\|\s*`([0-9a-f]{7,40})`\s*\|")
TARGET = "signoff"


class Failure(Exception):
    pass


def releases_of(readme):
    """Release to commit, from the rows of the table under the heading."""
    try:
        with open(readme) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {readme}: {error}")
    if HEADING not in lines:
        raise Failure(f"{readme} has no '{HEADING}' section")
    table = {}
    for line in lines[lines.index(HEADING) + 1:]:
        if line.startswith("## "):
            break
        match = ROW.match(line)
        if match:
            if match.group(1) in table:
                raise Failure(f"{readme} lists release {match.group(1)} twice")
            table[match.group(1)] = match.group(2)
    if not table:
        raise Failure(f"{readme} has no release in its table")
    return table


def git(*args, cwd=None):
    result = subprocess.run(["git", *args], cwd=cwd, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def checkout(release, commit, folder):
    """A clone of this repository at the commit, reused when it already stands there."""
    source = git("rev-parse", "--show-toplevel")
    try:
        full = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}", cwd=source)
    except Failure:
        raise Failure(f"commit {commit} of release {release} is not in {source}")
    if os.path.isdir(os.path.join(folder, ".git")):
        try:
            if git("rev-parse", "HEAD", cwd=folder) == full and not git("status", "--porcelain", cwd=folder):
                print(f"release_build: {folder} already stands at {commit}")
                return
        except Failure:
            pass
    if os.path.lexists(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.dirname(os.path.abspath(folder)), exist_ok=True)
    git("clone", "--quiet", "--no-checkout", source, folder)
    git("checkout", "--quiet", "--detach", full, cwd=folder)
    print(f"release_build: release {release} checked out at {full[:7]} in {folder}")


def dry_folder(releases, dry_releases, release):
    """Clone of a dry run. A build's clone may be in use and is replaced when it does not stand clean at its
    commit, so a dry run never works in the builds' folder."""
    if not dry_releases:
        raise Failure("a dry run needs --dry-releases, a folder apart from the builds' clones")
    builds, dry = os.path.realpath(releases), os.path.realpath(dry_releases)
    if dry == builds or dry.startswith(builds + os.sep) or builds.startswith(dry + os.sep):
        raise Failure(f"the dry runs' folder {dry_releases} overlaps the builds' folder {releases}")
    return os.path.join(dry_releases, release)


def clean_environment():
    """The caller's make settings and flow views must not reach the release's make."""
    drop = {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "GNUMAKEFLAGS"}
    return {key: value for key, value in os.environ.items() if key not in drop and not key.startswith("PNA_")}


def prerequisites(folder, environment):
    """Prerequisites and recipe of the sign-off target, from make's database; nothing is run."""
    result = subprocess.run(["make", "-pRrq", ":"], cwd=folder, env=environment, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    rule = [index for index, line in enumerate(lines) if line.startswith(f"{TARGET}:")]
    if len(rule) != 1:
        raise Failure(f"the Makefile of {folder} has {len(rule)} rules of target {TARGET}")
    needs = lines[rule[0]].split(":", 1)[1].split()
    recipe = []
    for line in lines[rule[0] + 1:]:
        if line.startswith("\t"):
            recipe.append(line[1:])
        elif recipe or not line.startswith("#"):
            break
    if not recipe:
        raise Failure(f"target {TARGET} of {folder} has no recipe")
    return needs, recipe


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--readme", required=True)
    parser.add_argument("--releases", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--layout-threads", type=int, required=True)
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("--dry-releases", default="")
    parser.add_argument("release", nargs="?", default="")
    args = parser.parse_args()

    try:
        if not args.release:
            raise Failure("no release given (RELEASE=NAME)")
        table = releases_of(args.readme)
        if args.release not in table:
            raise Failure(f"release {args.release} is not in the table of releases of {args.readme} "
                          f"({', '.join(table)})")
        commit = table[args.release]
        if args.dry_run:
            folder = dry_folder(args.releases, args.dry_releases, args.release)
        else:
            folder = os.path.join(args.releases, args.release)
        checkout(args.release, commit, folder)
        environment = clean_environment()
        settings = [f"THREADS={args.threads}", f"LAYOUT_THREADS={args.layout_threads}"]

        # A recipe line that names $(MAKE) runs even under make -n, and the sign-off recipe of a release names it
        # beside the sign-off runs, so the dry run covers the prerequisites and prints the recipe unexpanded.
        if args.dry_run:
            needs, recipe = prerequisites(folder, environment)
            print(f"release_build: make {TARGET} of release {args.release} needs {' '.join(needs)}")
            dry = subprocess.run(["make", "-n", *settings, *needs], cwd=folder, env=environment,
                                 capture_output=True, text=True)
            sys.stdout.write(dry.stdout)
            if dry.returncode != 0:
                sys.stdout.write(dry.stderr)
                raise Failure(f"make -n of the prerequisites of {TARGET} exited {dry.returncode}")
            print(f"release_build: then the recipe of {TARGET}:")
            for line in recipe:
                print(f"    {line}")
            commands = sum(1 for line in dry.stdout.splitlines() if line and not line.startswith("make"))
            print(f"release_build: PASS dry run of release {args.release} at {commit}, {commands} command lines")
            return 0

        print(f"release_build: make {TARGET} {' '.join(settings)} in {folder}", flush=True)
        build = subprocess.run(["make", *settings, TARGET], cwd=folder, env=environment)
        if build.returncode != 0:
            raise Failure(f"make {TARGET} of release {args.release} exited {build.returncode}")
        print(f"release_build: PASS make {TARGET} of release {args.release} at {commit}")
        return 0
    except Failure as error:
        print(f"release_build: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
