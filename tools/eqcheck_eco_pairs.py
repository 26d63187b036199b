#!/usr/bin/env python3
"""Pairs the registers of a synthesized netlist with those of an ECO layout's routed netlist, for eqcheck."""

import csv
import json
import re
import sys

REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)


def stem(name):
    return name.split("$", 1)[0]


def registers(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if REGISTER_CELL.match(match[2]):
            name = match[4].lstrip("\\")
            if name in found:
                sys.exit(f"register {name} is instantiated twice")
            found[name] = match
    return found


SPARE = "spare flop of the change list"


def eco_registers(path):
    # Spare flops that the ECO turned into registers, by the signal that each one holds.
    spares = {}
    complements = set()
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["record"] == "spare" and row["became"].startswith("register"):
                spares[row["signal"]] = row["name"]
                if "complement" in row["became"]:
                    complements.add(row["name"])
    return spares, complements


def check(expected_path, report_path):
    # A pass counts only where eqcheck paired and turned exactly the registers that the change list names.
    expected = json.load(open(expected_path))
    found = json.load(open(report_path))["registers"]
    renamed = sorted(map(list, found["renamed"]))
    turned = sorted(found["turned"])
    print(f"paired {found['paired']}, renamed {renamed}, turned {turned}, unpaired {found['unpaired']}")
    failures = []
    if renamed != expected["renamed"]:
        failures.append(f"renamed pairs {renamed}, expected {expected['renamed']}")
    if turned != expected["turned"]:
        failures.append(f"turned registers {turned}, expected {expected['turned']}")
    if found["unpaired"] != [0, 0]:
        failures.append(f"unpaired registers {found['unpaired']}")
    for failure in failures:
        print(f"ECO PAIRS FAIL: {failure}")
    sys.exit(1 if failures else 0)


def instance_end(text, start):
    end = text.find(");", start)
    if end < 0:
        sys.exit(f"instance at offset {start} has no end")
    return end + 2


def swap(source, target, cell, first, second):
    # A failing case: two input pins of one cell change nets.
    text = open(source).read()
    instance = re.search(rf"^\s*\w+\s+{re.escape(cell)}\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        sys.exit(f"{source}: no cell {cell}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance[1]))
    if first not in pins or second not in pins or pins[first] == pins[second]:
        sys.exit(f"{cell}: pins {first} and {second} are missing or on one net")
    body = re.sub(r"\.(\w+)\(([^()]*)\)",
                  lambda pin: f".{pin[1]}({pins[second] if pin[1] == first else pins[first] if pin[1] == second else pin[2]})",
                  instance[1])
    open(target, "w").write(text[:instance.start(1)] + body + text[instance.end(1):])
    print(f"{cell}: {first} now on {pins[second].strip()}, {second} on {pins[first].strip()}")


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "swap":
        swap(*sys.argv[2:])
        return
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3])
    if len(sys.argv) != 7:
        sys.exit("usage: eqcheck_eco_pairs.py GOLDEN CANDIDATE ECO_CHANGES GOLDEN_OUT CANDIDATE_OUT PAIRS_OUT\n"
                 "       eqcheck_eco_pairs.py check PAIRS_OUT REPORT_JSON\n"
                 "       eqcheck_eco_pairs.py swap NETLIST OUTPUT CELL PIN PIN")
    golden_path, candidate_path, changes_path, golden_out, candidate_out, pairs_out = sys.argv[1:]
    golden = open(golden_path).read()
    candidate = open(candidate_path).read()
    golden_registers = registers(golden)
    candidate_registers = registers(candidate)
    spares, complements = eco_registers(changes_path)

    # PAIRS
    # A golden register keeps its own name where the candidate has it. Otherwise its partner is the spare flop
    # that the change list gives for its signal, or the one candidate register of the same name before the
    # suffix that synthesis adds for the register's kind.
    unpaired_candidate = set(candidate_registers) - set(golden_registers)
    pairs = {}
    for name in sorted(set(golden_registers) - set(candidate_registers)):
        if stem(name) in spares and spares[stem(name)] in unpaired_candidate:
            pairs[name] = (spares[stem(name)], SPARE)
        else:
            same_stem = [other for other in unpaired_candidate if stem(other) == stem(name)]
            if len(same_stem) != 1:
                sys.exit(f"golden register {name} has no partner in the candidate")
            pairs[name] = (same_stem[0], "same name but for the kind suffix")
        unpaired_candidate.discard(pairs[name][0])

    # GOLDEN UNDER THE PARTNERS' NAMES
    # A spare flop keeps its own name, so eqcheck pairs it by behaviour and picks its polarity. Under a shared
    # name it would be held to the golden's polarity, and the spare of ring_reset_command holds the complement.
    renamed = golden
    by_name = {name: pair for name, pair in pairs.items() if pair[1] != SPARE}
    for name, (partner, _) in sorted(by_name.items(), key=lambda item: -golden_registers[item[0]].start()):
        match = golden_registers[name]
        renamed = renamed[:match.start(4)] + "\\" + partner + " " + renamed[match.end(4):]
    open(golden_out, "w").write(renamed)

    # CANDIDATE WITHOUT UNPAIRED REGISTERS
    # Each unpaired register goes and its outputs are tied low. The second job proves the cut copy equal to the
    # routed netlist, so nothing that these registers drive is taken on trust.
    tied = []
    cut = candidate
    for name in sorted(unpaired_candidate, key=lambda item: -candidate_registers[item].start()):
        match = candidate_registers[name]
        end = instance_end(cut, match.start())
        body = cut[match.start():end]
        for pin, net in re.findall(r"\.(QN?)\(\s*([^()\s]+)\s*\)", body):
            tied.append(net)
        cut = cut[:match.start()] + cut[end:]
    last = cut.rfind("endmodule")
    if last < 0:
        sys.exit(f"{candidate_path}: no endmodule")
    ties = "".join(f"  assign {net} = 1'b0;\n" for net in sorted(set(tied)))
    open(candidate_out, "w").write(cut[:last] + ties + cut[last:])

    record = {
        "renamed": sorted([name, partner] for name, (partner, basis) in pairs.items() if basis == SPARE),
        "turned": sorted(name for name, (partner, basis) in pairs.items() if partner in complements),
        "pairs": {name: {"candidate": partner, "basis": basis} for name, (partner, basis) in sorted(pairs.items())},
        "cut": sorted(unpaired_candidate),
    }
    json.dump(record, open(pairs_out, "w"), indent=1)
    print(f"{len(pairs)} registers paired by the map, {len(unpaired_candidate)} candidate registers cut, "
          f"{len(golden_registers) - len(pairs)} paired by name")


if __name__ == "__main__":
    main()
