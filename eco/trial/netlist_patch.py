#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_patch.py  Trial netlist patch from the routed layout
# ------------------------------------------------------------------
"""Writes the trial's netlist patch for flow/metal_eco.tcl from a routed DEF and two syntheses.

Usage: netlist_patch.py --def FINAL.def --base-synth SYNTH.v --trial-synth SYNTH.v --out PATCH
                        [--clusters BIT:CLUSTER,...]

A THRESH bit is patched where the two syntheses map its flop with different reset values, and a metal revision
bit where they tie it to different cells. Without --clusters, each THRESH bit takes the free spare cluster that
gives the least wire, counted from cell origins. Exit 1 when a file can't be read or the layout does not hold
the pins that the patch needs, as when it was patched already.
"""

import argparse
import itertools
import re
import sys

FLOP       = re.compile(r"\\u_regs\.thresh\[(\d)\]\$_DFFE_PP([01])P_ ")
TIE        = re.compile(r"sg13g2_tie(hi|lo)\s+\\u_metal_rev\.u_bit(\d)_(?:high|low)\s*"
                        r"\(\s*\.L_(?:HI|LO)\(\\metal_revision\[(\d)\] \)")
CANDIDATES = 8


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# ------------------------------------------------------------------
# Syntheses
# ------------------------------------------------------------------

def thresh_resets(path):
    resets = {int(bit): int(value) for bit, value in FLOP.findall(read(path))}
    if sorted(resets) != list(range(8)):
        raise Failure(f"{path}: THRESH flops {sorted(resets)}, 0 to 7 expected")
    return resets


def revision_ties(path):
    ties = {}
    for side, pair, bit in TIE.findall(read(path)):
        if pair != bit:
            raise Failure(f"{path}: metal_revision[{bit}] is tied by pair {pair}")
        ties[int(bit)] = "high" if side == "hi" else "low"
    if sorted(ties) != list(range(8)):
        raise Failure(f"{path}: metal revision ties of bits {sorted(ties)}, 0 to 7 expected")
    return ties


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not units or not components or not section:
            raise Failure(f"{path}: no UNITS, COMPONENTS or NETS section")
        scale = float(units.group(1))
        self.path = path
        self.places = {}
        self.masters = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                 components.group(1), re.M):
            self.places[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            self.masters[match.group(1)] = match.group(2)
        self.nets = {}
        self.pins = {}
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
            if not match:
                continue
            terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+ ROUTED")[0])
            self.nets[match.group(1)] = terms
            for term in terms:
                self.pins[term] = match.group(1)

    def net(self, inst, pin):
        if inst not in self.places:
            raise Failure(f"{self.path}: no instance {inst}")
        return self.pins.get((inst, pin))

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.places[first], self.places[second]
        return abs(x1 - x2) + abs(y1 - y2)


def free_clusters(layout):
    """Clusters whose two inverters still sit on the cluster's tie-low with open outputs"""
    found = []
    for name in layout.places:
        match = re.fullmatch(r"spare_(\d+)_inv_0", name)
        if not match:
            continue
        index = match.group(1)
        inverters = [f"spare_{index}_inv_{side}" for side in (0, 1)]
        if all(layout.net(inv, "A") == f"spare_{index}_low" and layout.net(inv, "Y") is None for inv in inverters):
            found.append(int(index))
    return sorted(found)


def thresh_bit(layout, bit, reset):
    """Flop, D and Q nets, the loads of Q and the scan input that Q feeds"""
    flop = escaped(f"u_regs.thresh[{bit}]$_DFFE_PP{reset}P_")
    d_net, q_net = layout.net(flop, "D"), layout.net(flop, "Q")
    if d_net is None or q_net is None:
        raise Failure(f"{flop} has an open D or Q")
    if d_net.startswith("eco_") or q_net.startswith("eco_"):
        raise Failure(f"{flop} is patched already (D on {d_net}, Q on {q_net})")
    d_pins = [inst for inst, pin in layout.nets[d_net] if inst != flop]
    loads = [(inst, pin) for inst, pin in layout.nets[q_net] if inst != flop]
    scan = [(inst, pin) for inst, pin in loads if pin == "SCD" or scan_buffer(layout, inst, pin)]

    # A repair buffer alone on Q passes the value on, so its output net takes the place of Q's.
    through = False
    for _ in range(8):
        if scan or len(loads) != 1 or loads[0][1] != "A" \
                or not re.match(r"sg13g2_buf_\d+$", layout.masters.get(loads[0][0], "")):
            break
        buffer = loads[0][0]
        q_net = layout.pins.get((buffer, "X"))
        loads = [(inst, pin) for inst, pin in layout.nets.get(q_net, []) if inst != buffer]
        scan = [(inst, pin) for inst, pin in loads if pin == "SCD" or scan_buffer(layout, inst, pin)]
        through = True
    if len(scan) != 1 or any(inst == "PIN" for inst, _ in loads) or not d_pins:
        raise Failure(f"{flop}: Q on {q_net} feeds {len(scan)} scan inputs and {loads}, D on {d_net}; "
                      "one scan input and no port expected")
    return {"flop": flop, "d": d_net, "q": q_net, "through": through, "d_pins": d_pins, "scan": scan[0],
            "loads": [inst for inst, pin in loads if (inst, pin) != scan[0]],
            "load_pins": [(inst, pin) for inst, pin in loads if (inst, pin) != scan[0]]}


def scan_buffer(layout, inst, pin, depth=0):
    """Whether a buffer input starts a chain of hold buffers that ends on one scan input and nothing else"""
    if pin != "A" or not re.match(r"sg13g2_buf_\d+$", layout.masters.get(inst, "")) or depth > 8:
        return False
    out = layout.pins.get((inst, "X"))
    loads = [(load, load_pin) for load, load_pin in layout.nets.get(out, []) if load != inst]
    return len(loads) == 1 and (loads[0][1] == "SCD" or scan_buffer(layout, *loads[0], depth + 1))


def wire(layout, flop, cluster):
    first, second = f"spare_{cluster}_inv_0", f"spare_{cluster}_inv_1"
    return (sum(layout.distance(inst, first) for inst in flop["d_pins"]) + layout.distance(first, flop["flop"])
            + layout.distance(flop["flop"], second) + sum(layout.distance(second, inst) for inst in flop["loads"]))


def choose(layout, flops, given):
    free = free_clusters(layout)
    if len(set(given.values())) != len(given):
        raise Failure(f"--clusters gives one cluster to two bits: {given}")
    for bit, cluster in given.items():
        if bit not in flops:
            raise Failure(f"--clusters names THRESH[{bit}], which the patch does not change")
        if cluster not in free:
            raise Failure(f"spare cluster {cluster} has no free inverter pair")
    open_bits = [bit for bit in flops if bit not in given]
    taken = set(given.values())
    middle = flops[open_bits[0]]["flop"] if open_bits else None
    near = sorted((cluster for cluster in free if cluster not in taken),
                  key=lambda cluster: layout.distance(f"spare_{cluster}_inv_0", middle))[:CANDIDATES] if middle else []
    best = None
    for clusters in itertools.permutations(near, len(open_bits)):
        total = sum(wire(layout, flops[bit], cluster) for bit, cluster in zip(open_bits, clusters))
        if best is None or total < best[0]:
            best = (total, clusters)
    if open_bits and best is None:
        raise Failure(f"{len(near)} free clusters for {len(open_bits)} THRESH bits")
    chosen = dict(given)
    chosen.update(zip(open_bits, best[1] if best else ()))
    return chosen


# ------------------------------------------------------------------
# Patch text
# ------------------------------------------------------------------

def title(text):
    rule = "# " + "-" * 66
    return ["", rule, f"# {text}", rule, ""]


def write_patch(path, rows, head):
    width = max(len(row[1]) for row in rows if isinstance(row, tuple) and len(row) == 4)
    lines = list(head)
    for row in rows:
        if isinstance(row, str):
            lines.append(row)
        elif len(row) == 2:
            lines.append(f"{row[0]:10s} {row[1]}")
        else:
            lines.append(f"{row[0]:10s} {row[1]:{width}s}  {row[2]:4s} {row[3]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


HEAD = """\
# ------------------------------------------------------------------
# netlist.patch  Trial metal change on the routed pna5
# ------------------------------------------------------------------
# Generated by make metal-patch (eco/trial/netlist_patch.py) from the routed DEF of the release and the
# synthesis of the patched copy against that of the release. Read by flow/metal_eco.tcl, one change a line.
#
# Every flop of the kit resets to 0, so synthesis holds a THRESH bit that resets to 1 as its complement. A bit
# whose reset value turns over keeps its flop, and a pair of spare inverters goes around it, one between the D
# cone and D, one between Q and the loads. The scan chain stays on the flop's own Q, so that no chain link gains
# an inversion. Where hold repair put buffers on the chain link, or a repair buffer sits alone on Q, the flop keeps
# its Q net with the chain, and the other loads move to the second inverter's output instead.
# A metal revision bit moves to the other tie of its pair, and the open output's net moves the
# other way.""".splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--trial-synth", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clusters", default="")
    args = parser.parse_args()

    try:
        given = {}
        for item in filter(None, args.clusters.split(",")):
            bit, cluster = item.split(":")
            given[int(bit)] = int(cluster)
        before, after = thresh_resets(args.base_synth), thresh_resets(args.trial_synth)
        ties_before, ties_after = revision_ties(args.base_synth), revision_ties(args.trial_synth)
        layout = Layout(args.def_path)
        flops = {bit: thresh_bit(layout, bit, before[bit]) for bit in sorted(before, reverse=True)
                 if before[bit] != after[bit]}
        moved = [bit for bit in range(8) if ties_before[bit] != ties_after[bit]]
        if not flops and not moved:
            raise Failure("the two syntheses map THRESH and the metal revision alike")
        chosen = choose(layout, flops, given)

        rows = []
        for bit, flop in flops.items():
            cluster = chosen[bit]
            first, second = f"spare_{cluster}_inv_0", f"spare_{cluster}_inv_1"
            d_new, q_new = f"eco_thresh{bit}_d", f"eco_thresh{bit}_q"
            rows += title(f"THRESH[{bit}], reset {before[bit]} to {after[bit]}, spare cluster {cluster}")
            rows += [("net", d_new), ("net", q_new),
                     ("disconnect", first, "A", f"spare_{cluster}_low"),
                     ("disconnect", second, "A", f"spare_{cluster}_low"),
                     ("disconnect", flop["flop"], "D", flop["d"]),
                     ("connect", first, "A", flop["d"]),
                     ("connect", first, "Y", d_new),
                     ("connect", flop["flop"], "D", d_new)]
            if flop["scan"][1] == "SCD" and not flop["through"]:
                rows += [("disconnect", flop["flop"], "Q", flop["q"]),
                         ("connect", flop["flop"], "Q", q_new),
                         ("connect", second, "A", q_new),
                         ("connect", second, "Y", flop["q"]),
                         ("disconnect", *flop["scan"], flop["q"]),
                         ("connect", *flop["scan"], q_new)]
            else:
                rows += [("connect", second, "A", flop["q"]),
                         ("connect", second, "Y", q_new)]
                for load in flop["load_pins"]:
                    rows += [("disconnect", *load, flop["q"]), ("connect", *load, q_new)]
            print(f"netlist_patch: THRESH[{bit}] on spare cluster {cluster}, "
                  f"{wire(layout, flop, cluster):.0f} um from cell origins")

        for bit in moved:
            used, spare = ties_before[bit], ties_after[bit]
            pins = {"high": "L_HI", "low": "L_LO"}
            used_inst, spare_inst = f"u_metal_rev.u_bit{bit}_{used}", f"u_metal_rev.u_bit{bit}_{spare}"
            bit_net = layout.net(used_inst, pins[used])
            open_net = layout.net(spare_inst, pins[spare])
            if bit_net != f"metal_revision\\[{bit}\\]" or open_net is None or len(layout.nets[open_net]) != 1:
                raise Failure(f"metal revision bit {bit}: {used_inst} drives {bit_net}, {spare_inst} drives "
                              f"{open_net}; the bit's net and an open net of one pin expected")
            rows += title(f"Metal revision bit {bit}, tie-{used} to tie-{spare}")
            rows += [("disconnect", used_inst, pins[used], bit_net),
                     ("disconnect", spare_inst, pins[spare], open_net),
                     ("connect", spare_inst, pins[spare], bit_net),
                     ("connect", used_inst, pins[used], open_net)]
            print(f"netlist_patch: metal revision bit {bit} moves to {spare_inst}")
        write_patch(args.out, rows, HEAD)
    except (Failure, ValueError) as error:
        print(f"netlist_patch: FAIL {error}")
        return 1
    print(f"netlist_patch: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
