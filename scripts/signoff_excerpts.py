#!/usr/bin/env python3
"""Writes runs/signoff-excerpts.rst from the log of one release run (make SIGNOFF_FLAGS=--release > LOG).

It copies, in the log's order, the verdict lines of each sign-off run (its notes left out), the summary lines of
the project checks after each sign-off run, the clock checks, the ECO's steps (its netlist proof, layout, change
list, proofs of the routed netlists and mask comparison) and the hand-off. Paths under the clone and its build
folder are shortened to build/. It exits 1 when the log holds no sign-off verdict or no make exit line, so that
a cut log does not give a file that looks whole.

Usage: signoff_excerpts.py LOG --root CLONE --build BUILD_TARGET --intro TEXT > runs/signoff-excerpts.rst
"""
import argparse
import re
import sys
import textwrap

SIGNOFF_START = re.compile(r"^signoff \S+: (\S+) \(")
SIGNOFF_ITEM = re.compile(r"^(PASS|FAIL|N/A|SKIP)\s+\S+\s")
STEP = re.compile(r"^make --no-print-directory (.*?)( \\| \|\||$)")
CHECK_SUMMARY = re.compile(
    r"^([A-Z][A-Z -]+ (PASS|FAIL)\b.*|FEED .*|SPARES (PASS|FAIL).*|mau_\S+: .*spare cells.*|"
    r"mau_\S+: largest distance.*|\d+ register bits inverted.*)$")
CLOCK = re.compile(r"^((core_clk|ring_clk) at \S+: .*|CLOCK (PASS|FAIL) .*)$")
ECO = re.compile(r"^(ECO .*|worst slack (max|min) .*|spare\t.*|paired \d+.*|((pairs|cut): )?exit \d+|"
                 r"GDS LAYERS .*)$")
VERDICT = re.compile(r"\] (Verdict: (NOT-)?EQUIVALENT .*)$")
HANDOFF = re.compile(r"^((\S+ )?HANDOFF (INPUTS|GDS|PINS|MANIFEST|TIMING) .*)$")
HANDOFF_SDC = re.compile(r"^HANDOFF SDC (PASS|FAIL) (\S+) (\S+) (\S+)")
MAKE_EXIT = re.compile(r"^MAKE EXIT .*")


def step_title(command):
    if command.startswith("eco-rtl"):
        return "The ECO's netlist and its proof against the patched RTL (make eco-rtl equivalence-eco-synth)"
    match = re.search(r"TOP_VARIANT=(\w+) eco-layout", command)
    if match:
        return f"The ECO layout of the {match.group(1)} revision (make eco-layout TOP_VARIANT={match.group(1)})"
    match = re.search(r"equivalence-eco-layout-(\w+) check-eco-masks", command)
    if match:
        return (f"The {match.group(1)} ECO's routed netlist against the ECO's netlist, and its masks against the "
                f"start (make equivalence-eco-layout-{match.group(1)} check-eco-masks-{match.group(1)})")
    match = re.search(r"TOP_VARIANT=(\w+) TOP_SIGNOFF=\S+ checks-eco-layout", command)
    if match:
        return f"The project checks on the {match.group(1)} ECO revision (make checks-eco-layout)"
    match = re.search(r"TOP_VARIANT=(\w+) checks", command)
    if match:
        return f"The project checks on the {match.group(1)} revision (make checks TOP_VARIANT={match.group(1)})"
    if command.startswith("handoff handoff-eco"):
        return "The hand-off of all four revisions (make handoff handoff-eco)"
    if command.startswith("handoff-timing"):
        return "Each revision's top in plain OpenSTA on its hand-off views (make handoff-timing)"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--root", required=True, help="the clone that ran make")
    parser.add_argument("--build", required=True, help="where the clone's build/ points")
    parser.add_argument("--intro", required=True, help="the paragraph under the title")
    arguments = parser.parse_args()

    def clean(line):
        for prefix in (arguments.build.rstrip("/"), arguments.root.rstrip("/") + "/build"):
            line = line.replace(prefix, "build")
        return line.replace(arguments.root.rstrip("/") + "/", "")

    signoff_blocks, steps, clock, sdc_count, make_exit = [], [], [], {}, None
    current_signoff, current_step = None, None
    for raw in open(arguments.log, errors="replace").read().splitlines():
        line = clean(raw.rstrip())
        start = SIGNOFF_START.match(line)
        if start:
            current_signoff = (start.group(1), [line])
            signoff_blocks.append(current_signoff)
            continue
        if current_signoff:
            if SIGNOFF_ITEM.match(line) or line.startswith("figures:"):
                current_signoff[1].append(line)
                continue
            if line.startswith("SIGNOFF "):
                current_signoff[1].append(line)
                current_signoff = None
                continue
        step = STEP.match(line)
        if step:
            title = step_title(step.group(1))
            current_step = (title, []) if title else None
            if current_step:
                steps.append(current_step)
            continue
        if CLOCK.match(line):
            clock.append(line)
            continue
        if MAKE_EXIT.match(line):
            make_exit = line
            continue
        sdc = HANDOFF_SDC.match(line)
        if sdc:
            key = sdc.group(1)
            sdc_count[key] = sdc_count.get(key, 0) + 1
            continue
        verdict = VERDICT.search(line)
        if current_step and verdict:
            current_step[1].append(verdict.group(1)[:160])
        elif current_step and (CHECK_SUMMARY.match(line) or ECO.match(line) or HANDOFF.match(line)):
            current_step[1].append(line[:230])

    if not signoff_blocks or make_exit is None:
        print("EXCERPTS FAIL: the log holds no sign-off verdict or no MAKE EXIT line", file=sys.stderr)
        return 1

    out = ["Sign-off excerpts", "=================", "", textwrap.fill(arguments.intro, 115), "",
           "This file is written by ``scripts/signoff_excerpts.py`` from that run's make log.", ""]
    for name, lines in signoff_blocks:
        out += [name, "-" * len(name), "", "::", ""] + ["    " + line for line in lines] + [""]
    out += ["Project checks, ECO and hand-off", "--------------------------------", ""]
    for title, lines in steps:
        if not lines:
            continue
        out += [title + "::", ""] + ["    " + line for line in lines] + [""]
    if sdc_count:
        counts = ", ".join(f"{count} {verdict}" for verdict, count in sorted(sdc_count.items()))
        out += [f"Plain constraints written and read back by the hand-off, by mode and corner: {counts}.", ""]
    out += ["Clock trees", "-----------", "",
            "The project's clock check of the stage and of each top revision, in the run's order::", ""]
    out += ["    " + line for line in clock] + [""]
    out += ["End of the run::", "", "    " + make_exit, ""]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
