#!/usr/bin/env python3
"""Feed points of the supply nets for sign-off's drop analysis, written as a TOML file to include.

top:   the chip's power bumps over the top, in a checkerboard of VDD and VSS at the given pitch,
       each feeding the M9 straps of its net that lie under its pad.
stage: the via stacks where the top's M7 straps of each net cross the stage's M6 pins of that
       net, which must be the same points of every placed copy.
"""

import argparse
import math
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"SUPPLY FEED ERROR {message}")
    sys.exit(1)


def read_def(path):
    """Die box, units, instance origins and each supply net's straight stripes, in DEF units."""
    units = None
    die = None
    origins = {}
    stripes = {net: [] for net in NETS}
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    fail(f"{path}: unread DIEAREA line: {text}")
                die = numbers
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("SPECIALNETS"):
                section = "specialnets"
            elif text.startswith("END "):
                if section == "specialnets":
                    break
                section = None
            elif section == "components" and text.startswith("- "):
                found = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if found:
                    origins[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
            elif section == "specialnets":
                if text.startswith("- "):
                    net = text.split()[1]
                found = STRIPE.search(text)
                if found and net in stripes:
                    layer, width, x1, y1, x2, y2 = found.groups()
                    x2 = int(x1) if x2 == "*" else int(x2)
                    y2 = int(y1) if y2 == "*" else int(y2)
                    stripes[net].append((layer, int(width), int(x1), int(y1), x2, y2))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    for name in NETS:
        if not stripes[name]:
            fail(f"{path}: no stripes on {name}")
    return units, die, origins, stripes


def vertical(stripes, layer):
    """(x centre, half width, y low, y high) of the upright stripes on a layer."""
    found = []
    for name, width, x1, y1, x2, y2 in stripes:
        if name == layer and x1 == x2:
            found.append((x1, width / 2, min(y1, y2), max(y1, y2)))
    return found


def bump_sources(args):
    units, die, _, stripes = read_def(args.top_def)
    pitch = args.pitch * units
    pad = args.pad * units
    step = args.step * units
    x_low, y_low, x_high, y_high = die
    straps = {net: vertical(stripes[net], args.layer) for net in NETS}
    for net in NETS:
        if not straps[net]:
            fail(f"no upright {args.layer} straps on {net}")

    # CHECKERBOARD
    # Bump (column, row) is VDD where column + row is even. Only bumps whose pad centre lies on
    # the die count, and a pad feeds only the straps of its net within its circle.
    sources = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    column = 0
    while x_low + args.origin[0] * units + column * pitch <= x_high:
        bump_x = x_low + args.origin[0] * units + column * pitch
        row = 0
        while y_low + args.origin[1] * units + row * pitch <= y_high:
            bump_y = y_low + args.origin[1] * units + row * pitch
            net = NETS[(column + row) % 2]
            points = []
            for strap_x, half, strap_low, strap_high in straps[net]:
                if abs(strap_x - bump_x) + half > pad / 2:
                    continue
                reach = math.sqrt((pad / 2) ** 2 - (strap_x - bump_x) ** 2)
                low = max(bump_y - reach, strap_low)
                high = min(bump_y + reach, strap_high)
                count = int((high - low) // step)
                for index in range(count + 1):
                    points.append((strap_x, low + (high - low) * (index / count if count else 0.5)))
            if points:
                bumps[net] += 1
                sources[net].extend(points)
            row += 1
        column += 1
    note = (f"power bumps at {args.pitch} um in a VDD and VSS checkerboard, first VDD bump at "
            f"({args.origin[0]}, {args.origin[1]}) um from the die's corner, {args.pad} um pads over "
            f"the {args.layer} straps of {args.top_def.name}; {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps")
    return units, args.layer, sources, note


def stage_sources(args):
    units, _, origins, stripes = read_def(args.top_def)
    found = [stage_crossings(args, units, origins, stripes, instance) for instance in args.instances]
    for instance, sources in zip(args.instances[1:], found[1:]):
        if sources != found[0]:
            fail(f"{instance} is crossed at other points of its pins than {args.instances[0]}")
    names = ", ".join(args.instances)
    note = (f"the {args.layer} straps of {args.top_def.name} over {names}, on the stage's {args.pin_layer} "
            f"pins, at the same points of every copy")
    return units, args.pin_layer, found[0], note


def stage_crossings(args, units, origins, stripes, instance):
    if instance not in origins:
        fail(f"{args.top_def}: no instance {instance}")
    _, origin_x, origin_y, orientation = origins[instance]
    if orientation != "N":
        fail(f"{instance} is placed {orientation}; only N is handled")

    # STAGE PINS
    pins = {net: [] for net in NETS}
    net = None
    layer = None
    for line in args.stage_lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            net = words[1] if words[1] in NETS else None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and net and layer == args.pin_layer:
            pins[net].append([round(float(value) * units) for value in words[1:5]])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] in NETS:
            net = None
    for name in NETS:
        if not pins[name]:
            fail(f"{args.stage_lef}: no {args.pin_layer} pins on {name}")

    # CROSSINGS
    sources = {name: [] for name in NETS}
    for name in NETS:
        for strap_x, _, strap_low, strap_high in vertical(stripes[name], args.layer):
            local_x = strap_x - origin_x
            for x1, y1, x2, y2 in pins[name]:
                centre_y = (y1 + y2) // 2
                if x1 <= local_x <= x2 and strap_low <= origin_y + centre_y <= strap_high:
                    sources[name].append((local_x, centre_y))
    for name in NETS:
        if not sources[name]:
            fail(f"no {args.layer} strap of {name} crosses {instance}")
        sources[name].sort()
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    kinds = parser.add_subparsers(dest="kind", required=True)
    top = kinds.add_parser("top")
    top.add_argument("--top-def", type=Path, required=True)
    top.add_argument("--pitch", type=float, required=True, help="bump pitch in um")
    top.add_argument("--pad", type=float, required=True, help="pad diameter in um")
    top.add_argument("--origin", type=float, nargs=2, default=(0.0, 0.0), help="first VDD bump, um")
    top.add_argument("--layer", default="M9")
    top.add_argument("--step", type=float, default=2.0, help="spacing of points along a strap, um")
    top.add_argument("--output", type=Path, required=True)
    stage = kinds.add_parser("stage")
    stage.add_argument("--top-def", type=Path, required=True)
    stage.add_argument("--stage-lef", type=Path, required=True)
    stage.add_argument("--instances", nargs="+", required=True)
    stage.add_argument("--layer", default="M7")
    stage.add_argument("--pin-layer", default="M6")
    stage.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    units, layer, sources, note = bump_sources(args) if args.kind == "top" else stage_sources(args)
    lines = [f"# Generated by scripts/supply_feed.py {args.kind}: {note}.", "[power]"]
    for name in NETS:
        points = ", ".join(f'["{layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in sorted(sources[name]))
        lines.append(f"sources.{name} = [{points}]")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"SUPPLY FEED {args.output}: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points; {note}")


if __name__ == "__main__":
    main()
