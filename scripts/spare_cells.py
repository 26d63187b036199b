#!/usr/bin/env python3
"""Counts the spare cells of each level's DEF by kind and measures how far each logic cell lies from a full cluster.

A spare is an instance named spare_NN_*, and its cluster is spare_NN. A cluster is full when it holds every kind
of the cluster list in its count and both tie cells. Distances run from a cell's origin to the mean origin of a
cluster's cells. Exits 1 on a miss and 2 on a DEF that can't be read.
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIES = ("TIEHIx1", "TIELOx1")
SPARE = re.compile(r"^(spare_\d+)_")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class CannotRead(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CannotRead(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    cells = []
    for name, master, rest in COMPONENT.findall(section.group(2)):
        place = PLACE.search(rest)
        if not place:
            raise CannotRead(f"{path}: {name} is not placed")
        cells.append((name.replace("\\", ""), master, int(place.group(1)) / scale, int(place.group(2)) / scale))
    if len(cells) != int(section.group(1)):
        raise CannotRead(f"{path}: {len(cells)} components read of {section.group(1)}")
    return cells


def measure(level, cells, wanted, max_distance, share_range):
    kinds = Counter()
    clusters = defaultdict(list)
    logic = []
    placed = 0
    for name, master, x, y in cells:
        kit = KIT_CELL.match(master)
        if not kit:
            continue
        kind = kit.group(1)
        if NOT_LOGIC.match(kind):
            continue
        placed += 1
        spare = SPARE.match(name)
        if spare:
            kinds[kind] += 1
            clusters[spare.group(1)].append((kind, x, y))
        elif kind not in TIES:
            logic.append((name, x, y))

    misses = []
    spares = sum(kinds.values())
    share = 100.0 * spares / placed if placed else 0.0
    print(f"{level}: {spares} spare cells in {len(clusters)} clusters, {share:.2f}% of {placed} placed cells")
    print(f"{level}: " + ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)))
    if not clusters:
        misses.append(f"{level} has no spare cells")
        return misses
    if not share_range[0] <= share <= share_range[1]:
        misses.append(f"{level} spare share {share:.2f}% outside {share_range[0]}% to {share_range[1]}%")

    centers = []
    partial = []
    for cluster, members in sorted(clusters.items()):
        held = Counter(kind for kind, _, _ in members)
        if all(held[kind] >= count for kind, count in wanted.items()):
            centers.append((cluster, sum(x for _, x, _ in members) / len(members),
                            sum(y for _, _, y in members) / len(members)))
        else:
            partial.append(cluster)
    if partial:
        misses.append(f"{level} has {len(partial)} clusters short of a kind: {' '.join(partial[:8])}")
    if not centers or not logic:
        misses.append(f"{level} has no full cluster or no logic cell")
        return misses

    farthest = (0.0, "", "")
    for name, x, y in logic:
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, cx, cy in centers)
        if distance > farthest[0]:
            farthest = (distance, name, cluster)
    distance, name, cluster = farthest
    print(f"{level}: largest distance to a full cluster {distance:.1f} um, from {name} to {cluster} "
          f"({len(logic)} logic cells, {len(centers)} full clusters)")
    if distance > max_distance:
        misses.append(f"{level} cell {name} lies {distance:.1f} um from the nearest full cluster, over {max_distance} um")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--cluster", required=True, help="kinds and counts of a cluster, as INVx1:2 NAND2x1:2")
    parser.add_argument("--max-distance", type=float, default=30.0, help="um")
    parser.add_argument("--share", type=float, nargs=2, default=(1.5, 3.0), metavar=("LOW", "HIGH"),
                        help="percent of placed cells")
    args = parser.parse_args()

    wanted = Counter({kind: 1 for kind in TIES})
    for entry in args.cluster.split():
        kind, _, count = entry.partition(":")
        wanted[kind] = int(count or 1)

    misses = []
    try:
        for entry in args.defs:
            level, _, path = entry.partition("=")
            misses += measure(level, read_def(path), wanted, args.max_distance, args.share)
    except CannotRead as error:
        print(f"SPARES ERROR {error}")
        return 2
    for miss in misses:
        print(f"MISS {miss}")
    print(f"SPARES {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
