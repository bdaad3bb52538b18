#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_eco_compare.py  Instances and wires that a metal-only change moved
# ------------------------------------------------------------------
"""Compares the routed DEF of a metal-only change with the released one it started from.

Usage: metal_eco_compare.py --base BASE.def --changed CHANGED.def --patch PATCH

Prints the instances whose connections changed and the nets whose wiring changed. Exit 1 when a net that the
patch does not name was rerouted, when the patch names an instance or net that neither DEF holds, or when a DEF
can't be read.
"""

import argparse
import re
import sys


class Failure(Exception):
    pass


def read_nets(path):
    """Terms and wiring of every net, and the instance of every component."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not section:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    instances = set(re.findall(r"^\s*- (\S+) ", components.group(2), re.M))
    nets = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            raise Failure(f"{path}: unparsed net {statement[:60]}")
        name, rest = match.groups()
        head, _, wiring = rest.partition("+ ROUTED")
        terms = set(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[name] = (terms, " ".join(wiring.split()))
    if len(nets) != int(section.group(1)):
        raise Failure(f"{path}: NETS declares {section.group(1)} and holds {len(nets)}")
    return instances, nets


def read_patch(path):
    names = set()
    instances = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "net" and len(words) == 2:
                    names.add(words[1])
                elif words[0] in ("connect", "disconnect") and len(words) == 4:
                    instances.add(words[1])
                    names.add(words[3])
                else:
                    raise Failure(f"{path}: unparsed line {line.strip()}")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    return instances, names


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()

    errors = []
    try:
        base_instances, base = read_nets(args.base)
        changed_instances, changed = read_nets(args.changed)
        patch_instances, patch_nets = read_patch(args.patch)
    except Failure as error:
        print(f"metal_eco_compare: cannot compare: {error}")
        return 1

    patch_nets = {escaped(name) for name in patch_nets}
    for name in sorted(escaped(n) for n in patch_instances):
        if name not in base_instances or name not in changed_instances:
            errors.append(f"the patch names instance {name}, which a DEF lacks")
    for name in sorted(patch_nets):
        if name not in changed:
            errors.append(f"the patch names net {name}, which the changed DEF lacks")

    rewired = {}
    rerouted = []
    for name in sorted(set(base) | set(changed)):
        before = base.get(name, (set(), ""))
        after = changed.get(name, (set(), ""))
        for inst, pin in before[0] ^ after[0]:
            if inst != "PIN":
                rewired.setdefault(inst, set()).add(pin)
        if before[1] != after[1]:
            rerouted.append(name)
    held = [name for name in rerouted if name not in patch_nets]
    for name in held[:10]:
        errors.append(f"net {name} is not in the patch and was rerouted")
    if len(held) > 10:
        errors.append(f"{len(held) - 10} more nets outside the patch were rerouted")

    print(f"metal_eco_compare: {len(rewired)} instances rewired: "
          + ", ".join(f"{inst} ({' '.join(sorted(pins))})" for inst, pins in sorted(rewired.items())))
    print(f"metal_eco_compare: {len(rerouted)} nets rerouted, {len(rerouted) - len(held)} of them in the patch: "
          + ", ".join(rerouted[:40]))
    for error in errors:
        print(f"metal_eco_compare: FAIL {error}")
    print(f"metal_eco_compare: {'FAIL' if errors else 'PASS'} ({len(errors)} failures)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
