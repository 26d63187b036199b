#!/usr/bin/env python3
"""Holds the top's strip revision to its base revision: pins, stage places and the inputs of both layouts.

Exits 1 on a miss, and 2 when a DEF or a manifest can't be read or holds a statement that is not understood.
"""

import argparse
import hashlib
import os
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("FIXED", "PLACED", "COVER")
SUPPLY_USES = ("POWER", "GROUND")
SIDES = ("west", "east", "south", "north")
MANIFEST_LINE = re.compile(r"^([0-9a-f]{64}) [ *](.+)$")


class CannotRead(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.special = False
        self.direction = None
        self.use = None
        self.ports = []                   # ((layer, x1, y1, x2, y2), ...), (status, x, y, orientation)

    def attributes(self):
        return (self.net, self.special, self.direction, self.use)

    def box(self):
        """The pin's extent in die coordinates, over all its ports."""
        corners = []
        for shapes, (_, x, y, orientation) in self.ports:
            turn = ORIENTATIONS[orientation]
            for _, x1, y1, x2, y2 in shapes:
                for corner_x, corner_y in (turn(x1, y1), turn(x2, y2)):
                    corners.append((x + corner_x, y + corner_y))
        xs = [corner[0] for corner in corners]
        ys = [corner[1] for corner in corners]
        return min(xs), min(ys), max(xs), max(ys)

    def places(self):
        return tuple((x, y) for _, (_, x, y, _) in self.ports)

    def outline(self):
        """Layers, shapes, status and orientation of each port, without its place."""
        return tuple((shapes, status, orientation) for shapes, (status, _, _, orientation) in self.ports)


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None                   # (x1, y1, x2, y2)
        self.pins = {}
        self.components = {}              # name -> (master, placement or None)

    def side(self, pin):
        """The one die edge that the pin touches, or None when it touches none or two."""
        left, bottom, right, top = pin.box()
        die_left, die_bottom, die_right, die_top = self.die
        touched = [side for side, touches in zip(SIDES, (left == die_left, right == die_right,
                                                          bottom == die_bottom, top == die_top)) if touches]
        return touched[0] if len(touched) == 1 else None

    def microns(self, value):
        return value / self.units

    def where(self, placement):
        status, x, y, orientation = placement
        return f"{status} ({self.microns(x):.3f}, {self.microns(y):.3f}) um {orientation}"

    def span(self, pin):
        left, bottom, right, top = (f"{self.microns(value):.3f}" for value in pin.box())
        return f"({left}, {bottom}) to ({right}, {top}) um"

    def ports(self, pin):
        return " and ".join(f"{' '.join(shape[0] for shape in shapes)} {self.where(placement)}"
                            for shapes, placement in pin.ports)


# DEF READING
def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise CannotRead(f"{where}: '{token}' is not an integer")


def point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise CannotRead(f"{where}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    return (number(tokens[index + 1], where), number(tokens[index + 2], where)), index + 4


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CannotRead(f"{where}: a pin must start with '- name'")
    pin = Pin(tokens[1])
    where = f"{where} (pin {pin.name})"
    shapes, placement = [], None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CannotRead(f"{where}: '{tokens[index]}' where '+ KEYWORD' was expected")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if index >= len(tokens):
                raise CannotRead(f"{where}: {keyword} without a value")
            setattr(pin, keyword.lower(), tokens[index])
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "PORT":
            if shapes or placement:
                pin.ports.append((tuple(shapes), placement))
            shapes, placement = [], None
        elif keyword == "LAYER":
            layer = tokens[index] if index < len(tokens) else ""
            index += 1
            if tokens[index:index + 1] == ["MASK"] and index + 1 < len(tokens):
                layer = f"{layer} MASK {tokens[index + 1]}"
                index += 2
            (x1, y1), index = point(tokens, index, where)
            (x2, y2), index = point(tokens, index, where)
            shapes.append((layer, x1, y1, x2, y2))
        elif keyword in PLACEMENTS:
            (x, y), index = point(tokens, index, where)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise CannotRead(f"{where}: '{orientation}' is not an orientation")
            index += 1
            placement = (keyword, x, y, orientation)
        else:
            raise CannotRead(f"{where}: '+ {keyword}' is not read by this check")
    if shapes or placement:
        pin.ports.append((tuple(shapes), placement))
    if pin.net is None:
        raise CannotRead(f"{where}: no NET")
    if not pin.ports:
        raise CannotRead(f"{where}: no port")
    for shapes, placement in pin.ports:
        if not shapes or placement is None:
            raise CannotRead(f"{where}: a port without a LAYER shape or a FIXED, PLACED or COVER place")
    return pin


def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CannotRead(f"{where}: a component must start with '- name master'")
    name, master = tokens[1], tokens[2]
    placement = None
    for index in range(3, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in PLACEMENTS:
            (x, y), after = point(tokens, index + 2, where)
            orientation = tokens[after] if after < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise CannotRead(f"{where}: '{orientation}' is not an orientation")
            placement = (tokens[index + 1], x, y, orientation)
    return name, master, placement


def read_def(path):
    """UNITS, DIEAREA, COMPONENTS and PINS of a DEF. Reading stops after the last of them."""
    layout = Layout(path)
    section, declared, statements = None, 0, 0
    statement, start = [], 0
    finished = set()
    try:
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                where = f"{path}:{line_number}"
                if section:
                    if tokens == ["END", section]:
                        if statement:
                            raise CannotRead(f"{path}:{start}: statement without ';' before END {section}")
                        if statements != declared:
                            raise CannotRead(f"{where}: {statements} statements in {section}, {declared} declared")
                        finished.add(section)
                        section = None
                        if finished == {"COMPONENTS", "PINS"} and layout.die:
                            break
                        continue
                    if not statement:
                        start = line_number
                    statement.extend(tokens)
                    if statement[-1] != ";":
                        if ";" in statement:
                            raise CannotRead(f"{where}: ';' inside a line")
                        continue
                    if statement.count(";") != 1:
                        raise CannotRead(f"{path}:{start}: two statements in one")
                    here = f"{path}:{start}"
                    if len(statement) < 3:
                        raise CannotRead(f"{here}: statement too short")
                    if section == "PINS":
                        pin = parse_pin(statement[:-1], here)
                        if pin.name in layout.pins:
                            raise CannotRead(f"{here}: pin {pin.name} given twice")
                        layout.pins[pin.name] = pin
                    else:
                        name, master, placement = parse_component(statement[:-1], here)
                        if name in layout.components:
                            raise CannotRead(f"{here}: component {name} given twice")
                        layout.components[name] = (master, placement)
                    statements += 1
                    statement = []
                elif tokens[0] in ("COMPONENTS", "PINS"):
                    if tokens[0] in finished or len(tokens) != 3 or tokens[2] != ";":
                        raise CannotRead(f"{where}: cannot read '{line.strip()}'")
                    section, declared, statements = tokens[0], number(tokens[1], where), 0
                elif tokens[0] == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"] or tokens[4:] != [";"]:
                        raise CannotRead(f"{where}: cannot read '{line.strip()}'")
                    layout.units = number(tokens[3], where)
                elif tokens[0] == "DIEAREA":
                    if len(tokens) != 10 or tokens[-1] != ";":
                        raise CannotRead(f"{where}: the die area is not one rectangle")
                    (x1, y1), index = point(tokens, 1, where)
                    (x2, y2), index = point(tokens, index, where)
                    layout.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRead(f"cannot read {path}: {error}")
    if section:
        raise CannotRead(f"{path}: the file ends inside {section}")
    for part, found in (("UNITS", layout.units), ("DIEAREA", layout.die),
                        ("COMPONENTS", "COMPONENTS" in finished), ("PINS", "PINS" in finished)):
        if not found:
            raise CannotRead(f"{path}: no {part}")
    return layout


# MANIFESTS
def relative(path, root):
    return os.path.relpath(os.path.abspath(os.path.join(root, path)), os.path.abspath(root))


def read_manifest(path, root):
    """{path from the root: sha256} from lines as sha256sum writes them."""
    entries = {}
    try:
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                found = MANIFEST_LINE.match(line.rstrip("\n"))
                if not found:
                    raise CannotRead(f"{path}:{line_number}: not a sha256sum line")
                name = relative(found[2], root)
                if name in entries:
                    raise CannotRead(f"{path}:{line_number}: {name} listed twice")
                entries[name] = found[1]
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRead(f"cannot read {path}: {error}")
    if not entries:
        raise CannotRead(f"{path} is empty")
    return entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CHECKS
def check_pins(base, strip, misses):
    """Counts of signal pins by side, after the misses of every pin."""
    for name in sorted(base.pins.keys() - strip.pins.keys()):
        misses.append(f"pin {name} is missing from the strip revision")
    for name in sorted(strip.pins.keys() - base.pins.keys()):
        misses.append(f"pin {name} is in the strip revision only")

    counts = dict.fromkeys(SIDES, 0)
    north = []
    for name in sorted(base.pins.keys() & strip.pins.keys()):
        old, new = base.pins[name], strip.pins[name]
        if old.attributes() != new.attributes():
            misses.append(f"pin {name} has net, direction or use {new.attributes()} in the strip revision, "
                          f"{old.attributes()} in the base")
            continue
        if old.use in SUPPLY_USES:
            continue
        side = base.side(old)
        if side is None:
            misses.append(f"pin {name} spans {base.span(old)} and lies on no single edge of the base revision's die")
            continue
        counts[side] += 1
        if side == "north":
            north.append(name)
            continue
        if new.ports != old.ports:
            misses.append(f"{side} pin {name} is {strip.ports(new)} in the strip revision, {base.ports(old)} in the "
                          f"base")
        elif strip.side(new) != side:
            misses.append(f"{side} pin {name} spans {strip.span(new)}, off the strip revision's {side} edge")

    for name in north:
        old, new = base.pins[name], strip.pins[name]
        old_x = [x for x, _ in old.places()]
        new_x = [x for x, _ in new.places()]
        if new_x != old_x:
            misses.append(f"north pin {name} at x {strip.microns(new_x[0]):.3f} um in the strip revision, "
                          f"{base.microns(old_x[0]):.3f} um in the base")
        if new.outline() != old.outline():
            misses.append(f"north pin {name} has another layer, shape or orientation: {strip.ports(new)} in the strip "
                          f"revision, {base.ports(old)} in the base")
        if strip.side(new) != "north":
            misses.append(f"north pin {name} spans {strip.span(new)}, off the strip revision's north edge at "
                          f"{strip.microns(strip.die[3]):.3f} um")

    def order(layout):
        return sorted(north, key=lambda name: ([x for x, _ in layout.pins[name].places()], name))

    old_order, new_order = order(base), order(strip)
    for position, (old, new) in enumerate(zip(old_order, new_order), 1):
        if old != new:
            misses.append(f"north pin order differs at position {position} of {len(north)}: {new} in the strip "
                          f"revision, {old} in the base")
            break
    return counts


def check_blocks(base, strip, block, misses):
    old, new = ({name: placement for name, (master, placement) in layout.components.items() if master == block}
                for layout in (base, strip))
    if not old:
        misses.append(f"no instance of {block} in the base revision")
    for name in sorted(old.keys() - new.keys()):
        misses.append(f"{block} instance {name} is missing from the strip revision")
    for name in sorted(new.keys() - old.keys()):
        misses.append(f"{block} instance {name} is in the strip revision only")
    for name in sorted(old.keys() & new.keys()):
        if old[name] is None:
            misses.append(f"{block} instance {name} is not placed in the base revision")
        elif new[name] != old[name]:
            now = strip.where(new[name]) if new[name] else "not placed"
            misses.append(f"{block} instance {name} is {now} in the strip revision, {base.where(old[name])} in the "
                          f"base")
    return len(old.keys() & new.keys())


def check_inputs(base_manifest, strip_manifest, required, root, misses):
    for name in sorted(base_manifest.keys() | strip_manifest.keys()):
        if name not in strip_manifest:
            misses.append(f"layout input {name} is in the base revision's manifest only")
        elif name not in base_manifest:
            misses.append(f"layout input {name} is in the strip revision's manifest only")
        elif base_manifest[name] != strip_manifest[name]:
            misses.append(f"layout input {name} differs between the revisions' layouts")
    for name in required:
        for revision, manifest in (("base", base_manifest), ("strip", strip_manifest)):
            if name not in manifest:
                misses.append(f"the {revision} revision's manifest has no entry for {name}")

    same = 0
    for name in sorted(base_manifest.keys() & strip_manifest.keys()):
        try:
            current = sha256(os.path.join(root, name))
        except OSError as error:
            misses.append(f"layout input {name} cannot be read now: {error.strerror}")
            continue
        if current != base_manifest[name]:
            misses.append(f"layout input {name} has changed since the base revision's layout read it")
        elif current != strip_manifest[name]:
            misses.append(f"layout input {name} has changed since the strip revision's layout read it")
        else:
            same += 1
    return same


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base revision's routed DEF")
    parser.add_argument("--strip", required=True, help="the strip revision's routed DEF")
    parser.add_argument("--base-manifest", required=True, help="sha256sum lines of the base layout's inputs")
    parser.add_argument("--strip-manifest", required=True, help="sha256sum lines of the strip layout's inputs")
    parser.add_argument("--input", action="append", default=[], help="a file that both manifests must list")
    parser.add_argument("--block", default="mau_stage", help="master of the hardened instances")
    parser.add_argument("--root", default=".", help="the folder that manifest paths are relative to")
    args = parser.parse_args()

    try:
        if not args.input:
            raise CannotRead("no layout input is named with --input")
        base, strip = read_def(args.base), read_def(args.strip)
        base_manifest = read_manifest(args.base_manifest, args.root)
        strip_manifest = read_manifest(args.strip_manifest, args.root)
    except CannotRead as error:
        print(f"REVISIONS FAIL {error}")
        return 2
    if base.units != strip.units:
        print(f"REVISIONS FAIL units differ: {base.units} in the base revision, {strip.units} in the strip")
        return 2

    misses = []
    if strip.die[:3] != base.die[:3]:
        misses.append(f"the strip revision's die {strip.die} moves the base revision's west, east or south edge "
                      f"{base.die}")
    counts = check_pins(base, strip, misses)
    blocks = check_blocks(base, strip, args.block, misses)
    required = sorted({relative(path, args.root) for path in args.input})
    same = check_inputs(base_manifest, strip_manifest, required, args.root, misses)

    for miss in misses:
        print(f"MISS {miss}")
    supplies = sorted(name for name, pin in base.pins.items() if pin.use in SUPPLY_USES)
    print(f"supply pins {' '.join(supplies) or 'none'} compared by name and use only, since their stripes "
          f"follow the die")
    if misses:
        print(f"REVISIONS FAIL {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
        return 1
    sides = ", ".join(f"{counts[side]} {side}" for side in SIDES)
    width, height = (strip.microns(strip.die[2] - strip.die[0]), strip.microns(strip.die[3] - strip.die[1]))
    print(f"REVISIONS PASS {sum(counts.values())} signal pins ({sides}), {blocks} {args.block} instances and "
          f"{same} layout inputs as in the base revision, die {width:.3f} x {height:.3f} um "
          f"(base {base.microns(base.die[3] - base.die[1]):.3f} um high)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
