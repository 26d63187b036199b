#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes a testbench that flushes a pattern through every chain.

Exits 1 when a chain is broken or disagrees with the layout's chain table, and 2 when an input can't be read.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<mark>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.S | re.X)

SCAN_PORT = re.compile(r"^scan_(\w*?)in$")
SCAN_OUT_PORT = re.compile(r"^scan_\w*?out$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
FALLING_SCAN_FLOP = re.compile(r"^SDFL")
LOCKUP = re.compile(r"^(DLL|DHL)")


class CannotRead(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []                   # port names in declaration order
        self.ports = {}                   # name -> (direction, msb, lsb) with msb None for a scalar
        self.wires = {}                   # name -> (msb, lsb)
        self.instances = []               # (master, name, {pin: [bits]})
        self.assigns = []                 # ([bits], [bits])

    def bits(self, name):
        """Bits of a whole signal, most significant first."""
        shape = self.ports[name][1:] if name in self.ports else self.wires.get(name, (None, None))
        msb, lsb = shape
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# PARSING
def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "name" and value.startswith("\\"):
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.at = 0
        self.source = source

    def peek(self, ahead=0):
        return self.items[self.at + ahead][1] if self.at + ahead < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise CannotRead(f"{self.source}: the text ends early")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise CannotRead(f"{self.source}: '{expected}' expected, '{value}' found near token {self.at}")
        self.at += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            depth += value in "([{"
            depth -= value in ")]}"
            if depth == 0:
                return

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        self.take("(")
        while self.peek() != ")":
            value = self.take()
            if value in ("input", "output", "inout"):
                self.declaration(module, value, ansi=True)
            elif value != ",":
                module.order.append(value)
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word in ("wire", "tri", "supply0", "supply1", "wand", "wor"):
                self.declaration(module, "wire")
            elif word == "assign":
                self.assign(module)
            elif word in ("reg", "logic", "parameter", "localparam", "specify", "initial", "always"):
                raise CannotRead(f"{self.source}: module {module.name} is not a structural netlist ('{word}')")
            else:
                self.instance(module, word)

    def declaration(self, module, kind, ansi=False):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        msb, lsb = self.range()
        while True:
            name = self.take()
            if kind == "wire":
                module.wires[name] = (msb, lsb)
            else:
                module.ports[name] = (kind, msb, lsb)
                if ansi:
                    module.order.append(name)
            if self.peek() == "=":
                raise CannotRead(f"{self.source}: an initialized declaration in {module.name}")
            if self.peek() != ",":
                break
            if ansi and self.peek(1) in ("input", "output", "inout"):
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        if self.peek() == "[":
            raise CannotRead(f"{self.source}: an instance array ({name}) in {module.name}")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() != ".":
                raise CannotRead(f"{self.source}: {master} {name} connects by order, not by name")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in value:
            return self.constant(value)
        if re.fullmatch(r"\d+", value):
            return self.constant(f"32'd{value}")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    @staticmethod
    def constant(text):
        size, _, digits = re.sub(r"\s", "", text).partition("'")
        base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "")
        width = int(size) if size else 32
        if any(digit in "xXzZ?" for digit in digits):
            return ["1'bx"] * width
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_ports(path):
    """Port directions of every module in a library file (cell or macro models), from their declarations."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRead(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    found = {}
    for name, body in re.findall(r"\bmodule\s+\\?(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\bendmodule\b", text, flags=re.S):
        module = Module(name)
        for direction, shape, names in re.findall(
                r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*"
                r"([A-Za-z_\\][\w$\\]*(?:\s*,\s*(?!input|output|inout)[A-Za-z_\\][\w$\\]*)*)", body):
            msb, lsb = (int(value) for value in re.findall(r"\d+", shape)) if shape else (None, None)
            for port in re.split(r"\s*,\s*", names.strip()):
                module.ports[port.lstrip("\\")] = (direction, msb, lsb)
        found[name] = module
    return found


# CONNECTIVITY
class Netlist:
    """One module's nets: each bit joined with the bits that assigns make equal, and the pins on it."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CannotRead(f"an assign of {len(right)} bits to {len(left)} in {module.name}")
            for one, other in zip(left, right):
                self.join(one, other)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for number, (master, name, pins) in enumerate(module.instances):
            kind = library.get(master)
            if kind is None:
                raise CannotRead(f"no model gives the pins of {master} ({name} in {module.name})")
            for pin, bits in pins.items():
                direction, msb, lsb = kind.ports.get(pin, (None, None, None))
                if direction is None:
                    raise CannotRead(f"{master} has no pin {pin} ({name} in {module.name})")
                width = 1 if msb is None else abs(msb - lsb) + 1
                if bits and len(bits) != width:
                    raise CannotRead(f"{name}.{pin} of {module.name} takes {len(bits)} bits, not {width}")
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    if direction == "input":
                        self.loads[net].append((number, pin, position))
                    else:
                        self.drivers[net].append((number, pin, position))
        self.port_of = defaultdict(list)
        for port, (direction, _, _) in module.ports.items():
            for position, bit in enumerate(module.bits(port)):
                self.port_of[self.find(bit)].append((port, position, direction))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            if one.startswith("1'b"):
                one, other = other, one
            self.parent[one] = other


# A chain runs from a scan input port (scan_in[c], scan_ring_in) through scan flops, buffers, inverters and lockup
# latches, and through the scan ports of hardened blocks, to the scan output port of the same name and index. It
# is broken where it stops, branches to two scan inputs, or meets a second driver.
class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.nets = {}

    def netlist(self, name):
        if name not in self.nets:
            self.nets[name] = Netlist(self.modules[name], self.library)
        return self.nets[name]

    def follow(self, module_name, bit, path):
        """Walks from a scan input bit of a module to its matching output, returning (flops, inversions, latches)."""
        netlist = self.netlist(module_name)
        module = netlist.module
        flops, inversions, latches = [], 0, []
        net = netlist.find(bit)
        seen = set()
        while True:
            ends, parity = self.reach(netlist, net)
            if len(ends) != 1:
                where = f"{path}{'/' if path else ''}{self.describe(netlist, net)}"
                if not ends:
                    raise ChainBroken(f"the chain stops at {where}: it reaches no scan input or scan port")
                raise ChainBroken(f"the chain branches at {where} to {', '.join(self.end_name(netlist, one) for one in ends[:4])}")
            end = ends[0]
            inversions += parity
            if end[0] == "port":
                return flops, inversions, latches, end[1]
            number, pin, position = end[1]
            if number in seen:
                raise ChainBroken(f"the chain runs in a loop through {path}/{module.instances[number][1]}")
            seen.add(number)
            master, name, pins = module.instances[number]
            if master in self.modules:
                port = pins[pin]
                inner = self.modules[master].bits(pin)[position]
                inner_flops, inner_inversions, inner_latches, out = self.follow(
                    master, inner, f"{path}{'/' if path else ''}{name}")
                flops += inner_flops
                latches += inner_latches
                inversions += inner_inversions
                out_port, out_position = out
                out_bits = pins.get(out_port, [])
                if not out_bits:
                    raise ChainBroken(f"{path}/{name}.{out_port} is not connected")
                net = netlist.find(out_bits[out_position])
                continue
            full = f"{path}{'/' if path else ''}{name}"
            if SCAN_FLOP.match(master):
                flops.append(full)
                inversions += 1
                net = netlist.find(pins["QN"][0])
            elif LOCKUP.match(master):
                latches.append(full)
                net = netlist.find(pins["Q"][0])
            else:
                raise ChainBroken(f"the chain enters {full} ({master}) at {pin}, which is no scan input")

    def reach(self, netlist, start):
        """Chain ends that a net reaches through buffers and inverters, with the inversions on the way."""
        module = netlist.module
        ends, queue, parity_of = [], [(start, 0)], {start: 0}
        while queue:
            net, parity = queue.pop()
            if len(netlist.drivers.get(net, [])) + net.startswith("1'b") + (
                    any(direction == "input" for _, _, direction in netlist.port_of.get(net, []))) > 1:
                raise ChainBroken(f"{self.describe(netlist, net)} drives a chain net that has another driver")
            for port, position, direction in netlist.port_of.get(net, []):
                if direction == "output" and SCAN_OUT_PORT.match(port):
                    ends.append((("port", (port, position)), parity))
            for number, pin, position in netlist.loads.get(net, []):
                master, name, pins = module.instances[number]
                if BUFFER.match(master) or INVERTER.match(master):
                    if not pins.get("Y"):
                        continue
                    out = netlist.find(pins["Y"][0])
                    if out not in parity_of:
                        parity_of[out] = parity ^ bool(INVERTER.match(master))
                        queue.append((out, parity_of[out]))
                elif SCAN_FLOP.match(master) and pin == "SI" or LOCKUP.match(master) and pin == "D":
                    ends.append((("pin", (number, pin, position)), parity))
                elif FALLING_SCAN_FLOP.match(master) and pin == "SI":
                    raise ChainBroken(f"{name} ({master}) shifts on the falling edge")
                elif master in self.modules and SCAN_PORT.match(pin):
                    ends.append((("pin", (number, pin, position)), parity))
        return [end for end, _ in ends], (ends[0][1] if len(ends) == 1 else 0)

    @staticmethod
    def end_name(netlist, end):
        if end[0] == "port":
            return f"port {end[1][0]}[{end[1][1]}]"
        number, pin, _ = end[1]
        return f"{netlist.module.instances[number][1]}.{pin}"

    @staticmethod
    def describe(netlist, net):
        drivers = netlist.drivers.get(net)
        if drivers:
            return f"{netlist.module.instances[drivers[0][0]][1]}.{drivers[0][1]}"
        return f"net {net}"


class ChainBroken(Exception):
    pass


# BENCH
def bench(top, module, chains, holds, clocks, period_ns, pattern_bits, seed):
    """A testbench that shifts one random pattern into all chains and checks every scan output."""
    longest = max(chain["length"] for chain in chains)
    cycles = longest + pattern_bits
    generator = random.Random(seed)
    lines = [
        "module scan_flush;",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  // SHIFT CLOCK",
        "  // Every clock port takes the same shift clock, as the testers drive them in scan shift.",
        "  logic shift_clk = 1'b0;",
        "",
        f"  always #({period_ns / 2}ns) shift_clk = ~shift_clk;",
        "",
        "  // DUT",
    ]
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        shape = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  logic {shape}{port}_pin;")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{port} ({port}_pin)" for port in module.order))
    lines.append("  );")
    lines.append("")
    lines.append("  // HELD INPUTS")
    scan_inputs = {chain["in"] for chain in chains}
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        if direction != "input":
            continue
        width = 1 if msb is None else abs(msb - lsb) + 1
        if port in clocks:
            lines.append(f"  assign {port}_pin = shift_clk;")
        elif port in holds:
            lines.append(f"  assign {port}_pin = {width}'d{holds[port]};")
        elif not any(one.split("[")[0] == port for one in scan_inputs):
            lines.append(f"  assign {port}_pin = '0;")
    lines.append("")
    lines.append("  // PATTERNS")
    lines.append("  // Bit k of a chain's pattern enters before clock edge k + 1 and leaves at its scan output after")
    lines.append("  // the chain's length in edges, inverted where the chain's polarity is odd.")
    for number, chain in enumerate(chains):
        bits = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
        lines.append(f"  localparam bit [0:{cycles - 1}] PATTERN_{number} = {cycles}'b{bits};")
    lines.append("")
    lines.append("  int errors = 0;")
    lines.append("  int checked = 0;")
    lines.append("")
    lines.append("  task automatic compare(string name, logic seen, logic expected);")
    lines.append("    checked++;")
    lines.append("    if (seen !== expected) begin")
    lines.append("      errors++;")
    lines.append("      if (errors <= 10) begin")
    lines.append("        $display(\"SCAN FLUSH %s: %b where %b was shifted in\", name, seen, expected);")
    lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    for number, chain in enumerate(chains):
        lines.append(f"    {pin_name(chain['in'])} = PATTERN_{number}[0];")
    lines.append("    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin")
    lines.append("      @(posedge shift_clk);")
    lines.append(f"      #({period_ns * 0.5}ns);")
    for number, chain in enumerate(chains):
        lines.append(f"      if (edge_count < CYCLES) {pin_name(chain['in'])} = PATTERN_{number}[edge_count];")
    lines.append(f"      #({period_ns * 0.4}ns);")
    for number, chain in enumerate(chains):
        length, parity = chain["length"], chain["inversions"] % 2
        expected = f"PATTERN_{number}[edge_count - {length}]" + (" ^ 1'b1" if parity else "")
        lines.append(f'      if (edge_count >= {length}) compare($sformatf("{chain["out"]} after edge %0d", edge_count), '
                     f'{pin_name(chain["out"])}, {expected});')
    lines.append("    end")
    lines.append("    if (errors > 0) begin")
    lines.append("      $error(\"SCAN FLUSH FAIL %0d of %0d scan output bits differ\", errors, checked);")
    lines.append("    end else begin")
    lines.append(f"      $display(\"SCAN FLUSH PASS {len(chains)} chains, %0d scan output bits checked\", checked);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def pin_name(bit):
    name, _, index = bit.partition("[")
    return f"{name}_pin" + (f"[{index}" if index else "")


# CHAIN TABLES
def read_table(path):
    """The layout's chain table: for each chain, the pin at position 0, the flops in order and the pin it ends at.

    Rows between the ends are scan inputs of flops (FLOP/SI), or the scan ports of a block that the table
    follows through. A chain that ends at a block's scan input goes on in that block's own table.
    """
    try:
        lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    except OSError as error:
        raise CannotRead(f"cannot read the chain table {path}: {error.strerror}")
    if not lines or lines[0][:4] != ["chain", "position", "pin", "inverted"]:
        raise CannotRead(f"{path} is no chain table (its header is not chain, position, pin, inverted)")
    rows = defaultdict(list)
    for line in lines[1:]:
        if len(line) < 4 or not line[1].isdigit():
            raise CannotRead(f"{path}: a row that can't be read: {' '.join(line)}")
        rows[line[0]].append((int(line[1]), line[2], line[3] == "1"))
    table = {}
    for chain, entries in rows.items():
        entries.sort()
        if [entry[0] for entry in entries] != list(range(len(entries))) or len(entries) < 2:
            raise CannotRead(f"{path}: the positions of chain {chain} are not 0, 1, 2 and so on")
        # Database names escape the brackets of bus bits, which the netlist's names leave plain.
        pins = [pin.replace("\\", "") for _, pin, _ in entries]
        table[pins[0]] = {"flops": [pin[:-3] for pin in pins[1:-1] if pin.endswith("/SI")], "end": pins[-1],
                          "inverted": entries[-1][2]}
    return table


def declared(table, blocks, top, scan_in):
    """Flops and polarity of one chain as the tables declare it, through the tables of the blocks it enters."""
    chain = table.get(scan_in)
    if chain is None:
        raise CannotRead(f"the chain table has no chain from {scan_in}")
    flops, inverted = list(chain["flops"]), chain["inverted"]
    instance, _, port = chain["end"].rpartition("/")
    if instance and SCAN_PORT.match(port.split("[")[0]):
        master = next((one[0] for one in top.instances if one[1] == instance), None)
        if master not in blocks:
            raise CannotRead(f"the chain from {scan_in} enters {instance}, whose chain table is not given")
        inner = blocks[master].get(port)
        if inner is None:
            raise CannotRead(f"the chain table of {master} has no chain from {port}")
        flops += [f"{instance}/{flop}" for flop in inner["flops"]]
        inverted ^= inner["inverted"]
    return flops, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", action="append", default=[], help="cell or macro models, for pin directions")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the flush")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chain-table", help="the layout's chain order and polarity, checked against the trace")
    parser.add_argument("--block-chain-table", action="append", default=[],
                        help="MODULE=TABLE for a hardened block that the chains pass")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        library = {}
        for path in args.library:
            library.update(read_ports(path))
        modules = {}
        for path in args.netlist:
            try:
                text = open(path).read()
            except OSError as error:
                raise CannotRead(f"cannot read {path}: {error.strerror}")
            modules.update(Parser(text, path).modules())
        if args.top not in modules:
            raise CannotRead(f"no module {args.top} in {', '.join(args.netlist)}")
        library.update(modules)
        top = modules[args.top]
        holds = dict(entry.split("=", 1) for entry in args.hold)
        for port in list(holds) + args.clock:
            if port not in top.ports:
                raise CannotRead(f"{args.top} has no port {port}")

        pairs = []
        for port in top.order:
            found = SCAN_PORT.match(port)
            if found and top.ports[port][0] == "input":
                out = f"scan_{found[1]}out"
                if out not in top.ports:
                    raise CannotRead(f"{args.top} has {port} but no {out}")
                pairs += list(zip(top.bits(port), top.bits(out)))[::-1]
        if not pairs:
            raise CannotRead(f"{args.top} has no scan input port")
    except CannotRead as error:
        print(f"SCAN FLUSH FAIL {error}")
        return 2

    tracer = Tracer(modules, library)
    chains, broken = [], []
    for scan_in, scan_out in pairs:
        try:
            flops, inversions, latches, end = tracer.follow(args.top, scan_in, "")
        except ChainBroken as error:
            broken.append(f"{scan_in}: {error}")
            continue
        except CannotRead as error:
            print(f"SCAN FLUSH FAIL {error}")
            return 2
        reached = top.bits(end[0])[end[1]]
        if reached != scan_out:
            broken.append(f"{scan_in}: the chain ends at {reached}, not {scan_out}")
            continue
        if not flops:
            broken.append(f"{scan_in}: the chain holds no scan flop")
            continue
        chains.append({"in": scan_in, "out": scan_out, "length": len(flops), "inversions": inversions,
                       "latches": len(latches), "flops": flops})
        print(f"{scan_in:16} -> {scan_out:16} {len(flops):6d} flops  {len(latches):2d} lockup latches  "
              f"{'inverted' if inversions % 2 else 'true'}")

    misses = list(broken)
    if args.chain_table:
        try:
            table = read_table(args.chain_table)
            blocks = {}
            for entry in args.block_chain_table:
                master, _, path = entry.partition("=")
                blocks[master] = read_table(path)
            for chain in chains:
                flops, inverted = declared(table, blocks, top, chain["in"])
                if flops != chain["flops"]:
                    at = next((number for number, pair in enumerate(zip(flops, chain["flops"])) if pair[0] != pair[1]),
                              min(len(flops), len(chain["flops"])))
                    misses.append(f"{chain['in']}: the netlist's chain differs from the table at flop {at + 1} "
                                  f"({chain['length']} flops traced, {len(flops)} in the table)")
                elif inverted != bool(chain["inversions"] % 2):
                    misses.append(f"{chain['in']}: the table gives the chain as {'inverted' if inverted else 'true'}")
            if len(table) != len(pairs):
                misses.append(f"the chain table has {len(table)} chains, the netlist {len(pairs)} scan inputs")
        except CannotRead as error:
            print(f"SCAN FLUSH FAIL {error}")
            return 2
    with open(args.report, "w") as handle:
        json.dump({"top": args.top, "chains": [{key: value for key, value in chain.items() if key != "flops"}
                                               for chain in chains], "misses": misses}, handle, indent=1)
    if misses:
        for miss in misses:
            print(f"SCAN FLUSH FAIL {miss}")
        return 1

    with open(args.bench, "w") as handle:
        handle.write(bench(args.top, top, chains, holds, set(args.clock), args.period_ns, args.pattern_bits,
                           args.seed))
    print(f"{len(chains)} chains traced, {sum(chain['length'] for chain in chains)} scan flops; bench in {args.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
