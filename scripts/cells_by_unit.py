#!/usr/bin/env python3
"""Standard cells of a flat netlist by unit, where cell names begin with their instance path.

Exits 2 when the netlist can't be read or holds no standard cell.
"""

import argparse
import re
import sys
from collections import Counter

STANDARD = re.compile(r"_ASAP7_75t_(SRAM|SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def unit_of(name, depth):
    """The first levels of the instance path; copies made by a generate loop count together, as name[*]."""
    parts = re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))[:-1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:depth])) if parts else "(own logic)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"CELL COUNT FAIL cannot read {args.netlist}: {error}")
        return 2
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)

    cells, macros = Counter(), Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        (cells if STANDARD.search(master) else macros)[unit_of(name, args.depth)] += 1
    total = sum(cells.values())
    if total == 0:
        print(f"CELL COUNT FAIL no standard cell in {args.netlist}")
        return 2

    print(f"{'unit':40} {'cells':>8} {'share':>7} {'macros':>7}")
    for unit in sorted(set(cells) | set(macros), key=lambda one: -cells[one]):
        print(f"{unit:40} {cells[unit]:8d} {100.0 * cells[unit] / total:6.1f}% {macros[unit]:7d}")
    print(f"{'total':40} {total:8d} {100.0:6.1f}% {sum(macros.values()):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
