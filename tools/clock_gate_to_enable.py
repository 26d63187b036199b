#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("instance")
arguments = parser.parse_args()

text = open(arguments.source).read()

# GATE INSTANCE
gate = re.compile(r"( *)mau_clock_gate\s+" + re.escape(arguments.instance) + r"\s*\((.*?)\);\n", re.S)
found = gate.findall(text)
if len(found) != 1:
    sys.exit(f"{arguments.source}: {len(found)} instances named {arguments.instance}, not one")
indent, body = found[0]
pins = dict(re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body.strip(), re.S))
if set(pins) != {"clk", "enable", "test_enable", "gated_clk"}:
    sys.exit(f"{arguments.instance}: pins {sorted(pins)} are not those of the clock gate wrapper")
gated = pins["gated_clk"].strip()
load = gated + "_enable"
enable = " ".join(pins["enable"].split())
text = gate.sub(f"{indent}assign {load} = ({enable}) || {pins['test_enable'].strip()};\n", text)

# DECLARATION AND REGISTERS
declaration = re.compile(r"\blogic\s+" + re.escape(gated) + r"\s*;")
registers = re.compile(r"always_ff\s*@\(posedge\s+" + re.escape(gated) + r"\)\s*begin")
if len(declaration.findall(text)) != 1 or not registers.findall(text):
    sys.exit(f"{arguments.instance}: {gated} is not declared once or clocks no always_ff block")
text = declaration.sub(f"logic {load};", text)
text = registers.sub(f"always_ff @(posedge {pins['clk'].strip()}) if ({load}) begin", text)
if re.search(r"\b" + re.escape(gated) + r"\b", text):
    sys.exit(f"{arguments.instance}: {gated} is still read after the rewrite")

open(arguments.output, "w").write(text)
