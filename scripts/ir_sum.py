#!/usr/bin/env python3
"""Static IR drop of the stage and the top added per supply rail, from each level's sign-off report.

The levels' drops add, since the stage's own run takes its sources where the top's grid feeds it. Exits 1 when
a rail's sum is over the limit, and 2 when a report, its ir check, a rail or the ir_drop_pct figure is missing.
"""

import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([-+\d.eE]+)\s*%")


class Missing(Exception):
    pass


def drops_of(path):
    """{rail: drop in percent of the supply} from the items drop/RAIL of a report's ir check."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise Missing(f"{path} has no ir_drop_pct figure (the ir check did not run, or failed to measure)")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        found = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Missing(f"{path}: no drop was measured on {rail} ({item.get('text', '')})")
        drops[rail] = float(found[1])
    if not drops:
        raise Missing(f"{path}: the ir check names no rail")
    if abs(max(drops.values()) - figure) > 1e-3:
        raise Missing(f"{path}: the rails' drops ({max(drops.values()):.4g}%) disagree with ir_drop_pct ({figure:.4g}%)")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT", help="each level's report.json")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    levels = {}
    try:
        for entry in args.reports:
            level, separator, path = entry.partition("=")
            if not separator:
                raise Missing(f"'{entry}' is not LEVEL=REPORT")
            levels[level] = drops_of(path)
    except Missing as error:
        print(f"IR SUM FAIL {error}")
        return 2

    rails = sorted(set().union(*levels.values()))
    missing = [f"{rail} in {level}" for rail in rails for level, drops in levels.items() if rail not in drops]
    if missing:
        print(f"IR SUM FAIL no drop for {', '.join(missing)}")
        return 2

    failed = False
    print(f"{'rail':8}" + "".join(f"{level:>12}" for level in levels) + f"{'sum':>10}")
    for rail in rails:
        total = sum(drops[rail] for drops in levels.values())
        failed |= total > args.limit_pct
        print(f"{rail:8}" + "".join(f"{drops[rail]:11.3f}%" for drops in levels.values()) + f"{total:9.3f}%")
    verdict = "FAIL" if failed else "PASS"
    print(f"IR SUM {verdict} worst rail {max(sum(drops[rail] for drops in levels.values()) for rail in rails):.3f}% "
          f"(at most {args.limit_pct:g}% per rail)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
