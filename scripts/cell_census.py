#!/usr/bin/env python3
"""Hold buffers by the paths they serve, inverters after flops by unit, and power by kind, for one routed level.

Exits 1 when an input can't be read or the power table and the netlist disagree.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from scan_flush import CannotRead, Parser, read_ports

STANDARD = re.compile(r"_ASAP7_75t_(SRAM|SL|L|R)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}    # every output pin name of the ASAP7 cells
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Hold repair names the buffers it inserts holdN, at the top of the hierarchy. The other layout steps use
# rebufferN and load_slewN (setup and slew repair), wireN (long wires), inputN and outputN (port buffers), and
# clkbuf_*, clkload* and clock_delay_* (clock tree), so the name alone tells hold buffers apart.
HOLD_NAME = re.compile(r"^hold\d+$")

KIND_ORDER = ("port", "reg", "macro", "stage pin", "clock gate", "logic", "open")
COARSE_ORDER = ("port to register", "register to register (data)", "scan links (to SI)", "into macros",
                "stage pins", "to output ports", "other")
POWER_KINDS = ("clock tree", "flops", "clock gates", "logic", "inverters after flops", "hold buffers", "SRAMs",
               "other buffers", "fill, tap and decap")


def family(master):
    return STANDARD.sub("", master)


def without_index(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def group(name):
    """A register's name without its bit index and synthesis suffix; copies of a generate loop count together."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def hierarchy(name):
    path = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(path)) if path else "(top)"


def unit_of(name):
    path = re.split(r"\.(?![^\[]*\])", name)[:-1]
    if not path:
        return None
    return ".".join(path[:2]) if path[0] == "u_issue" and len(path) > 1 else path[0]


# NETLIST
class Level:
    def __init__(self, path, models):
        try:
            text = open(path).read()
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRead(f"cannot read {path}: {error}")
        modules = Parser(text, path).modules()
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CannotRead(f"{path}: expected one top module, found {len(tops)}")
        module = modules[tops[0]]
        if module.assigns:
            raise CannotRead(f"{path}: {len(module.assigns)} assign statements, which this count does not follow")
        if not module.instances:
            raise CannotRead(f"{path}: module {module.name} holds no cells")
        self.name = module.name
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)

        for port, (direction, _, _) in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drive(bit, (None, bit), path)
                else:
                    self.loads[bit].append((None, bit))

        # Pins of a macro or hardened block without a model are told apart by elimination, which fails where
        # two such pins share a net without another driver (one stage's output straight into the next stage).
        unknown = defaultdict(list)
        for master, name, pins in module.instances:
            if name in self.cells:
                raise CannotRead(f"{path}: two cells named {name}")
            self.cells[name] = (master, pins)
            model = models.get(master)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    end = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]")
                    if STANDARD.search(master):
                        output = pin in OUTPUT_PINS
                    elif model is not None:
                        if pin not in model.ports:
                            raise CannotRead(f"{path}: the model of {master} has no pin {pin} ({name})")
                        output = model.ports[pin][0] == "output"
                    else:
                        unknown[bit].append(end)
                        continue
                    if output:
                        self.drive(bit, end, path)
                    else:
                        self.loads[bit].append(end)
        for bit, ends in unknown.items():
            if bit in self.driver:
                self.loads[bit].extend(ends)
            elif len(ends) == 1:
                self.drive(bit, ends[0], path)
            else:
                masters = sorted({self.cells[name][0] for name, _ in ends})
                raise CannotRead(f"{path}: cannot tell which pin drives {bit}; give the model of "
                                 f"{', '.join(masters)} with --models")

    def drive(self, bit, end, path):
        if bit in self.driver:
            raise CannotRead(f"{path}: {bit} has two drivers, {self.driver[bit]} and {end}")
        self.driver[bit] = end

    def family(self, name):
        return family(self.cells[name][0])

    def is_a(self, name, pattern):
        return name is not None and pattern.match(self.family(name)) is not None

    def pin_bit(self, name, pin):
        bits = self.cells[name][1].get(pin) or []
        return bits[0] if bits else None

    def outputs(self, name):
        master, pins = self.cells[name]
        if STANDARD.search(master):
            return [bit for pin, bits in pins.items() if pin in OUTPUT_PINS for bit in bits]
        return [bit for bits in pins.values() for bit in bits if self.driver.get(bit, (None,))[0] == name]

    # TRACING
    def back(self, bit, through):
        """The driver of a bit, seen through the cells that the pattern names (buffers, say)."""
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or not self.is_a(source[0], through):
                return source
            bit = self.pin_bit(source[0], "A")
        return None

    def forward(self, bit, through):
        ends, todo, seen = [], [bit], set()
        while todo:
            bit = todo.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            for end in self.loads.get(bit, []):
                if self.is_a(end[0], through):
                    todo.append(self.pin_bit(end[0], "Y"))
                else:
                    ends.append(end)
        return ends

    def describe(self, end):
        """Kind, group and pin of a path's end, a cell pin or a port bit."""
        if end is None:
            return ("open", "", "", "")
        name, pin = end
        if name is None:
            return ("port", without_index(pin), "", "")
        master = self.cells[name][0]
        pin = without_index(pin)
        if FLOP.match(family(master)):
            return ("reg", group(name), pin, "")
        if SRAM.match(master):
            return ("macro", group(name), pin, "")
        if not STANDARD.search(master):
            return ("stage pin", name, pin, "")
        if CLOCK_GATE.match(family(master)):
            return ("clock gate", hierarchy(name), pin, "")
        return ("logic", hierarchy(name), family(master), "")


# HOLD BUFFERS
BUFFER_OR_INVERTER = re.compile(f"{BUFFER.pattern}|{INVERTER.pattern}")


def source_of(level, hold):
    source = level.back(level.pin_bit(hold, "A"), BUFFER)
    kind = level.describe(source)
    if kind[0] != "logic":
        return kind

    # A source in logic is named after the port or register behind that one gate, seen through buffers and
    # inverters, so paths through the ingress muxes and the inverters after flops show where they begin.
    name = source[0]
    master, pins = level.cells[name]
    found = []
    for pin, bits in pins.items():
        if pin in OUTPUT_PINS:
            continue
        for bit in bits:
            start = level.describe(level.back(bit, BUFFER_OR_INVERTER))
            if start[0] in ("port", "reg", "macro", "stage pin"):
                found.append(start)
    if not found:
        return kind
    best = min(found, key=lambda start: (KIND_ORDER.index(start[0]), start[1]))
    return best[:2] + ("", family(master))


def ends_of(level, hold):
    ends = set()
    for end in level.forward(level.pin_bit(hold, "Y"), BUFFER):
        kind = level.describe(end)
        if kind[0] != "logic":
            ends.add(kind)
            continue
        further = set()
        for bit in level.outputs(end[0]):
            for next_end in level.forward(bit, BUFFER_OR_INVERTER):
                next_kind = level.describe(next_end)
                if next_kind[0] != "logic":
                    further.add(next_kind[:3] + (kind[2],))
        ends |= further or {kind[:2] + (kind[2] + " " + without_index(end[1]), "")}
    return sorted(ends)


def label(kind, with_pin=True):
    words = [kind[0], kind[1]]
    if with_pin and kind[2]:
        words.append(kind[2])
    if kind[3]:
        words.append(f"via {kind[3]}")
    return " ".join(word for word in words if word)


def coarse(source, ends):
    kinds = {end[0] for end in ends}
    if any(end[0] == "reg" and end[2] == "SI" for end in ends):
        return "scan links (to SI)"
    if "macro" in kinds:
        return "into macros"
    if source[0] == "stage pin" or "stage pin" in kinds:
        return "stage pins"
    if "port" in kinds:
        return "to output ports"
    if "reg" in kinds and source[0] == "port":
        return "port to register"
    if "reg" in kinds and source[0] == "reg":
        return "register to register (data)"
    return "other"


def hold_buffers(level):
    holds = sorted(name for name in level.cells if HOLD_NAME.match(name) and level.is_a(name, BUFFER))
    masters, classes, coarse_counts = Counter(), Counter(), Counter()
    for hold in holds:
        source, ends = source_of(level, hold), ends_of(level, hold)
        masters[level.family(hold)] += 1
        classes[f"{label(source, with_pin=source[0] != 'reg')} -> {' + '.join(label(end) for end in ends)}"] += 1
        coarse_counts[coarse(source, ends)] += 1
    return holds, masters, classes, coarse_counts


# CLOCK NETWORK
def clock_tree(level):
    """Buffers and inverters from the clock ports to the clock pins, through clock gates."""
    ports = set()
    for name, (master, _) in level.cells.items():
        if not FLOP.match(family(master)):
            continue
        bit, seen = level.pin_bit(name, "CLK"), set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            source = level.driver.get(bit)
            if source is None:
                break
            cell = source[0]
            if cell is None:
                ports.add(bit)
                break
            if level.is_a(cell, BUFFER_OR_INVERTER):
                bit = level.pin_bit(cell, "A")
            elif level.is_a(cell, CLOCK_GATE):
                bit = level.pin_bit(cell, "CLK")
            else:
                break

    cells, todo, seen = set(), list(ports), set()
    while todo:
        bit = todo.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for name, pin in level.loads.get(bit, []):
            if level.is_a(name, BUFFER_OR_INVERTER):
                cells.add(name)
                todo.append(level.pin_bit(name, "Y"))
            elif level.is_a(name, CLOCK_GATE) and pin == "CLK":
                todo.append(level.pin_bit(name, "GCLK"))
    return sorted(ports), cells


# INVERTERS AFTER FLOPS
def inverters_after_flops(level):
    found = {}
    for name in level.cells:
        if not level.is_a(name, INVERTER):
            continue
        source = level.back(level.pin_bit(name, "A"), BUFFER)
        if source is not None and level.is_a(source[0], FLOP):
            found[name] = source[0]
    return found


# POWER TABLE
def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRead(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        raise CannotRead(f"{path}: the first line is not the header {' '.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CannotRead(f"{path} line {number}: {len(fields)} fields, not {len(columns)}")
        try:
            total = float(fields[5])
            float(fields[2]), float(fields[3]), float(fields[4])
        except ValueError:
            raise CannotRead(f"{path} line {number}: a power figure is not a number")
        if fields[0] in rows:
            raise CannotRead(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], total)
    if not rows:
        raise CannotRead(f"{path}: no instances")
    return rows


def power_by_kind(level, rows, holds, clock_cells, after_flops, path):
    missing = [name for name in level.cells if name not in rows]
    if missing:
        raise CannotRead(f"{path}: {len(missing)} cells of the netlist are not in the table (first {missing[0]})")
    watts, counts, blocks = Counter(), Counter(), []
    table_sum = 0.0
    holds = set(holds)
    for name, (master, total) in rows.items():
        table_sum += total
        if name not in level.cells:
            if not PHYSICAL.match(family(master)):
                raise CannotRead(f"{path}: {name} ({master}) is not in the netlist")
            kind = "fill, tap and decap"
        else:
            if level.cells[name][0] != master:
                raise CannotRead(f"{path}: {name} is {master} in the table but {level.cells[name][0]} in the netlist")
            kind = kind_of(level, name, holds, clock_cells, after_flops)
        if kind is None:
            blocks.append((name, master, total))
            continue
        watts[kind] += total
        counts[kind] += 1
    return watts, counts, blocks, table_sum


def kind_of(level, name, holds, clock_cells, after_flops):
    master = level.cells[name][0]
    if SRAM.match(master):
        return "SRAMs"
    if not STANDARD.search(master):
        return None
    if name in holds:
        return "hold buffers"
    if name in clock_cells:
        return "clock tree"
    if level.is_a(name, CLOCK_GATE):
        return "clock gates"
    if level.is_a(name, FLOP):
        return "flops"
    if name in after_flops:
        return "inverters after flops"
    if level.is_a(name, BUFFER):
        return "other buffers"
    if level.is_a(name, PHYSICAL):
        return "fill, tap and decap"
    return "logic"


# REPORT
def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for number, row in enumerate([header] + rows):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        print("  " + "  ".join(cells).rstrip())
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the level's routed netlist (6_final.v)")
    parser.add_argument("--power", help="sign-off's per-instance power table (power/instances.tsv)")
    parser.add_argument("--models", nargs="+", action="extend", default=[],
                        help="Verilog whose module headers give the pins of macros and hardened blocks")
    parser.add_argument("--min-count", type=int, default=20, help="hold classes below this go to 'other'")
    args = parser.parse_args()

    try:
        models = {}
        for path in args.models:
            models.update(read_ports(path))
        level = Level(args.netlist, models)
        rows = read_power(args.power) if args.power else None
    except CannotRead as error:
        print(f"CELL CENSUS FAIL {error}")
        return 1

    holds, masters, classes, coarse_counts = hold_buffers(level)
    after_flops = inverters_after_flops(level)
    if rows is not None:
        ports, clock_cells = clock_tree(level)
        try:
            watts, counts, blocks, table_sum = power_by_kind(level, rows, holds, clock_cells, after_flops,
                                                             args.power)
        except CannotRead as error:
            print(f"CELL CENSUS FAIL {error}")
            return 1
        block_sum = sum(power for _, _, power in blocks)
        level_sum = sum(watts.values()) + block_sum
        if abs(level_sum - table_sum) > 1e-9 * abs(table_sum):
            print(f"CELL CENSUS FAIL the kinds add up to {1e3 * level_sum:.6f} mW and the table to "
                  f"{1e3 * table_sum:.6f} mW")
            return 1

    standard = [name for name, (master, _) in level.cells.items() if STANDARD.search(master)]
    flops = [name for name in standard if level.is_a(name, FLOP)]
    print(f"{level.name}: {len(standard)} standard cells, {len(flops)} flops, "
          f"{len(level.cells) - len(standard)} macros and blocks ({args.netlist})")
    print()

    # HOLD BUFFERS
    hold_count = max(len(holds), 1)
    print_table(f"Hold buffers by cell ({len(holds)})", ["cell", "count"],
                [[master, count] for master, count in masters.most_common()])
    print_table("Hold buffers by kind of path", ["path", "count", "share"],
                [[name, coarse_counts[name], f"{100.0 * coarse_counts[name] / hold_count:.1f}%"]
                 for name in COARSE_ORDER if coarse_counts[name]])
    class_rows = [[name, count] for name, count in classes.most_common() if count >= args.min_count]
    small = [count for count in classes.values() if count < args.min_count]
    if small:
        class_rows.append([f"other ({len(small)} classes below {args.min_count})", sum(small)])
    print_table("Hold buffers by class (source -> ends)", ["class", "count"], class_rows)

    # INVERTERS AFTER FLOPS
    units, flops_by_unit, flops_with = Counter(), Counter(), set(after_flops.values())
    for name in flops:
        flops_by_unit[unit_of(name) or "(top)"] += 1
    for name, flop in after_flops.items():
        # Inverters that repair added or remapped have flat names, so they count with their flop's unit.
        units[unit_of(name) or unit_of(flop) or "(top)"] += 1
    unit_rows = [[unit, units[unit], flops_by_unit[unit], f"{units[unit] / flops_by_unit[unit]:.2f}"
                  if flops_by_unit[unit] else "-"] for unit in sorted(units, key=lambda one: -units[one])]
    flop_count = max(len(flops), 1)
    unit_rows.append(["total", len(after_flops), len(flops), f"{len(after_flops) / flop_count:.2f}"])
    print_table("Inverters after flops by unit", ["unit", "inverters", "flops", "per flop"], unit_rows)
    print(f"  {len(flops_with)} of {len(flops)} flops ({100.0 * len(flops_with) / flop_count:.1f}%) "
          f"drive at least one inverter after a flop")
    print()

    # POWER
    if rows is not None:
        power_rows = [[kind, counts[kind], f"{1e3 * watts[kind]:.3f}",
                       f"{100.0 * watts[kind] / level_sum:.1f}%" if level_sum else "-"] for kind in POWER_KINDS]
        power_rows.append(["level total", sum(counts.values()), f"{1e3 * sum(watts.values()):.3f}", ""])
        print_table(f"Power by kind, mW (clock ports {', '.join(ports)})", ["kind", "cells", "mW", "share"],
                    power_rows)
        if blocks:
            names = ", ".join(name for name, _, _ in blocks)
            block_masters = ", ".join(sorted({master for _, master, _ in blocks}))
            print(f"  listed apart: {len(blocks)} hardened blocks ({block_masters}: {names}) with "
                  f"{1e3 * block_sum:.3f} mW in this table, since their own cells are in their own tables")
        print(f"  kinds and blocks add up to {1e3 * level_sum:.3f} mW, the table's own sum {1e3 * table_sum:.3f} mW")
        print()

    return 0


if __name__ == "__main__":
    sys.exit(main())
