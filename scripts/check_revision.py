#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_revision.py  Metal revision ties in a gate netlist
# ------------------------------------------------------------------
"""Finds the 16 tie cells of u_metal_rev in a flat gate netlist and reads the metal revision from their wiring.

Usage: check_revision.py --netlist FILE.v --expect 0xNN --lib FILE.lib [--lib FILE.lib]... [--top NAME]

Bit i has the tie-high u_metal_rev.u_bit<i>_high and the tie-low u_metal_rev.u_bit<i>_low. Exactly one of the
two drives the bit net, the net has a load beyond the ties, no other cell drives it, and the tie that the bit does
not use drives no load. Where the netlist keeps the names metal_revision[i], each of them must be driven by a tie
of pair i alone. A literal constant at any cell pin is a fault too, since synthesis and the router give every
constant a tie cell, so one found there stands in place of a net such as a folded revision bit. The Liberty files
give the pin directions and the value of each tie. Exit 0 when nothing is wrong and the revision equals --expect,
1 otherwise or when the netlist or a Liberty file can't be read.
"""

import argparse
import re
import sys

BITS      = 8
TIE_NAME  = re.compile(r"(?:^|[./])u_metal_rev[./]u_bit(\d+)_(high|low)$")
BIT_NAMES = re.compile(r"^(?:u_readout[./]|u_metal_rev[./])?(?:metal_)?revision\[(\d+)\]$")
SIDES     = {"high": 1, "low": 0}


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def read_liberty(paths):
    """Direction of every pin and bus of every cell, and the constant function of one-pin tie cells"""
    directions = {}
    constants = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {path}: {error}")
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = None
                directions.setdefault(cell, {})
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"\s*([01])\s*"', line)
            if match and cell and pin:
                constants[(cell, pin)] = int(match.group(1))
        if not directions:
            raise Failure(f"{path}: no cell found")
    return directions, constants


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>[()\[\]{},;:.#=])
""", re.S | re.X)


def tokens(text, path):
    found = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: unreadable text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            found.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return found


def literal_bits(text):
    """Bits of a literal, most significant first"""
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [str((int(text) >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            bits += digit * width if digit in "xz?" else bin(int(digit, 16))[2:].zfill(width)
    size = int(size) if size else max(32, len(bits))
    bits = bits[-size:].rjust(size, "0")
    return list(bits)


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {path}: {error}")
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.items = tokens(text, path)
        self.place = 0
        self.read_module(top)

    # Token stream
    def peek(self, offset=0):
        index = self.place + offset
        return self.items[index] if index < len(self.items) else ("end", "", -1)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise Failure(f"{self.path}:{item[2]}: expected {value or 'more text'}, found {item[1]!r}")
        self.place += 1
        return item

    # Nets joined by assign statements
    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def read_module(self, top):
        while True:
            kind, value, line = self.take()
            if value == "module" and self.peek()[1] == top:
                break
        self.take(top)
        depth = 0
        while True:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"
            if value == ";" and depth == 0:
                break
        while self.peek()[1] != "endmodule":
            self.read_statement()

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def read_statement(self):
        kind, value, line = self.peek()
        if kind == "end":
            raise Failure(f"{self.path}: no endmodule")
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            if self.peek()[1] in ("wire", "reg", "logic"):
                self.take()
            span = self.read_range()
            while True:
                name = self.take()[1]
                self.ranges[name] = span
                if value in ("input", "output", "inout"):
                    self.ports[name] = value
                if self.take()[1] == ";":
                    break
            return
        if value == "assign":
            self.take()
            left = self.read_expression()
            self.take("=")
            right = self.read_expression()
            self.take(";")
            if len(left) != len(right):
                raise Failure(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.join(first, second)
            return
        if kind != "name":
            raise Failure(f"{self.path}:{line}: unread statement at {value!r}")
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise Failure(f"{self.path}:{line}: array of instances {name}")
        self.take("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = self.read_expression() if self.peek()[1] != ")" else []
                self.take(")")
            else:
                pins[position] = self.read_expression()
            position += 1
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise Failure(f"{self.path}:{line}: instance {name} twice")
        self.instances[name] = (cell, pins, line)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"

    def read_expression(self):
        """Bits of an expression, most significant first; constants as 1'b0, 1'b1, 1'bx"""
        kind, value, line = self.take()
        if value == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.read_expression()
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.read_expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.read_expression()
            self.take("}")
            return bits
        if kind == "number":
            return [f"1'b{bit}" for bit in literal_bits(value)]
        if kind != "name":
            raise Failure(f"{self.path}:{line}: unread expression at {value!r}")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        span = self.ranges.get(value)
        if span is None:
            return [value]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def pin_bits(pin, bits, directions, cell):
    """(pin name, direction) of each connected bit, a bus counted from its lowest bit"""
    known = directions.get(cell)
    result = []
    for offset, net in enumerate(reversed(bits)):
        bit_pin = pin if len(bits) == 1 else f"{pin}[{offset}]"
        direction = None
        if known is not None:
            direction = known.get(bit_pin, known.get(pin))
        result.append((bit_pin, direction, net))
    return result


def check(netlist, directions, constants):
    faults = []
    drivers = {}
    loads = {}
    unknown = set()

    for name, kind in netlist.ports.items():
        span = netlist.ranges[name]
        bits = [name] if span is None else [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
        for bit in bits:
            net = netlist.find(bit)
            if kind == "input":
                drivers.setdefault(net, []).append(f"port {bit}")
            else:
                loads.setdefault(net, []).append(f"port {bit}")

    for name, (cell, pins, line) in netlist.instances.items():
        for pin, bits in pins.items():
            for bit_pin, direction, bit in pin_bits(str(pin), bits, directions, cell):
                net = netlist.find(bit)
                if net.startswith("1'b"):
                    faults.append(f"constant {net} at {name}.{bit_pin}, where a tie cell's net belongs")
                    continue
                if direction is None:
                    unknown.add((name, cell, bit_pin, net))
                elif direction == "output":
                    drivers.setdefault(net, []).append(f"{name}.{bit_pin}")
                else:
                    loads.setdefault(net, []).append(f"{name}.{bit_pin}")

    # Ties of each pair
    ties = {}
    for name, (cell, pins, line) in netlist.instances.items():
        match = TIE_NAME.search(name)
        if not match:
            continue
        bit, side = int(match.group(1)), match.group(2)
        if bit >= BITS:
            faults.append(f"{name}: bit {bit} is beyond the {BITS} of the revision")
            continue
        outputs = [(pin, value) for (lib_cell, pin), value in constants.items() if lib_cell == cell]
        if len(outputs) != 1 or outputs[0][1] != SIDES[side]:
            faults.append(f"{name} is {cell}, not a tie cell giving {SIDES[side]}")
            continue
        pin = outputs[0][0]
        bits = pins.get(pin, [])
        net = netlist.find(bits[0]) if bits else None
        ties[(bit, side)] = (name, net)

    # Cells of unknown pins are judged only where they touch a revision net
    revision_nets = {net for name, net in ties.values() if net}
    for name, cell, pin, net in sorted(unknown):
        if net in revision_nets:
            faults.append(f"{name} ({cell}) on net {net} is in no Liberty given")

    value = 0
    table = []
    for bit in range(BITS):
        pair = {side: ties.get((bit, side)) for side in SIDES}
        missing = [side for side in SIDES if pair[side] is None]
        for side in missing:
            faults.append(f"bit {bit}: tie u_metal_rev.u_bit{bit}_{side} is missing")
        if missing:
            table.append((bit, "-", "-", "-"))
            continue
        high_name, high_net = pair["high"]
        low_name, low_net = pair["low"]
        if high_net is not None and high_net == low_net:
            faults.append(f"bit {bit}: both ties of its pair drive net {high_net}")
            table.append((bit, "-", high_net, "-"))
            continue
        used = [(side, name, net) for side, (name, net) in pair.items() if net is not None and loads.get(net, [])]
        if not used:
            faults.append(f"bit {bit}: no load beyond the ties of its pair ({high_name} on {high_net or 'no net'}, "
                          f"{low_name} on {low_net or 'no net'})")
            table.append((bit, "-", "-", "-"))
            continue
        if len(used) == 2:
            faults.append(f"bit {bit}: both ties of its pair drive loads ({high_net}: {len(loads[high_net])}, "
                          f"{low_net}: {len(loads[low_net])})")
            table.append((bit, "both", "-", "-"))
            continue
        side, name, net = used[0]
        others = [driver for driver in drivers.get(net, []) if driver.rsplit(".", 1)[0] != name]
        if others:
            faults.append(f"bit {bit}: net {net} is driven by {name} and by {', '.join(others[:4])}")
        value |= SIDES[side] << bit
        table.append((bit, name, net, ", ".join(loads[net])))

    # Bit nets by name, where the netlist keeps them
    named = {}
    for alias in set(drivers) | set(loads) | set(netlist.parent):
        match = BIT_NAMES.match(alias)
        if match:
            named.setdefault(int(match.group(1)), set()).add(netlist.find(alias))
    for bit, nets in sorted(named.items()):
        for net in nets:
            sources = drivers.get(net, [])
            own = [source for source in sources
                   if TIE_NAME.search(source.rsplit(".", 1)[0])
                   and int(TIE_NAME.search(source.rsplit(".", 1)[0]).group(1)) == bit]
            if len(sources) != 1 or len(own) != 1:
                faults.append(f"bit {bit}: net {net} is driven by {', '.join(sources) or 'nothing'}, "
                              f"not by one tie of pair {bit}")

    return value, table, sorted(named), faults


def main():
    parser = argparse.ArgumentParser(description="Metal revision ties in a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="pna")
    arguments = parser.parse_args()

    try:
        expect = int(arguments.expect, 0)
        directions, constants = read_liberty(arguments.lib)
        netlist = Netlist(arguments.netlist, arguments.top)
        value, table, named, faults = check(netlist, directions, constants)
    except (Failure, ValueError) as error:
        print(f"check_revision: FAIL {error}")
        return 1

    print(f"check_revision: {arguments.netlist}, {len(netlist.instances)} instances")
    print(f"{'bit':>3}  {'tie':28}  {'net':20}  loads")
    for bit, tie, net, readers in table:
        print(f"{bit:>3}  {tie:28}  {net:20}  {readers}")
    if len(named) != BITS:
        print(f"check_revision: note: {len(named)} of the {BITS} bit nets keep their names, the others are "
              f"judged by their ties alone")
    print(f"check_revision: metal revision 0x{value:02X} from the ties")
    if value != expect:
        faults.append(f"metal revision 0x{value:02X}, expected 0x{expect:02X}")
    for fault in faults:
        print(f"check_revision: FAIL {fault}")
    if faults:
        return 1
    print("check_revision: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
