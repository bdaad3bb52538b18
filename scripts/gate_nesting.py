#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_nesting.py  Clock gates behind other clock gates
# ------------------------------------------------------------------
"""Fails when a clock gate lies in the clock fan-in of another gate's CLK pin, or when a gate's CLK is reached from
no clock port. Otherwise lists every gate with the registers and SRAMs below it.

Usage: gate_nesting.py [--clock PORT]... NETLIST.v

The clock ports are clk and host_clk unless --clock names others. The fan-in is followed through buffers,
inverters and gates. Exit 1 on a nested or unclocked gate, on a netlist that can't be read, and on a netlist
without gates.
"""

import argparse
import re
import sys
from collections import defaultdict, deque

CLOCK_PORTS = ("clk", "host_clk")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

BUFFER   = re.compile(r"^sg13g2_(?:buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
GATE     = re.compile(r"lgcp")
FLOP     = re.compile(r"^sg13g2_s?df")
LATCH    = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
SRAM     = re.compile(r"^RM_IHPSG13_")

# Input and output pin of the cells that a clock passes through, and the clock pins of its loads
PASSES = {"buffer": ("A", "X"), "inverter": ("A", "Y"), "gate": ("CLK", "GCLK")}
CLOCK_PINS = {"flop": ("CLK",), "latch": ("GATE", "GATE_N"), "sram": ("A_CLK",)}


def cell_kind(cell):
    if GATE.search(cell):
        return "gate"
    if BUFFER.match(cell):
        return "buffer"
    if INVERTER.match(cell):
        return "inverter"
    if FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "latch"
    if SRAM.match(cell):
        return "sram"
    return "other"


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>[()\[\]{},;:.#=])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def tokens(text, path):
    found = []
    position = 0
    line = 1
    length = len(text)
    match_token = TOKEN.match
    while position < length:
        match = match_token(text, position)
        if not match:
            raise Failure(f"{path}:{line}: unreadable text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space" or kind == "comment":
            line += value.count("\n")
        elif kind == "escaped":
            found.append(("name", value[1:], line))
        else:
            found.append((kind, value, line))
        position = match.end()
    return found


class Netlist:
    """One flat module: cells, their pins, and every pin on each net"""

    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {path}: {error}")
        self.path = path
        self.module = None
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.lines = {}
        self.parent = {}
        self.items = tokens(text, path)
        self.place = 0
        self.read_module()
        if self.parent:
            for instance, pins in self.pins.items():
                self.pins[instance] = {pin: self.find(net) for pin, net in pins.items()}
        self.loads = defaultdict(list)
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if not net.startswith("1'b"):
                    self.loads[net].append((instance, pin))
        self.kinds = {instance: cell_kind(cell) for instance, cell in self.cells.items()}

    # Token stream
    def peek(self, offset=0):
        index = self.place + offset
        return self.items[index] if index < len(self.items) else ("end", "", -1)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            line = item[2] if item[2] > 0 else self.items[-1][2] if self.items else 1
            raise Failure(f"{self.path}:{line}: expected {value or 'more text'}, found {item[1]!r}")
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
        if second.startswith("1'b") or second in self.ports:
            first, second = second, first
        self.parent[second] = first

    def read_module(self):
        if self.peek()[1] != "module":
            kind, value, line = self.peek()
            raise Failure(f"{self.path}:{max(line, 1)}: no module at the start, found {value!r}")
        self.take("module")
        self.module = self.take()[1]
        depth = 0
        while True:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"
            if value == ";" and depth == 0:
                break
        while self.peek()[1] != "endmodule":
            self.read_statement()
        self.take("endmodule")
        if self.peek()[0] != "end":
            raise Failure(f"{self.path}:{self.peek()[2]}: a second module {self.peek(1)[1]!r}; only flat netlists "
                          f"are read")
        if not self.cells:
            raise Failure(f"{self.path}: module {self.module} holds no cell")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.read_integer()
        self.take(":")
        low = self.read_integer()
        self.take("]")
        return high, low

    def read_integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise Failure(f"{self.path}:{line}: expected a bit index, found {value!r}")
        return int(value)

    def read_statement(self):
        kind, value, line = self.peek()
        if kind == "end":
            raise Failure(f"{self.path}: no endmodule")
        if value in DECLARATIONS:
            self.take()
            if self.peek()[1] in ("wire", "reg", "logic"):
                self.take()
            span = self.read_range()
            while True:
                name = self.take()[1]
                self.ranges[name] = span
                if value in ("input", "output", "inout"):
                    self.ports[name] = value
                if self.peek()[1] == "=":
                    self.take("=")
                    self.assign(self.expand(name, span), self.read_expression(), line)
                if self.take()[1] == ";":
                    break
            return
        if value == "assign":
            self.take()
            while True:
                left = self.read_expression()
                self.take("=")
                self.assign(left, self.read_expression(), line)
                if self.take()[1] == ";":
                    break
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
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise Failure(f"{self.path}:{self.peek()[2]}: {name} is connected by position, not by pin name")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.read_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise Failure(f"{self.path}:{line}: instance {name} twice")
        self.cells[name] = cell
        self.pins[name] = pins
        self.lines[name] = line

    def assign(self, left, right, line):
        if len(left) != len(right):
            raise Failure(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
        for first, second in zip(left, right):
            self.join(first, second)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"

    def expand(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression(self):
        """Bits of an expression, most significant first, constants as 1'b0, 1'b1 or 1'bx"""
        kind, value, line = self.take()
        if value == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.read_integer()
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
            high = self.read_integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.read_integer()
                self.take("]")
                return self.expand(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        return self.expand(value, self.ranges.get(value))

    # Port bits
    def port_bits(self, direction=None):
        bits = {}
        for name, kind in self.ports.items():
            if direction is None or kind == direction:
                for bit in self.expand(name, self.ranges.get(name)):
                    bits[self.find(bit)] = kind
        return bits


def literal_bits(text):
    """Bits of a literal, most significant first"""
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [str((int(text) >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = "x" * 32 if digits in ("x", "z", "?") else bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            bits += (digit if digit != "?" else "x") * width if digit in "xz?" else bin(int(digit, 16))[2:].zfill(width)
    size = int(size) if size else max(32, len(bits))
    bits = bits[-size:].rjust(size, "0")
    return list(bits)


# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

class ClockNetwork:
    """The clock cells, registers and SRAMs reached forward from the clock ports"""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        ports = netlist.port_bits("input")
        for clock in clocks:
            if clock not in ports:
                raise Failure(f"{netlist.path}: no input port {clock}")
        self.clocks = tuple(clocks)
        self.root = {}
        self.driver = {}
        self.gates_above = {}
        self.children = defaultdict(list)
        self.sinks = {}
        self.leaf = set()
        self.stray = []
        self.twice = []
        for clock in clocks:
            self.trace(clock)

    def trace(self, clock):
        netlist = self.netlist
        queue = deque([(clock, None, ())])
        while queue:
            net, source, gates = queue.popleft()
            for instance, pin in netlist.loads.get(net, ()):
                kind = netlist.kinds[instance]
                passes = PASSES.get(kind)
                if passes and pin == passes[1] and instance == source:
                    continue
                if passes and pin == passes[0]:
                    if instance in self.root:
                        self.twice.append((instance, clock))
                        continue
                    self.root[instance] = clock
                    self.driver[instance] = source
                    self.gates_above[instance] = gates
                    self.children[source].append(instance)
                    output = netlist.pins[instance].get(passes[1])
                    if output is not None and not output.startswith("1'b"):
                        queue.append((output, instance, gates + ((instance,) if kind == "gate" else ())))
                elif pin in CLOCK_PINS.get(kind, ()):
                    if instance in self.sinks:
                        self.twice.append((instance, clock))
                        continue
                    self.sinks[instance] = (clock, source, gates)
                    self.children[source].append(instance)
                    if source is not None and kind != "sram":
                        self.leaf.add(source)
                else:
                    self.stray.append((net, instance, pin, clock))

    def below(self, instance):
        """Registers and SRAMs anywhere below a clock cell"""
        found = []
        stack = list(self.children.get(instance, ()))
        while stack:
            child = stack.pop()
            if child in self.sinks:
                found.append(child)
            else:
                stack.extend(self.children.get(child, ()))
        return found


def fan_in(netlist, gate, clocks):
    """Gates in the clock fan-in of a gate's CLK pin, and the port that the fan-in starts from, or the reason none"""
    ports = netlist.port_bits("input")
    outputs = {kind: passes[1] for kind, passes in PASSES.items()}
    net = netlist.pins[gate].get("CLK")
    if net is None or net.startswith("1'b"):
        return [], None, f"CLK is {'tied to ' + net if net else 'unconnected'}"
    above = []
    seen = {gate}
    while True:
        if net in ports:
            if net in clocks:
                return above, net, None
            return above, None, f"reached from input {net}, which is not a clock port"
        drivers = [instance for instance, pin in netlist.loads.get(net, ())
                   if outputs.get(netlist.kinds[instance]) == pin]
        if not drivers:
            return above, None, f"net {net} is driven by no buffer, inverter, gate or port"
        if len(drivers) > 1:
            return above, None, f"net {net} has {len(drivers)} drivers: {', '.join(sorted(drivers))}"
        driver = drivers[0]
        if driver in seen:
            return above, None, f"loop through {driver}"
        seen.add(driver)
        kind = netlist.kinds[driver]
        if kind == "gate":
            above.append(driver)
        net = netlist.pins[driver].get(PASSES[kind][0])
        if net is None or net.startswith("1'b"):
            return above, None, f"{driver} has its input {'tied to ' + net if net else 'unconnected'}"


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock gates behind other clock gates")
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", help="clock port (default clk and host_clk)")
    arguments = parser.parse_args()
    clocks = tuple(arguments.clock or CLOCK_PORTS)

    try:
        netlist = Netlist(arguments.netlist)
        network = ClockNetwork(netlist, clocks)
    except Failure as error:
        print(f"gate_nesting: FAIL {error}")
        return 1

    gates = sorted(instance for instance, kind in netlist.kinds.items() if kind == "gate")
    if not gates:
        print(f"gate_nesting: FAIL no clock gate in {arguments.netlist}")
        return 1

    faults = []
    rows = []
    for gate in gates:
        above, root, reason = fan_in(netlist, gate, clocks)
        if above:
            faults.append(f"{gate} lies behind {' behind '.join(above)}")
        if root is None:
            faults.append(f"{gate} CLK is reached from no clock port: {reason}")
        below = network.below(gate) if gate in network.root else []
        registers = sum(1 for instance in below if netlist.kinds[instance] != "sram")
        rows.append((gate, netlist.cells[gate], root or "-", registers, len(below) - registers))

    print(f"gate_nesting: {arguments.netlist}, {len(netlist.cells)} instances, {len(gates)} gates")
    width = max(len(row[0]) for row in rows)
    print(f"{'gate':{width}}  {'cell':16}  {'clock':8}  {'registers':>9}  {'SRAMs':>5}")
    for gate, cell, root, registers, srams in rows:
        print(f"{gate:{width}}  {cell:16}  {root:8}  {registers:>9}  {srams:>5}")
    for fault in faults:
        print(f"gate_nesting: FAIL {fault}")
    if faults:
        return 1
    print(f"gate_nesting: PASS {len(gates)} gates, none behind another, each clocked from "
          f"{' or '.join(clocks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
