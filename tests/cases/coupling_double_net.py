# ------------------------------------------------------------------
# coupling_double_net.py  Bad input of the coupling bound: one net doubled
# ------------------------------------------------------------------
"""Writes a copy of a SPEF in which one net on the worst setup path couples twice as much.

Usage: coupling_double_net.py IN.spef PATH_TABLE OUT.spef

PATH_TABLE is the data path that flow/coupling_bound.tcl writes (factor_2.path). Of the nets on it, the one with
the most coupling in its own *D_NET section is taken, and each coupling capacitance of that section is doubled,
with the section's total. The other nets' sections keep their side of the same capacitances, so only this net
gains, and the comparison against the original extraction must name it. The net and its driving pin on the path
are printed.
"""

import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    source, path_table, target = sys.argv[1:4]
    with open(path_table) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    path_nets = {row[1] for row in rows if len(row) == 3 and row[1] != "-"}
    if not path_nets:
        sys.exit(f"coupling_double_net: no net in {path_table}")

    with open(source) as handle:
        lines = handle.readlines()

    # Name map and each section's coupling
    names = {}
    sections = {}
    in_map = False
    net = None
    in_caps = False
    for index, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = unescape(fields[1])
                continue
            if fields:
                in_map = False
        if line.startswith("*D_NET"):
            key = line.split()[1]
            net = names.get(key, unescape(key))
            sections[net] = {"header": index, "couplings": [], "total": 0.0}
        elif line.startswith("*CAP"):
            in_caps = True
        elif line.startswith(("*RES", "*END")):
            in_caps = False
        elif in_caps:
            fields = line.split()
            if len(fields) == 4:
                sections[net]["couplings"].append(index)
                sections[net]["total"] += float(fields[3])

    candidates = [name for name in path_nets if name in sections and sections[name]["total"] > 0]
    if not candidates:
        sys.exit(f"coupling_double_net: no net of {path_table} couples in {source}")
    chosen = max(candidates, key=lambda name: sections[name]["total"])
    section = sections[chosen]

    for index in section["couplings"]:
        number, first, second, value = lines[index].split()
        lines[index] = f"{number} {first} {second} {float(value) * 2:g}\n"
    star, key, total = lines[section["header"]].split()
    lines[section["header"]] = f"{star} {key} {float(total) + section['total']:g}\n"

    with open(target, "w") as handle:
        handle.writelines(lines)
    driver = next(row[0] for row in rows if len(row) == 3 and row[1] == chosen)
    print(f"coupling_double_net: net {chosen} couples {section['total'] * 1000:.3f} fF in "
          f"{len(section['couplings'])} capacitances, doubled to {section['total'] * 2000:.3f} fF in {target}")
    print(f"coupling_double_net: driver {driver}")


if __name__ == "__main__":
    main()
