#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of one level, from a netlist or a DEF.

Exits 1 when the SLVT share is over the limit, and 2 when the file can't be read or holds no standard cell.
"""

import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(SRAM|SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def masters_in_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, flags=re.M)


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="flat Verilog netlist, or DEF")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        opener = gzip.open if args.design.endswith(".gz") else open
        with opener(args.design, "rt") as handle:
            text = handle.read()
        is_def = re.search(r"\.def(\.gz)?$", args.design) is not None
        masters = masters_in_def(text) if is_def else masters_in_verilog(text)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"VT SHARE FAIL cannot read {args.design}: {error}")
        return 2

    counts = Counter()
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            counts[FLAVOURS[match[1]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE FAIL no standard cell in {args.design}")
        return 2

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"VT SHARE {verdict} SLVT {share:.2f}% of {total} cells (at most {args.max_slvt_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
