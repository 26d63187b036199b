#!/usr/bin/env python3
"""Throughput and latency of the sustained workload run, against the specification's targets.

The figures come from the workload run's FIGURE lines, in its log or as sign-off's report.json gives them
(bench_vectors_per_cycle, bench_latency_cycles). Exits 1 on a miss, and 2 when neither source holds both.
"""

import argparse
import json
import re
import sys

FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+([-+\d.eE]+)\s*$", re.M)


def from_log(path):
    with open(path) as handle:
        text = handle.read()
    # The simulator's own summary may follow the bench's last line.
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise ValueError("the run did not pass")
    return {name: float(value) for name, value in FIGURE.findall(text)}


def from_report(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    found = {}
    for name in ("vectors_per_cycle", "latency_cycles"):
        value = figures.get(f"bench_{name}")
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            found[name] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", action="append", default=[], help="the workload run's log")
    parser.add_argument("--report", action="append", default=[], help="a sign-off report.json")
    parser.add_argument("--min-vectors-per-cycle", type=float, default=2.0)
    parser.add_argument("--max-latency-cycles", type=float, default=48)
    args = parser.parse_args()

    figures, sources, problems = {}, [], []
    for reader, paths in ((from_log, args.log), (from_report, args.report)):
        for path in paths:
            try:
                found = reader(path)
            except (OSError, ValueError) as error:
                problems.append(f"cannot read {path}: {error}")
                continue
            if {"vectors_per_cycle", "latency_cycles"} <= found.keys():
                figures = found
                sources.append(path)
                break
            problems.append(f"{path} lacks the throughput or the latency figure")
        if figures:
            break
    if not figures:
        for problem in problems or ["no workload log or report given"]:
            print(f"BENCH FIGURES FAIL {problem}")
        return 2

    throughput, latency = figures["vectors_per_cycle"], figures["latency_cycles"]
    misses = []
    if throughput < args.min_vectors_per_cycle:
        misses.append(f"throughput {throughput:g} vectors a cycle, under {args.min_vectors_per_cycle:g}")
    if latency > args.max_latency_cycles:
        misses.append(f"latency {latency:g} cycles, over {args.max_latency_cycles:g}")
    print(f"workload from {sources[0]}: {throughput:g} vectors a cycle, latency {latency:g} cycles")
    for miss in misses:
        print(f"BENCH FIGURES FAIL {miss}")
    if misses:
        return 1
    print(f"BENCH FIGURES PASS throughput at least {args.min_vectors_per_cycle:g}, "
          f"latency at most {args.max_latency_cycles:g} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
