#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of the placed pna
# ------------------------------------------------------------------
"""Holds a placed DEF, its synthesized netlist and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py --def PLACED.def --netlist SYNTH.v --lef FILE.. --settings FILE.. [--routed ROUTED.def]

Exit 0 when every target holds, 1 when one fails or an input can't be read.
"""

import argparse
import math
import re
import sys

UTILIZATION = 0.65
UTILIZATION_TOLERANCE = 0.01
OUTLINE_TOLERANCE = 0.011

# Outline: goal die in um2, side ratio, the core's lower-left corner and its grid, in um
GOAL_DIE_AREA = 1857500.0
ASPECT = 1.5
CORE_ORIGIN = (15.36, 15.12)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LEGAL_ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}

# Rows of the plan: wrappers west to east, orientation, place in the core. Every row is flush with the core's
# east edge; the lower row stands at its derived height with its channel kept free of cells.
SRAM_ROWS = {
    "upper": (["window", "bank0", "twiddle", "bank1"], "R0", "top"),
    "lower": (["bank2", "bank3"], "MX", "middle"),
    "power": (["power0", "power1"], "MX", "bottom"),
}
LOWER_ROW_BOTTOM = 650.16
LOWER_CHANNEL = 60.0
HALO = 5.0

PIN_SIDES = [
    (r"clk$|rst_n$|s_axis_", "west"),
    (r"host_clk$|host_rst_n$|m_axis_|trig_", "east"),
    (r"scan_en$|test_mode$|scan_in|scan_out", "south"),
]

# East edge from one end: host clock and reset with the markers, the stream's controls, then the data bus
EAST_OTHERS = {"host_clk", "host_rst_n", "trig_burst_start", "trig_burst_end", "trig_holdover"}
EAST_CONTROLS = {"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tready"}
DATA_BITS = 64

CLOCK_CHAINS = {"clk": [0, 1, 2, 3, 4, 5, 6], "host_clk": [7]}

# Spare clusters: cells by kind, the reach that every standard cell must have to a cluster, in um
SPARE_CELLS = {
    "flop": "sg13g2_sdfbbp_1", "buf": "sg13g2_buf_4", "tiehi": "sg13g2_tiehi", "tielo": "sg13g2_tielo",
    "inv_0": "sg13g2_inv_2", "inv_1": "sg13g2_inv_2", "nand2_0": "sg13g2_nand2_2", "nand2_1": "sg13g2_nand2_2",
    "nor2_0": "sg13g2_nor2_2", "nor2_1": "sg13g2_nor2_2", "mux2": "sg13g2_mux2_2", "a21oi": "sg13g2_a21oi_2",
    "o21ai": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1",
}
SPARE_REACH = 150.0
SPARE_FLOP_PINS = {"D": "low", "SET_B": "high", "RESET_B": "high"}
FILL = re.compile(r"sg13g2_(fill|decap)_")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_lef(paths):
    """Sizes, pin directions and classes of the masters."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}, "class": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


def def_sections(path):
    """The DEF's statements, split into sections by their keywords."""
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) (\d+) ;(.*?)^END \1",
                             text, re.S | re.M):
        statements = [s.strip() for s in match.group(3).split(";") if s.strip()]
        count = int(match.group(2))
        if len(statements) != count:
            raise Failure(f"{path}: {match.group(1)} declares {count} entries and holds {len(statements)}")
        sections[match.group(1)] = statements
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not units or not die or not rows:
        raise Failure(f"{path}: UNITS, DIEAREA or ROW missing")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise Failure(f"{path}: no {needed} section")
    scale = float(units.group(1))
    die = tuple(int(v) / scale for v in die.groups())
    return sections, scale, die, rows


def parse_components(statements, scale):
    components = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise Failure(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }
    return components


def parse_pins(statements, scale):
    pins = {}
    for statement in statements:
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = {
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "special": special,
        }
    return pins


def parse_nets(statements):
    nets = {}
    for statement in statements:
        name = statement.split()[1]
        nets[name] = {
            "terms": re.findall(r"\( (\S+) (\S+) \)", statement),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement)),
        }
    return nets


def read_netlist(path):
    """Instance count by master of the synthesized netlist."""
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise Failure(f"{path}: no cell instance found")
    return counts


def read_settings(paths):
    """The flow's routing layers, the fixed die if any, and repairs that may size cells down."""
    routing = []
    fixed = []
    sizing = []
    for path in paths:
        with open(path) as script:
            for line in script:
                line = line.split("#", 1)[0]
                if re.match(r"\s*repair_timing\b", line) and ("-skip_size_down" not in line or "-recover_power" in line):
                    sizing.append(f"{path}: repair_timing may size cells down")
                match = re.match(r"\s*set\s+fixed_die\s+\{([^}]*)\}", line)
                if match:
                    values = match.group(1).split()
                    if len(values) not in (0, 2):
                        raise Failure(f"{path}: fixed_die holds {len(values)} values, not 0 or 2")
                    fixed.append(tuple(float(v) for v in values))
                for match in re.finditer(r"-(?:signal|clock)\s+(\w+)-(\w+)", line) if "set_routing_layers" in line else []:
                    routing.append((path, match.group(1), match.group(2)))
    if len(fixed) != 1:
        raise Failure(f"{len(fixed)} settings of fixed_die in the flow's settings, 1 expected")
    return routing, fixed[0], sizing


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def scan_twin(master, masters):
    match = re.match(r"sg13g2_(df\w+)$", master)
    if match and "sg13g2_s" + match.group(1) in masters:
        return "sg13g2_s" + match.group(1)
    return master


def check_utilization(netlist, masters, rows, scale, errors, notes):
    cell_area = 0.0
    macro_area = 0.0
    for master, count in netlist.items():
        name = scan_twin(master, masters)
        if name not in masters or not masters[name]["size"]:
            errors.append(f"utilization: no LEF size for {name}")
            continue
        width, height = masters[name]["size"]
        if masters[name]["class"] == "BLOCK":
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    xs = [int(r[0]) / scale for r in rows]
    ys = [int(r[1]) / scale for r in rows]
    widths = [int(r[2]) * int(r[4]) / scale for r in rows]
    core_width = max(x + w for x, w in zip(xs, widths)) - min(xs)
    row_height = sorted(set(ys))
    row_height = row_height[1] - row_height[0] if len(row_height) > 1 else 0.0
    core_height = max(ys) + row_height - min(ys)
    core_area = core_width * core_height
    utilization = (cell_area + macro_area) / core_area
    notes.append(f"utilization {100 * utilization:.2f}% (cells {cell_area:.0f} um2 as scan flops, "
                 f"SRAMs {macro_area:.0f} um2, core {core_width:.2f} x {core_height:.2f} um)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        errors.append(f"utilization {100 * utilization:.2f}% is more than one point from {100 * UTILIZATION:.0f}%")
    return (min(xs), min(ys), core_width, core_height), cell_area + macro_area


def check_macros(components, masters, core, blockages, errors, notes):
    core_x, core_y, core_width, core_height = core
    found = {}
    for name, component in components.items():
        info = masters.get(component["master"])
        if not info or info["class"] != "BLOCK":
            continue
        for row, (wrappers, _, _) in SRAM_ROWS.items():
            for wrapper in wrappers:
                if re.search(rf"(^|[./]){wrapper}[./]", name):
                    found.setdefault(wrapper, []).append((name, component, info))
        if component["place"] is None:
            errors.append(f"macro {name} is not placed")
            continue
        orient = component["place"][2]
        if orient not in LEGAL_ORIENTATIONS:
            errors.append(f"macro {name} has orientation {orient}; only R0, MX, MY and R180 keep its supply pins upright")
        if component["halo"] is None or min(component["halo"]) <= 0:
            errors.append(f"macro {name} has no halo")

    centres = {}
    for row, (wrappers, orient, place) in SRAM_ROWS.items():
        for wrapper in wrappers:
            entries = found.get(wrapper, [])
            if len(entries) != 1:
                errors.append(f"{len(entries)} SRAMs found for {wrapper}")
                continue
            name, component, info = entries[0]
            x, y, def_orient = component["place"]
            if LEGAL_ORIENTATIONS.get(def_orient) != orient:
                errors.append(f"{wrapper} is {LEGAL_ORIENTATIONS.get(def_orient, def_orient)}, planned {orient}")
            width, height = info["size"]
            centres[wrapper] = (x + width / 2, y + height / 2, x, x + width, y, y + height)

        placed = [centres[w] for w in wrappers if w in centres]
        if len(placed) != len(wrappers):
            continue
        if any(a[3] > b[2] + 1e-6 for a, b in zip(placed, placed[1:])):
            errors.append(f"{row} row is not in the planned order west to east: {', '.join(wrappers)}")
        if len({round(p[4], 3) for p in placed}) != 1:
            errors.append(f"{row} row is not aligned")
        bottom = placed[0][4] - core_y
        top = core_y + core_height - placed[0][5]
        if place == "top" and top > 3.78 + 1e-6:
            errors.append(f"{row} row ends {top:.2f} um under the core's top edge")
        if place == "bottom" and bottom > 1e-6:
            errors.append(f"{row} row starts {bottom:.2f} um over the core's bottom edge")
        span = placed[-1][3] - placed[0][2]
        east_gap = core_x + core_width - placed[-1][3]
        if east_gap > 0.5:
            errors.append(f"{row} row ends {east_gap:.2f} um short of the core's east edge")
        notes.append(f"{row} row spans {span:.2f} um from x {placed[0][2] - core_x:.2f}")

    lower = [centres[w] for w in SRAM_ROWS["lower"][0] if w in centres]
    if len(lower) == 2:
        bottom, top = lower[0][4], lower[0][5]
        if abs(bottom - core_y - LOWER_ROW_BOTTOM) > 0.01:
            errors.append(f"lower row: bottom at {bottom - core_y:.2f} um, derived {LOWER_ROW_BOTTOM:.2f} um")
        west, east = lower[0][3], lower[1][2]
        if abs(east - west - LOWER_CHANNEL) > 0.5:
            errors.append(f"lower row: channel of {east - west:.2f} um, derived {LOWER_CHANNEL:.0f} um")
        covered = any(b[0] <= west + 0.5 and b[2] >= east - 0.5 and b[1] <= bottom + 0.5 and b[3] >= top - 0.5
                      for b in blockages)
        if not covered:
            errors.append(f"lower row: no placement blockage over x {west:.2f} to {east:.2f}")
    return centres


def check_pins(pins, die, core, centres, errors):
    """Pin edges and bands: east pins between the power and lower rows, test ports west of the power row."""
    if not all(w in centres for w in ("power0", "bank2")):
        errors.append("pins: the power and lower rows are not both placed, so the bands are unknown")
        return
    band_low = centres["power0"][5] + HALO
    band_high = centres["bank2"][4] - HALO
    south_limit = centres["power0"][2] - HALO
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            errors.append(f"pin {name} is not placed")
            continue
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                errors.append(f"pin {name} is on {layer}, above {TOP_SIGNAL_LAYER}")
        x, y = pin["place"]
        side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 \
            else "north" if y >= die[3] - 1 else "inside"
        base = re.sub(r"\\?\[.*", "", name)
        wanted = next((s for pattern, s in PIN_SIDES if re.match(pattern, base)), None)
        if wanted is None:
            errors.append(f"pin {name} is not in the port table")
            continue
        if side != wanted:
            errors.append(f"pin {name} is on the {side} edge, planned {wanted}")
        elif wanted == "east" and not band_low - 1 <= y <= band_high + 1:
            errors.append(f"pin {name} at y {y:.2f} is outside the middle band")
        elif wanted == "west" and abs(y - die_height / 2) > die_height / 6:
            errors.append(f"pin {name} at y {y:.2f} is away from the correlator's height")
        elif wanted == "south" and x > south_limit:
            errors.append(f"pin {name} at x {x:.2f} is not under the west zone")


def planned_outline(area, fixed, notes):
    """Die and core as the floorplan sets them: the fixed die, or 3:2 at 65% of the area capped at the goal."""
    core_x, core_y = CORE_ORIGIN
    if fixed:
        die_width, die_height = fixed
        kind = "fixed"
    else:
        needed = area / UTILIZATION
        b = -(2.0 * core_x + 2.0 * ASPECT * core_y)
        c = 4.0 * core_x * core_y - needed
        die_height = (-b + math.sqrt(b * b - 4.0 * ASPECT * c)) / (2.0 * ASPECT)
        kind = "derived"
        if ASPECT * die_height * die_height > GOAL_DIE_AREA:
            die_height = math.sqrt(GOAL_DIE_AREA / ASPECT)
            kind = "goal"
        die_height = math.floor(die_height * 100.0) / 100.0
        die_width = math.floor(ASPECT * die_height * 100.0) / 100.0
    core_width = math.floor((die_width - 2.0 * core_x) / SITE_WIDTH + 1e-6) * SITE_WIDTH
    core_height = math.floor((die_height - 2.0 * core_y) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
    notes.append(f"{kind} outline: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    return (0.0, 0.0, die_width, die_height), (core_x, core_y, core_width, core_height)


def check_outline(die, core, planned, errors, notes):
    planned_die, planned_core = planned
    width, height = die[2] - die[0], die[3] - die[1]
    notes.append(f"die {width:.2f} x {height:.2f} um ({width * height:.0f} um2), core {core[2]:.2f} x {core[3]:.2f} um "
                 f"at {core[0]:.2f} {core[1]:.2f}")
    if width * height > GOAL_DIE_AREA:
        errors.append(f"die area {width * height:.0f} um2 is over the goal of {GOAL_DIE_AREA:.0f} um2")
    if abs(width / height - ASPECT) > 0.001:
        errors.append(f"die {width:.2f} x {height:.2f} um is not 3:2")
    if any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(die, planned_die)):
        errors.append(f"die {die} differs from the planned outline {planned_die}")
    if any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(core, planned_core)):
        errors.append(f"core {tuple(round(v, 3) for v in core)} differs from the planned core "
                      f"{tuple(round(v, 3) for v in planned_core)}")


def check_bus_order(pins, die, errors, notes):
    """The east edge's pins, south to north, as one run in bus order from either end."""
    east = sorted((pin["place"][1], name) for name, pin in pins.items()
                  if not pin["special"] and pin["place"] and pin["place"][0] >= die[2] - 1)
    names = [re.sub(r"\\", "", name) for _, name in east]
    if not names:
        errors.append("east edge: no pin")
        return
    if names and not names[0].startswith("m_axis_tdata["):
        names.reverse()
    data = []
    for name in names:
        match = re.fullmatch(r"m_axis_tdata\[(\d+)\]", name)
        if not match:
            break
        data.append(int(match.group(1)))
    rest = names[len(data):]
    if len(data) != DATA_BITS:
        errors.append(f"east edge: {len(data)} data bits in one run from the bus end, {DATA_BITS} expected")
    if data and data[0] == DATA_BITS - 1:
        data.reverse()
    for position, bit in enumerate(data):
        if bit != position:
            errors.append(f"east edge: m_axis_tdata[{bit}] stands where m_axis_tdata[{position}] belongs")
            break
    controls = rest[:len(EAST_CONTROLS)]
    others = rest[len(EAST_CONTROLS):]
    if set(controls) != EAST_CONTROLS:
        errors.append(f"east edge: {', '.join(controls)} follow the data bus, not the stream's controls")
    if set(controls) != EAST_CONTROLS or set(others) != EAST_OTHERS:
        others = others[:6] + (["..."] if len(others) > 6 else [])
    if set(others) != EAST_OTHERS:
        errors.append(f"east edge: {', '.join(others)} follow the controls, not the markers and host clock and reset")
    notes.append(f"east edge: {len(names)} pins, a run of {len(data)} data bits, then "
                 f"{len(controls)} controls and {len(others)} others")


def check_layers(nets, routing, errors):
    order = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
    for path, low, high in routing:
        for layer in (low, high):
            if layer not in SIGNAL_LAYERS:
                errors.append(f"{path}: routing layer {layer} is outside Metal1 to Metal5")
    if not routing:
        errors.append("no set_routing_layers in the flow's settings")
    for name, net in nets.items():
        above = [layer for layer in net["layers"] if layer in order and order.index(layer) > 4]
        if above:
            errors.append(f"net {name} is routed on {', '.join(sorted(above))}")


def clock_of(net_name, nets, components, masters, drivers, seen=None):
    """The clock port behind a clock net, through buffers, inverters and clock gates."""
    seen = seen or set()
    if net_name in seen:
        return None
    seen.add(net_name)
    for inst, pin in nets[net_name]["terms"]:
        if inst == "PIN":
            return pin
    inst, pin = drivers.get(net_name, (None, None))
    if inst is None:
        return None
    master = components[inst]["master"]
    source = "CLK" if "CLK" in masters[master]["pins"] else "A"
    for other, net in nets_of(inst):
        if other == source:
            return clock_of(net, nets, components, masters, drivers, seen)
    return None


PIN_NETS = {}


def nets_of(inst):
    return PIN_NETS.get(inst, [])


def check_chains(components, nets, masters, errors, notes):
    drivers = {}
    for net_name, net in nets.items():
        for inst, pin in net["terms"]:
            if inst == "PIN":
                continue
            PIN_NETS.setdefault(inst, []).append((pin, net_name))
            master = components.get(inst, {}).get("master")
            if master and masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net_name] = (inst, pin)

    scan_flops = {name for name, c in components.items()
                  if "SCD" in masters.get(c["master"], {}).get("pins", {})}
    if not scan_flops:
        errors.append("no scan flop in the placed design")
        return
    plain = [name for name, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    if plain:
        errors.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")

    def net_at(inst, pin):
        return next((net for p, net in nets_of(inst) if p == pin), None)

    def behind_buffers(net):
        """Loads of a net and of the buffers and inverters that repair put on it, with the inversions on the way."""
        loads = {}
        frontier = [(net, 0)]
        for _ in range(12):
            following = []
            for name, inverted in frontier:
                if name is None:
                    continue
                for inst, pin in nets[name]["terms"]:
                    loads.setdefault((inst, pin), inverted)
                    master = components.get(inst, {}).get("master", "")
                    if re.match(r"sg13g2_buf_", master) and pin == "A":
                        following.append((net_at(inst, "X"), inverted))
                    elif re.match(r"sg13g2_inv_", master) and pin == "A":
                        following.append((net_at(inst, "Y"), 1 - inverted))
            frontier = following
        return loads

    domain = {}
    for flop in scan_flops:
        clock_net = net_at(flop, "CLK")
        domain[flop] = clock_of(clock_net, nets, components, masters, drivers) if clock_net else None

    chained = set()
    lengths = {}
    inversions = 0
    for clock, chains in CLOCK_CHAINS.items():
        for chain in chains:
            net = next((n for n, v in nets.items() if ("PIN", f"scan_in[{chain}]") in v["terms"]), None)
            order = []
            while net is not None:
                reached = behind_buffers(net)
                loads = [(i, p) for i, p in reached if p == "SCD" and i in scan_flops]
                if len(loads) != 1:
                    break
                flop = loads[0][0]
                if flop in chained:
                    errors.append(f"chain {chain}: {flop} is in two chains")
                    break
                chained.add(flop)
                order.append(flop)
                inversions += reached[loads[0]]
                net = net_at(flop, "Q")
            lengths[chain] = len(order)
            if not order:
                errors.append(f"chain {chain}: scan_in[{chain}] reaches no scan flop")
                continue
            wrong = [f for f in order if domain[f] != clock]
            if wrong:
                errors.append(f"chain {chain}: {len(wrong)} flops not on {clock}, such as {wrong[0]} on {domain[wrong[0]]}")
            # The last flop reaches scan_out through wires or buffers only.
            reached = ("PIN", f"scan_out[{chain}]") in behind_buffers(net_at(order[-1], "Q"))
            if not reached:
                errors.append(f"chain {chain}: its last flop {order[-1]} does not reach scan_out[{chain}]")
            last = order[-1]
            data = net_at(last, "D")
            source = drivers.get(data)
            if source and re.match(r"sg13g2_tie", components[source[0]]["master"]):
                errors.append(f"chain {chain}: ends on {last}, a reset synchronizer's first stage")
            elif source and source[0] in domain and domain[source[0]] != clock:
                errors.append(f"chain {chain}: ends on {last}, a synchronizer's first stage")
        counts = [lengths.get(c, 0) for c in chains]
        total = sum(1 for f in scan_flops if domain[f] == clock)
        if sum(counts) != total:
            errors.append(f"{clock}: chains hold {sum(counts)} of its {total} scan flops")
        if counts and max(counts) - min(counts) > 1:
            errors.append(f"{clock}: chains are not balanced: {counts}")
    notes.append("chains " + ", ".join(f"{c}: {lengths.get(c, 0)}" for c in sorted(lengths))
                 + f"; {inversions} links pass an odd number of inverters")
    unclocked = [f for f in scan_flops if domain[f] not in CLOCK_CHAINS]
    if unclocked:
        errors.append(f"{len(unclocked)} scan flops on no known clock, such as {unclocked[0]}")


def cell_area(component, masters):
    width, height = masters[component["master"]]["size"]
    return width * height


def check_spares(components, nets, masters, routed, errors, notes):
    """Spare clusters: contents, ties, reach, and each flop on an ungated clock of its domain."""
    clusters = {}
    for name, component in components.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if not clusters:
        errors.append("spares: no spare cluster in the layout")
        return

    drivers = {}
    for net_name, net in nets.items():
        for inst, pin in net["terms"]:
            if inst != "PIN" and masters.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net_name] = (inst, pin)

    centres = []
    area = 0.0
    for index, cells in sorted(clusters.items()):
        if set(cells) != set(SPARE_CELLS):
            missing = sorted(set(SPARE_CELLS) - set(cells))
            errors.append(f"spares: cluster {index} lacks {', '.join(missing) or 'nothing'} and has "
                          f"{', '.join(sorted(set(cells) - set(SPARE_CELLS))) or 'nothing'} more")
            continue
        xs = []
        ys = []
        for kind, name in cells.items():
            component = components[name]
            if component["master"] != SPARE_CELLS[kind]:
                errors.append(f"spares: {name} is {component['master']}, planned {SPARE_CELLS[kind]}")
            if component["place"] is None:
                errors.append(f"spares: {name} is not placed")
                continue
            width, height = masters[component["master"]]["size"]
            xs += [component["place"][0], component["place"][0] + width]
            ys += [component["place"][1], component["place"][1] + height]
            area += width * height
            if component["status"] not in ("FIRM", "FIXED"):
                errors.append(f"spares: {name} is {component['status']}, not fixed")
            pins = dict(nets_of(name))
            for pin, direction in masters[component["master"]]["pins"].items():
                net = pins.get(pin)
                if kind == "flop" or direction not in ("INPUT", "OUTPUT") or pin in ("VDD", "VSS"):
                    continue
                if kind in ("tielo", "tiehi"):
                    wanted = f"spare_{index}_{'low' if kind == 'tielo' else 'high'}"
                else:
                    wanted = f"spare_{index}_low" if direction == "INPUT" else None
                if net != wanted:
                    errors.append(f"spares: {name}/{pin} is on {net or 'no net'}, planned {wanted or 'open'}")
        if xs:
            centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

        flop = cells["flop"]
        pins = dict(nets_of(flop))
        for pin, tie in SPARE_FLOP_PINS.items():
            if pins.get(pin) != f"spare_{index}_{tie}":
                errors.append(f"spares: {flop}/{pin} is on {pins.get(pin) or 'no net'}, planned spare_{index}_{tie}")
        if not pins.get("SCE") or ("PIN", "scan_en") not in behind_drivers(pins["SCE"], nets, components, drivers):
            errors.append(f"spares: {flop}/SCE does not come from scan_en")
        path = clock_path(pins.get("CLK"), nets, components, masters, drivers)
        gates = [inst for inst in path if re.match(r"sg13g2_\w*lgcp", components[inst]["master"])]
        branch = [inst for inst in path if inst.startswith("sram_clock")]
        if gates or branch:
            errors.append(f"spares: {flop} is clocked behind {(gates + branch)[0]}")

    spares = {name for cells in clusters.values() for name in cells.values()}
    farthest = 0.0
    where = None
    for name, component in components.items():
        info = masters.get(component["master"], {})
        if name in spares or info.get("class") != "CORE" or FILL.match(component["master"]) \
                or component["place"] is None:
            continue
        width, height = info["size"]
        x = component["place"][0] + width / 2
        y = component["place"][1] + height / 2
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else float("inf")
        if nearest > farthest:
            farthest = nearest
            where = (name, x, y)
    notes.append(f"spares: {len(clusters)} clusters, {len(spares)} cells, {area:.0f} um2; farthest standard cell "
                 f"{farthest:.1f} um from a cluster ({where[0] if where else 'none'})")
    if farthest > SPARE_REACH:
        errors.append(f"spares: standard cell {where[0]} at {where[1]:.1f} {where[2]:.1f} is {farthest:.1f} um from "
                      f"the nearest spare cluster, over {SPARE_REACH:.0f}")
    if routed:
        total = sum(cell_area(c, masters) for c in routed.values()
                    if masters.get(c["master"], {}).get("class") == "CORE" and not FILL.match(c["master"]))
        notes.append(f"spares: {area:.0f} um2 is {100 * area / total:.2f}% of the routed cell area of {total:.0f} um2")


def behind_drivers(net, nets, components, drivers, depth=16):
    """Terms met walking from a net up through its buffers and inverters."""
    terms = set()
    for _ in range(depth):
        if net not in nets:
            break
        terms.update(nets[net]["terms"])
        driver = drivers.get(net)
        if not driver or not re.match(r"sg13g2_(buf|inv)_", components[driver[0]]["master"]):
            break
        net = dict(nets_of(driver[0])).get("A")
    return terms


def clock_path(net, nets, components, masters, drivers):
    """Instances from a clock pin's net up to the port."""
    path = []
    for _ in range(64):
        if net is None or net not in nets or any(inst == "PIN" for inst, _ in nets[net]["terms"]):
            break
        driver = drivers.get(net)
        if driver is None:
            break
        path.append(driver[0])
        source = "CLK" if "CLK" in masters[components[driver[0]]["master"]]["pins"] else "A"
        net = dict(nets_of(driver[0])).get(source)
    return path


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--routed", help="routed DEF, for the spares' share of the routed cell area")
    args = parser.parse_args()

    errors = []
    notes = []
    try:
        masters = read_lef(args.lef)
        sections, scale, die, rows = def_sections(args.def_path)
        components = parse_components(sections["COMPONENTS"], scale)
        pins = parse_pins(sections["PINS"], scale)
        nets = parse_nets(sections["NETS"])
        blockages = []
        for statement in sections.get("BLOCKAGES", []):
            match = re.match(r"- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                blockages.append(tuple(int(v) / scale for v in match.groups()))
        netlist = read_netlist(args.netlist)
        routing, fixed, sizing = read_settings(args.settings)
        errors.extend(sizing)
        unknown = [c["master"] for c in components.values() if c["master"] not in masters]
        if unknown:
            raise Failure(f"{len(unknown)} components of masters without LEF, such as {unknown[0]}")

        core, area = check_utilization(netlist, masters, rows, scale, errors, notes)
        check_outline(die, core, planned_outline(area, fixed, notes), errors, notes)
        centres = check_macros(components, masters, core, blockages, errors, notes)
        check_pins(pins, die, core, centres, errors)
        check_bus_order(pins, die, errors, notes)
        check_layers(nets, routing, errors)
        check_chains(components, nets, masters, errors, notes)
        routed = None
        if args.routed:
            routed_sections, routed_scale, _, _ = def_sections(args.routed)
            routed = parse_components(routed_sections["COMPONENTS"], routed_scale)
        check_spares(components, nets, masters, routed, errors, notes)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 1

    for note in notes:
        print(f"check_floorplan: {note}")
    for error in errors:
        print(f"check_floorplan: FAIL {error}")
    print(f"check_floorplan: {'FAIL' if errors else 'PASS'} ({len(errors)} failures)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
