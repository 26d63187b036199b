#!/usr/bin/env python3
"""The worst setup paths at the slow corner and hold paths at the fast corner of each signed-off level."""

import argparse
import json
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*((?:(?:\d+|{NUMBER})\s+)+)(\S.*?)\s*$")
PIN = re.compile(r"^[\^v]\s+(\S+)(?:\s+\((\S+)\))?$")
ROLE = re.compile(r"suit an? (slow|typical|fast) corner")

# Buffers by the name that each layout step gives them
INSERTED = (
    ("hold", ("hold",)),
    ("repair", ("rebuffer", "load_slew", "wire", "split", "max_cap", "max_length", "fanout")),
    ("port", ("input", "output", "scan_")),
)


class Unreadable(Exception):
    pass


def parse_report(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise Unreadable(f"{path} holds no path")
    return [parse_path(block, path) for block in blocks]


def header(block, key):
    found = re.search(rf"^{key}: (\S+)(?:\s+\((.*?)\))?", block, re.M)
    return (found[1], found[2] or "") if found else (None, "")


def parse_path(block, path):
    start, start_kind = header(block, "Startpoint")
    end, end_kind = header(block, "Endpoint")
    group = re.search(r"^Path Group: (.*)$", block, re.M)
    kind = re.search(r"^Path Type: (max|min)$", block, re.M)
    slack = re.search(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and group and kind and slack):
        raise Unreadable(f"{path}: a path without startpoint, endpoint, group, type or slack")

    rows = []
    for line in block.splitlines():
        found = ROW.match(line)
        if not found:
            continue
        numbers = [float(number) for number in found[1].split()]
        # A total has its time alone, every other row its delay and then its time.
        rows.append({"delay": numbers[-2] if len(numbers) > 1 else 0.0, "time": numbers[-1], "text": found[2],
                     "label": re.sub(r"^[\^v] ", "", found[2])})
    arrival_end = next((index for index, row in enumerate(rows) if row["label"] == "data arrival time"), None)
    required_end = next((index for index, row in enumerate(rows) if row["label"] == "data required time"), None)
    if arrival_end is None or required_end is None:
        raise Unreadable(f"{path}: path {start} to {end} has no arrival or required time")

    return {
        "start": start, "start_kind": start_kind, "end": end, "end_kind": end_kind,
        "group": group[1].strip(), "check": "setup" if kind[1] == "max" else "hold",
        "slack": float(slack[1]),
        **split_path(rows[:arrival_end], rows[arrival_end + 1:required_end], start, end, path),
    }


def pin_of(row):
    found = PIN.match(row["text"])
    return (found[1], found[2] or "") if found else (None, "")


def split_path(arrival, required, start, end, path):
    """Clock latencies, launch, data stages and the endpoint's own terms of one path, in ns."""
    figures = {"launch_latency": None, "capture_latency": None, "launch_reference": None, "capture_reference": None,
               "input_delay": 0.0, "output_delay": 0.0,
               "uncertainty": 0.0, "pessimism": 0.0, "library": 0.0, "bound": None}

    # LAUNCH
    # An input port is launched at the input delay after its reference pin's clock.
    edge = next((row["time"] for row in arrival if row["label"].startswith("clock ") and "edge" in row["label"]), None)
    for index, row in enumerate(arrival):
        pin, _ = pin_of(row)
        if pin:
            figures["launch_reference"] = pin
        if row["label"] == "input external delay":
            figures["input_delay"] = row["delay"]
            clock_time = row["time"] - row["delay"]
            break
        if pin and pin.startswith(start + "/"):
            clock_time = row["time"]
            break
    else:
        raise Unreadable(f"{path}: path {start} to {end} never reaches its startpoint")
    if edge is not None:
        figures["launch_latency"] = clock_time - edge

    # The first pin after the clock is the startpoint's own output, or the input port.
    data = [row for row in arrival[index + 1:] if pin_of(row)[0]]
    if not data:
        raise Unreadable(f"{path}: path {start} to {end} has no data stage")
    launch, stages = data[0], data[1:]
    end_row = stages.pop() if stages and pin_of(stages[-1])[0].startswith(end) else None

    # CAPTURE
    # An output port is captured at its reference pin, the last clock pin before the uncertainty.
    capture_edge = next((row["time"] for row in required
                         if row["label"].startswith("clock ") and "edge" in row["label"]), None)
    capture_time = None
    for row in required:
        pin, _ = pin_of(row)
        if pin:
            capture_time = row["time"]
            figures["capture_reference"] = pin
        elif row["label"] == "clock uncertainty":
            figures["uncertainty"] = row["delay"]
        elif row["label"] == "clock reconvergence pessimism":
            figures["pessimism"] = row["delay"]
        elif row["label"].startswith("library "):
            figures["library"] = row["delay"]
        elif row["label"] == "output external delay":
            figures["output_delay"] = row["delay"]
        elif row["label"] in ("max_delay", "min_delay"):
            figures["bound"] = row["time"]
    if capture_edge is not None and capture_time is not None:
        figures["capture_latency"] = capture_time - capture_edge

    kinds = {"logic": [0, 0.0], "hold": [0, 0.0], "repair": [0, 0.0], "port": [0, 0.0]}
    slowest = (0.0, "none")
    for row in stages:
        pin, cell = pin_of(row)
        instance = pin.rsplit("/", 1)[0].split(".")[-1]
        kind = next((name for name, prefixes in INSERTED if instance.startswith(prefixes)), "logic")
        kinds[kind][0] += 1
        kinds[kind][1] += row["delay"]
        if row["delay"] > slowest[0]:
            slowest = (row["delay"], f"{pin} ({cell})")
    launch_name, launch_cell = pin_of(launch)
    figures.update({
        "launch_pin": launch_name, "launch_cell": launch_cell, "launch_delay": launch["delay"],
        "kinds": kinds, "slowest": slowest, "last_wire": end_row["delay"] if end_row else 0.0,
        "end_pin": pin_of(end_row)[0] if end_row else end,
        "arrival": arrival[-1]["time"] if arrival else None, "required": required[-1]["time"] if required else None,
    })

    # The terms must add up to the report's arrival and required times, or the path was misread.
    arrival_sum = (edge or 0.0) + (figures["launch_latency"] or 0.0) + figures["input_delay"] \
        + launch["delay"] + sum(count_delay[1] for count_delay in kinds.values()) + figures["last_wire"]
    required_sum = (figures["bound"] if figures["bound"] is not None
                    else (capture_edge or 0.0) + (figures["capture_latency"] or 0.0)) \
        + figures["uncertainty"] + figures["pessimism"] + figures["library"] + figures["output_delay"]
    for name, total, reported in (("arrival", arrival_sum, figures["arrival"]),
                                  ("required", required_sum, figures["required"])):
        if reported is None or abs(total - reported) > 0.0015:
            raise Unreadable(f"{path}: path {start} to {end}: its terms add up to {total:.4f} ns of {name} "
                             f"time, the report gives {reported}")
    return figures


def corner_roles(report_path):
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {report_path}: {error}")
    roles = {}
    for item in report.get("checks", {}).get("corners", {}).get("items", []):
        name = item.get("name", "")
        found = ROLE.search(item.get("text", ""))
        if name.startswith("files/") and found:
            roles.setdefault(found[1], []).append(name.split("/", 1)[1])
    for role in ("slow", "fast"):
        if len(roles.get(role, [])) != 1:
            raise Unreadable(f"{report_path}: sign-off names {len(roles.get(role, []))} {role} corners, not one")
    return roles["slow"][0], roles["fast"][0], report.get("figures", {})


def worst(level_dir, check, corner, figures, count):
    modes = sorted(path.name for path in (level_dir / "timing").iterdir() if path.is_dir()) \
        if (level_dir / "timing").is_dir() else []
    if not modes:
        raise Unreadable(f"{level_dir}/timing holds no mode")
    paths = {}
    for mode in modes:
        found = parse_report(level_dir / "timing" / mode / corner / f"{check}.rpt")
        figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
        mode_worst = min(one["slack"] for one in found)
        # The report's worst must be the figure that sign-off judged, to the report's four digits.
        if not isinstance(figure, (int, float)) or abs(figure - mode_worst) > 6e-5:
            raise Unreadable(f"{level_dir}: {check} at {corner} in {mode} reads {mode_worst:.4f} ns in the report "
                             f"and {figure} in report.json")
        # A path that both modes report is shown once, at its worse slack.
        for one in found:
            key = (one["start"], one["end_pin"], one["group"])
            seen = paths.get(key)
            one["modes"] = [mode] + (seen["modes"] if seen else [])
            if seen and seen["slack"] <= one["slack"]:
                seen["modes"] = one["modes"]
            else:
                paths[key] = one
    return sorted(paths.values(), key=lambda one: one["slack"])[:count]


def ps(value, sign=False):
    if value is None:
        return "n/a"
    value = round(1000 * value, 1) + 0.0
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def show(one, rank):
    """One path in ps. Uncertainty and pessimism are given as they move the slack, skew as the capture clock's
    latency less the launch clock's, which a setup path gains and a hold path loses."""
    sign = 1 if one["check"] == "setup" else -1
    kinds = one["kinds"]
    print(f"  {rank}. slack {ps(one['slack'], True)}, {one['group']}, {' and '.join(sorted(one['modes']))}")
    print(f"     from {one['launch_pin']} ({one['launch_cell'] or one['start_kind']})")
    print(f"     to   {one['end_pin']}")
    if one["bound"] is not None:
        print(f"     clock   not counted, bound {ps(one['bound'])} by a path delay constraint")
    else:
        skew = None
        if one["launch_latency"] is not None and one["capture_latency"] is not None:
            skew = one["capture_latency"] - one["launch_latency"]
        print(f"     clock   launch {ps(one['launch_latency'])}, capture {ps(one['capture_latency'])}, "
              f"skew {ps(skew, True)}, uncertainty {ps(sign * one['uncertainty'], True)}, "
              f"pessimism {ps(sign * one['pessimism'], True)}")
    from_port = "input port" in one["start_kind"]
    to_port = "output port" in one["end_kind"]
    if from_port:
        print(f"     input delay after {one['launch_reference']}")
    if to_port:
        print(f"     output delay before {one['capture_reference']}")
    terms = [f"launch {ps(one['launch_delay'])}"]
    if from_port:
        terms.append(f"input delay {ps(one['input_delay'])}")
    terms.append(f"logic {ps(kinds['logic'][1])} in {kinds['logic'][0]} cells")
    terms += [f"{name} buffers {ps(kinds[name][1])} in {kinds[name][0]}"
              for name in ("hold", "repair", "port") if kinds[name][0]]
    terms.append(f"last wire {ps(one['last_wire'])}")
    if to_port:
        terms.append(f"output delay {ps(-one['output_delay'])}")
    terms.append(f"{one['check']} time {ps(abs(one['library']))}")
    print(f"     data    {', '.join(terms)}")
    if any(count for count, _ in kinds.values()):
        print(f"     slowest {ps(one['slowest'][0])} at {one['slowest'][1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder")
    parser.add_argument("--count", type=int, default=3, help="paths for each level and check")
    parser.add_argument("levels", nargs="*", default=["mau_stage", "mau_top-base", "mau_top-strip"])
    args = parser.parse_args()

    status = 0
    for level in args.levels:
        level_dir = Path(args.signoff) / level
        try:
            slow, fast, figures = corner_roles(level_dir / "report.json")
            results = [(check, corner, worst(level_dir, check, corner, figures, args.count))
                       for check, corner in (("setup", slow), ("hold", fast))]
        except Unreadable as error:
            print(f"WORST PATHS ERROR {level}: {error}")
            status = 2
            continue
        for check, corner, paths in results:
            print(f"{level}, {check} at {corner} (ps)")
            for rank, one in enumerate(paths, 1):
                show(one, rank)
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
