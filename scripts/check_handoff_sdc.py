#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff_sdc.py  Hand-off SDC against the block's own constraints
# ------------------------------------------------------------------
"""Times a hand-off folder's netlist and corner SPEFs twice for each mode and corner that sign-off judges: once
with the hand-off SDC alone, once with the block's own constraints. Fails on any message, missing clock or
constraint, unmeasured figure, or worst slack that differs by more than the tolerance.

Usage: check_handoff_sdc.py --design NAME --handoff FOLDER --work FOLDER --run COMMAND
                            --libs CORNER=FILES ... [--modes MODE ...] [--corners CORNER ...] [--sdc MODE=FILE]
"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import tomllib

# Paths inside the block must agree to the ps. Paths from or to a port may move by the distance between the
# hand-off SDC's reference register and the own session's, both near the mean clock arrival.
TOLERANCE_PS = 1.0
PORT_TOLERANCE_PS = 5.0
TIMEOUT_S = 1800
ROLES = {"slow": "slow", "typical": "typ", "fast": "fast"}
CLOCKS = ("clk", "host_clk")
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|(Warning|Error)\b)")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        with open(name, "rb") as handle:
            extra = tomllib.load(handle)
        merge(config, extra)
    return config


def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        elif isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into.setdefault(key, value)


def signed_off(config):
    """Modes with their SDC files and corners, as the sign-off configuration gives them."""
    corners = [ROLES[corner["role"]] for corner in config.get("corner", []) if corner.get("role") in ROLES]
    modes = {}
    for mode in config.get("mode", []):
        names = mode.get("corners")
        modes[mode["name"]] = (mode["sdc"], [ROLES.get(name, name) for name in names] if names else corners)
    return modes


def period_limits(config):
    limits = {}
    for entry in config.get("timing", {}).get("clock", []):
        for name in entry["name"]:
            for mode in entry.get("modes", ["*"]):
                limits.setdefault((mode, name), entry.get("period_ns"))
    return limits


def absolute(files):
    """Sessions run in a folder of their own, so each path of a list is made absolute."""
    return " ".join(os.path.abspath(name) for name in files.split())


def run_session(command, work, environment, log):
    os.makedirs(work, exist_ok=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=work, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {TIMEOUT_S} s"
    return None if status == 0 else f"exit {status}"


def read_report(path, faults):
    figures = {"clock": {}, "ends": {}, "worst": {}}
    if not os.path.isfile(path):
        faults.append(f"{os.path.basename(path)} is missing")
        return None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) >= 3:
                    figures["clock"][fields[1]] = (float(fields[2]), fields[3:])
                elif fields[0] == "ends" and len(fields) == 3:
                    figures["ends"][fields[1]] = int(fields[2])
                elif fields[0] == "worst" and len(fields) == 4:
                    figures["worst"][(fields[1], fields[2])] = float(fields[3])
                else:
                    raise ValueError
            except ValueError:
                faults.append(f"{os.path.basename(path)}:{number} cannot be read: {line.strip()}")
    return figures


def constraints_of(path, faults):
    if not os.path.isfile(path):
        faults.append(f"{os.path.basename(path)} is missing")
        return None, 0
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    references = [REFERENCE.search(line).group(0) if REFERENCE.search(line) else "" for line in lines]
    return [REFERENCE.sub("-reference_pin *", line) for line in lines], references


def messages(log, faults, session):
    if not os.path.isfile(log):
        faults.append(f"{session} session left no log")
        return
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("check_handoff_sdc: the SDC runs "):
                faults.append(f"the {session} SDC runs {line.strip()[len('check_handoff_sdc: the SDC runs '):]}")
            elif MESSAGE.match(line):
                faults.append(f"{session} session: {line.strip()}")


def compare(key, design, own, handoff, own_sdc, handoff_sdc, limits, faults, rows):
    mode, corner = key
    if own is None or handoff is None:
        return
    for name in CLOCKS:
        if name not in handoff["clock"]:
            faults.append(f"clock {name} is missing")
            continue
        period = handoff["clock"][name][0]
        limit = limits.get((mode, name), limits.get(("*", name)))
        if name not in own["clock"] or abs(own["clock"][name][0] - period) > 1e-9:
            faults.append(f"clock {name} has period {period} ns against {own['clock'].get(name, ('none',))[0]}")
        if limit is None or period > limit + 1e-9:
            faults.append(f"clock {name} has period {period} ns, over the specification's {limit}")
    if sorted(own["clock"]) != sorted(handoff["clock"]):
        faults.append(f"clocks {sorted(handoff['clock'])} against {sorted(own['clock'])}")
    for side in ("max", "min"):
        count = handoff["ends"].get(side, 0)
        if count == 0 or own["ends"].get(side, 0) == 0:
            faults.append(f"no {side} path found")
        elif count != own["ends"][side]:
            faults.append(f"{count} constrained {side} endpoints against {own['ends'][side]}")
    for group_key in sorted(set(own["worst"]) | set(handoff["worst"])):
        side, group = group_key
        if group_key not in own["worst"] or group_key not in handoff["worst"]:
            faults.append(f"{side} group {group} is timed in one session only")
            continue
        difference = (handoff["worst"][group_key] - own["worst"][group_key]) * 1000
        rows.append((mode, design, corner, "setup" if side == "max" else "hold", group,
                     own["worst"][group_key], handoff["worst"][group_key], difference))
        tolerance = TOLERANCE_PS if group.endswith("/internal") else PORT_TOLERANCE_PS
        if abs(difference) > tolerance:
            faults.append(f"{side} worst slack of {group} differs by {difference:+.3f} ps, over {tolerance:g} ps")
    own_lines, own_references = own_sdc
    handoff_lines, handoff_references = handoff_sdc
    if own_lines is None or handoff_lines is None:
        return
    if sorted(own_lines) != sorted(handoff_lines):
        missing = sorted(set(own_lines) - set(handoff_lines))
        extra = sorted(set(handoff_lines) - set(own_lines))
        faults.append(f"constraints as read differ: {len(missing)} lines missing, {len(extra)} extra"
                      + (f", first missing: {missing[0]}" if missing else f", first extra: {extra[0]}"))
    pins = dict(zip(own_lines, own_references))
    moved = sum(1 for line, reference in zip(handoff_lines, handoff_references)
                if reference and pins.get(line, reference) != reference)
    if moved:
        chosen = sorted({reference[len("-reference_pin "):] for reference in handoff_references if reference})
        print(f"check_handoff_sdc: note {design} {mode} {corner}: {moved} port delays refer to another register "
              f"clock pin than in the own session; the hand-off SDC's are {', '.join(chosen)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs scripts/check_handoff_sdc.tcl")
    parser.add_argument("--config", default="signoff/pna5.toml")
    parser.add_argument("--libs", action="append", default=[], help="CORNER=FILES")
    parser.add_argument("--modes", nargs="*")
    parser.add_argument("--corners", nargs="*")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of FOLDER/pna_MODE.sdc")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    root = os.getcwd()
    config = load_config(args.config)
    modes = signed_off(config)
    limits = period_limits(config)
    libs = {corner: absolute(files) for corner, files in (entry.split("=", 1) for entry in args.libs)}
    views = {name: absolute(os.environ[name]) for name in ("PNA_TECH_LEF", "PNA_LEFS") if name in os.environ}
    sdcs = dict(entry.split("=", 1) for entry in args.sdc)
    handoff = os.path.abspath(args.handoff)
    work = os.path.abspath(args.work)
    faults = {}

    jobs = []
    for mode, (own_files, corners) in modes.items():
        if args.modes and mode not in args.modes:
            continue
        for corner in corners:
            if args.corners and corner not in args.corners:
                continue
            key = (mode, corner)
            faults[key] = []
            if corner not in libs:
                faults[key].append(f"no Liberty given for corner {corner}")
                continue
            common = {"PNA_LIBS": libs[corner], "PNA_NETLIST": os.path.join(handoff, "pna.v"),
                      "PNA_SPEF": os.path.join(handoff, f"pna_{corner}.spef"), "PNA_ROOT": root}
            for name in ("pna.v", f"pna_{corner}.spef"):
                if not os.path.isfile(os.path.join(handoff, name)):
                    faults[key].append(f"{name} is missing from {args.handoff}")
            handoff_sdc = os.path.abspath(sdcs.get(mode, os.path.join(handoff, f"pna_{mode}.sdc")))
            if not os.path.isfile(handoff_sdc):
                faults[key].append(f"{os.path.relpath(handoff_sdc, root)} is missing")
            for session, sdc in (("own", " ".join(os.path.abspath(f) for f in own_files)), ("handoff", handoff_sdc)):
                folder = os.path.join(work, f"{mode}_{corner}_{session}")
                environment = dict(os.environ, **views, PNA_CONSTRAINTS=session, PNA_SDC=sdc,
                                   PNA_REPORT=os.path.join(folder, "timing.tsv"), **common)
                jobs.append((key, session, folder, environment))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        running = {pool.submit(run_session, shlex.split(args.run), folder, environment,
                               os.path.join(folder, "session.log")): (key, session, folder)
                   for key, session, folder, environment in jobs}
        for future in concurrent.futures.as_completed(running):
            key, session, folder = running[future]
            problem = future.result()
            if problem:
                faults[key].append(f"{'hand-off' if session == 'handoff' else session} session: {problem}")

    rows = []
    for key in faults:
        mode, corner = key
        own_folder = os.path.join(work, f"{mode}_{corner}_own")
        handoff_folder = os.path.join(work, f"{mode}_{corner}_handoff")
        if not any(job[0] == key for job in jobs):
            continue
        messages(os.path.join(own_folder, "session.log"), faults[key], "own")
        messages(os.path.join(handoff_folder, "session.log"), faults[key], "hand-off")
        own = read_report(os.path.join(own_folder, "timing.tsv"), faults[key])
        theirs = read_report(os.path.join(handoff_folder, "timing.tsv"), faults[key])
        own_sdc = constraints_of(os.path.join(own_folder, "timing.tsv.sdc"), faults[key])
        theirs_sdc = constraints_of(os.path.join(handoff_folder, "timing.tsv.sdc"), faults[key])
        compare(key, args.design, own, theirs, own_sdc, theirs_sdc, limits, faults[key], rows)

    with open(os.path.join(work, "slacks.tsv"), "w") as handle:
        handle.write("mode\tdesign\tcorner\tcheck\tgroup\town_ns\thandoff_ns\tdifference_ps\n")
        for row in rows:
            handle.write("\t".join(row[:5]) + f"\t{row[5]:.6f}\t{row[6]:.6f}\t{row[7]:+.3f}\n")
    print(f"{'mode':<6} {'design':<7} {'corner':<6} {'check':<6} {'group':<18} {'own ns':>9} {'hand-off ns':>11} "
          f"{'diff ps':>8}")
    for mode, design, corner, check, group, own, theirs, difference in rows:
        print(f"{mode:<6} {design:<7} {corner:<6} {check:<6} {group:<18} {own:>9.4f} {theirs:>11.4f} "
              f"{difference:>+8.3f}")

    failed = 0
    for (mode, corner), found in faults.items():
        for fault in found:
            print(f"check_handoff_sdc: FAIL {args.design} {mode} {corner}: {fault}")
        failed += bool(found)
    if not faults:
        print(f"check_handoff_sdc: FAIL {args.design}: no mode and corner to check")
        return 1
    if failed:
        print(f"check_handoff_sdc: FAIL {args.design}: {failed} of {len(faults)} modes and corners fail")
        return 1
    print(f"check_handoff_sdc: PASS {args.design}: {len(faults)} modes and corners, within {TOLERANCE_PS:g} ps "
          f"inside the block and {PORT_TOLERANCE_PS:g} ps at the ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
