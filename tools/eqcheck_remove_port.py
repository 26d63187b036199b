#!/usr/bin/env python3
"""Turns output ports of a flat netlist's top module into inner wires, for a check that leaves them out."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eqcheck_remove_port.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    listed = [name.strip() for name in header[1].split(",")]
    kept = [name for name in listed if name not in ports]
    if len(kept) != len(listed) - len(ports):
        sys.exit(f"{source}: the header lacks one of {' '.join(ports)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
