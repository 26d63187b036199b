#!/usr/bin/env python3
"""Verilog models of the kit's standard cells, made from their Liberty functions for netlist simulation.

Exits 2 when a library can't be read or no model comes out.
"""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

# The Liberty describes the clock-gating cells by a state table, which the Liberty reader leaves out. Their model
# is written here: a latch open while CLK is low, taking ENA or SE, and an AND with CLK.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule
"""


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the physical cells without pins")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    clock_gates, physical = set(), set()
    try:
        for path in args.liberty:
            clock_gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)", read_text(path)))
        for path in args.lef:
            physical.update(re.findall(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\w*)", read_text(path), flags=re.M))
    except OSError as error:
        print(f"CELL MODELS FAIL cannot read {error.filename}: {error.strerror}")
        return 2

    # Each library is decompressed first, since the reader takes plain text only.
    with tempfile.TemporaryDirectory() as folder:
        plain = []
        for number, path in enumerate(args.liberty):
            copy = os.path.join(folder, f"{number}.lib")
            with open(copy, "w") as handle:
                handle.write(read_text(path))
            plain.append(copy)
        models = os.path.join(folder, "models.v")
        script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in plain)
        script += f"write_verilog -noattr {models}\n"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(models):
            print(f"CELL MODELS FAIL the Liberty reader stopped: {(result.stderr or result.stdout).strip()[:400]}")
            return 2
        with open(models) as handle:
            text = handle.read()

    known = set(re.findall(r"^module\s+(\w+)", text, flags=re.M))
    if not known:
        print("CELL MODELS FAIL no cell model came out of the libraries")
        return 2
    text += "\n" + "\n".join(CLOCK_GATE.format(name=name) for name in sorted(clock_gates - known))
    text += "\n" + "\n".join(f"module {name} ();\nendmodule\n" for name in sorted(physical - known))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".new", args.output)
    print(f"cell models: {len(known)} from Liberty, {len(clock_gates - known)} clock gates, "
          f"{len(physical - known)} physical cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
