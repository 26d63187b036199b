#!/usr/bin/env python3
"""Writes a level's pin file from its routed DEF, with the edge of each signal pin, and prints the outline.

Exits 1 when the pins disagree with the flow's own pin file, and 2 when a file can't be read.
"""

import argparse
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
EDGES = ("west", "north", "east", "south")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class CannotRead(Exception):
    pass


def statements(stream):
    """DEF statements, each as one string without its closing semicolon. END lines have none."""
    text = []
    for line in stream:
        if not text and line.lstrip().startswith("END "):
            yield line.strip()
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).strip().rstrip(";").strip()
            text = []


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "blocks": [], "pins": []}
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    with stream:
        for statement in statements(stream):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [tuple(map(int, point)) for point in POINT.findall(statement)]
                    if len(points) != 2:
                        raise CannotRead(f"{path}: the die is not a rectangle: {statement[:80]}")
                    design["die"] = points
                elif words[0] == "ROW":
                    design["rows"].append(words)
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                if placed and words[2].startswith("mau_"):
                    design["blocks"].append((words[1], words[2], int(placed[1]), int(placed[2]), placed[3]))
            elif section == "PINS" and words[0] == "-":
                design["pins"].append(pin_of(statement, path))
    if design["units"] is None or design["die"] is None:
        raise CannotRead(f"{path}: no UNITS or DIEAREA statement")
    return design


def pin_of(statement, path):
    name = statement.split()[1]
    use = re.search(r"\+ USE (\w+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    pin = {"name": name, "use": use[1] if use else "SIGNAL", "special": "+ SPECIAL" in statement,
           "direction": direction[1].lower() if direction else "inout"}
    if pin["special"] or pin["use"] in ("POWER", "GROUND"):
        return pin
    layer = re.search(r"\+ LAYER (\S+)", statement)
    placed = re.search(r"\+ (?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    if not layer or not placed:
        raise CannotRead(f"{path}: pin {name} has no layer or placement: {statement[:120]}")
    after_layer = statement[layer.end():]
    corners = [tuple(map(int, point)) for point in POINT.findall(after_layer)[:2]]
    if len(corners) != 2 or placed[3] not in ORIENTATIONS:
        raise CannotRead(f"{path}: cannot read the shape of pin {name}: {statement[:120]}")
    turn = ORIENTATIONS[placed[3]]
    moved = [turn(*corner) for corner in corners]
    origin = (int(placed[1]), int(placed[2]))
    xs = [origin[0] + point[0] for point in moved]
    ys = [origin[1] + point[1] for point in moved]
    pin.update(layer=layer[1], box=(min(xs), min(ys), max(xs), max(ys)))
    return pin


def edge_of(box, die):
    (left, bottom), (right, top) = die
    touching = [edge for edge, hit in zip(EDGES, (box[0] <= left, box[3] >= top, box[2] >= right, box[1] <= bottom))
                if hit]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "+".join(touching)


def site_height(lef_paths):
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRead(f"{path}: {error.strerror}")
        found = re.search(r"^\s*SITE\s+\S+\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if found:
            return float(found[2])
    raise CannotRead("no SITE with a SIZE in " + ", ".join(lef_paths))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="a LEF with the row site, for the core")
    parser.add_argument("--flow-pins", help="the flow's pin file (pin, layer, x, y), which must agree")
    parser.add_argument("--output", required=True, help="pin file to write")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_path)
        height = site_height(arguments.lef) if arguments.lef else None
    except CannotRead as error:
        print(f"HANDOFF PINS FAIL cannot read {error}")
        return 2
    units = float(design["units"])
    die = design["die"]
    signals = sorted((pin for pin in design["pins"] if "box" in pin), key=lambda pin: pin["name"])
    if not signals:
        print(f"HANDOFF PINS FAIL {arguments.def_path} has no signal pin")
        return 2

    rows = []
    with open(arguments.output, "w") as output:
        output.write("pin\tdirection\tedge\tlayer\tx\ty\n")
        for pin in signals:
            box = pin["box"]
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            edge = edge_of(box, die)
            rows.append((pin["name"], pin["direction"], edge, pin["layer"], x, y))
            output.write(f"{pin['name']}\t{pin['direction']}\t{edge}\t{pin['layer']}\t{x:.3f}\t{y:.3f}\n")

    # OUTLINE
    print(f"die {die[0][0] / units:.3f} {die[0][1] / units:.3f} {die[1][0] / units:.3f} {die[1][1] / units:.3f}")
    if design["rows"] and height is not None:
        # ROW name site x y orient DO columns BY rows STEP dx dy
        left = min(int(row[3]) for row in design["rows"]) / units
        bottom = min(int(row[4]) for row in design["rows"]) / units
        right = max(int(row[3]) + int(row[7]) * int(row[11]) for row in design["rows"]) / units
        top = max(int(row[4]) for row in design["rows"]) / units + height
        print(f"core {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}")
    for name, master, x, y, orientation in sorted(design["blocks"]):
        print(f"block {name} {master} {x / units:.3f} {y / units:.3f} {orientation}")

    # EDGES
    # Along west and east the pins are ordered from south to north, along north and south from west to east.
    status = 0
    for edge in EDGES + ("inside",):
        found = [row for row in rows if row[2] == edge]
        if not found:
            continue
        along = 5 if edge in ("west", "east") else 4
        found.sort(key=lambda row: row[along])
        layers = ",".join(sorted({row[3] for row in found}))
        across = sorted({f"{row[9 - along]:.3f}" for row in found})
        print(f"edge {edge} pins {len(found)} layers {layers} at {'x' if along == 5 else 'y'} = {' '.join(across)} "
              f"from {found[0][along]:.3f} ({found[0][0]}) to {found[-1][along]:.3f} ({found[-1][0]})")
        if edge == "inside":
            status = 1

    # PORT GROUPS
    # Each bus or single port, in the order of its first pin along its edge.
    groups = {}
    for row in rows:
        groups.setdefault((re.sub(r"\[\d+\]$", "", row[0]), row[2]), []).append(row)
    def first_along(item):
        (_, edge), members = item
        along = 5 if edge in ("west", "east") else 4
        return EDGES.index(edge) if edge in EDGES else len(EDGES), min(row[along] for row in members)
    for (group, edge), members in sorted(groups.items(), key=first_along):
        along = 5 if edge in ("west", "east") else 4
        span = sorted(row[along] for row in members)
        layers = ",".join(sorted({row[3] for row in members}))
        print(f"group {group} {edge} {layers} pins {len(members)} {'y' if along == 5 else 'x'} {span[0]:.3f} to {span[-1]:.3f}")
    for row in rows:
        if "+" in row[2]:
            print(f"pin {row[0]} touches more than one edge: {row[2]}")
            status = 1

    # AGAINST THE FLOW'S PIN FILE
    if arguments.flow_pins:
        try:
            with open(arguments.flow_pins) as stream:
                header = stream.readline().split()
                if header != ["pin", "layer", "x", "y"]:
                    raise CannotRead(f"{arguments.flow_pins}: header {header}, not pin layer x y")
                flow = {}
                for line in stream:
                    fields = line.split("\t")
                    if len(fields) != 4:
                        raise CannotRead(f"{arguments.flow_pins}: cannot read '{line.strip()}'")
                    flow[fields[0]] = (fields[1], f"{float(fields[2]):.3f}", f"{float(fields[3]):.3f}")
        except (CannotRead, ValueError) as error:
            print(f"HANDOFF PINS FAIL cannot read {error}")
            return 2
        except OSError as error:
            print(f"HANDOFF PINS FAIL cannot read {arguments.flow_pins}: {error.strerror}")
            return 2
        mine = {row[0]: (row[3], f"{row[4]:.3f}", f"{row[5]:.3f}") for row in rows}
        for name in sorted(flow.keys() | mine.keys()):
            if flow.get(name) != mine.get(name):
                print(f"pin {name}: DEF {mine.get(name)}, flow's pin file {flow.get(name)}")
                status = 1

    print(f"HANDOFF PINS {'FAIL' if status else 'PASS'} {len(rows)} pins in {arguments.output}")
    return status


if __name__ == "__main__":
    sys.exit(main())
