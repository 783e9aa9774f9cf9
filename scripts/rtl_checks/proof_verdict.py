#!/usr/bin/env python3
# ============================================================================
# proof_verdict.py  Register matching and status of the RTL proof
# ============================================================================

import argparse
import json
import re
import sys

SIDES = ("gold", "gate")
STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
               "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
MEMORY_CELLS = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
                "$meminit_v2"}

FOUND = re.compile(r"^Found (\d+) \$equiv cells in equiv:")
TALLY = re.compile(r"^\s*Of those cells (\d+) are proven and (\d+) are unproven\.")
PROVEN = re.compile(r"^\s*Equivalence successfully proven!")
UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+: (\S+) \[?(\d*)\]?")


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            position = offset + (width - 1 - index if net.get("upto") else index)
            names.setdefault(bit, set()).add(f"{name}[{position}]")
    return names


def wire_of(name):
    return name.rsplit("[", 1)[0]


# ----------------------------------------------------------------------------
# Registers of one side
# ----------------------------------------------------------------------------

class Side:
    def __init__(self, module):
        names = bit_names(module)
        self.registers = {}
        self.others = {}
        self.memories = {name: (memory["width"], memory["size"])
                         for name, memory in module.get("memories", {}).items()}
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in STATE_CELLS:
                polarity = int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) \
                    if "CLK" in cell["connections"] else None
                clock = cell["connections"].get("CLK", [None])[0]
                clock_names = names.get(clock, {str(clock)})
                for bit in cell["connections"]["Q"]:
                    self.registers[bit] = (names.get(bit, set()), kind, polarity, clock_names)
                if kind != "$dff":
                    self.others.setdefault(kind, 0)
                    self.others[kind] += 1
            elif kind in MEMORY_CELLS:
                self.others.setdefault(kind, 0)
                self.others[kind] += 1
        self.ports = {name: (port["direction"], len(port["bits"]))
                      for name, port in module["ports"].items()}

    def index(self):
        lookup = {}
        for bit, (names, _, _, _) in self.registers.items():
            for name in names:
                lookup.setdefault(name, set()).add(bit)
        return lookup


def match(gold, gate):
    """Pairs each reference register bit with the revised bit of the same name."""
    gate_index = gate.index()
    pairs = {}
    unmatched_gold = []
    ambiguous = []
    for bit, (names, _, _, _) in gold.registers.items():
        found = set()
        for name in names:
            found |= gate_index.get(name, set())
        if not names or not found:
            unmatched_gold.append(min(names) if names else f"unnamed bit {bit}")
        elif len(found) > 1:
            ambiguous.append(min(names))
        else:
            pairs[bit] = found.pop()
    taken = {}
    for bit, partner in pairs.items():
        taken.setdefault(partner, []).append(bit)
    ambiguous += [min(gate.registers[partner][0]) for partner, bits in taken.items() if len(bits) > 1]
    unmatched_gate = [min(names) if names else f"unnamed bit {bit}"
                      for bit, (names, _, _, _) in gate.registers.items() if bit not in taken]
    clocks = []
    for bit, partner in pairs.items():
        names, kind, polarity, clock = gold.registers[bit]
        _, partner_kind, partner_polarity, partner_clock = gate.registers[partner]
        if kind != partner_kind or polarity != partner_polarity or not (clock & partner_clock):
            clocks.append(min(names))
    return pairs, unmatched_gold, unmatched_gate, ambiguous, clocks


def by_wire(names, limit=20):
    wires = {}
    for name in names:
        wires.setdefault(wire_of(name), 0)
        wires[wire_of(name)] += 1
    lines = [f"    {wire} ({count} bits)" for wire, count in sorted(wires.items())[:limit]]
    if len(wires) > limit:
        lines.append(f"    ... {len(wires) - limit} more wires")
    return lines


def first_wires(names, limit=3):
    wires = sorted({wire_of(name) for name in names})
    return ", ".join(wires[:limit]) + (", ..." if len(wires) > limit else "")


def load(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    missing = [side for side in SIDES if side not in modules]
    if missing:
        raise ValueError(f"{path} has no module {' or '.join(missing)}")
    return [Side(modules[side]) for side in SIDES]


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------


def report(problems, stage, groups):
    """Adds a problem for each non-empty group of names and lists its wires."""
    for label, names in groups:
        if names:
            problems.append(f"{stage}, {len(names)} {label} ({first_wires(names)})")
            print(f"  {label}:")
            print("\n".join(by_wire(names)))

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="RTL proof")
    parser.add_argument("--rtl-registers", required=True, help="both sides after elaboration")
    parser.add_argument("--registers", required=True, help="both sides as proved")
    parser.add_argument("--points", required=True, help="reference wires of the $equiv cells")
    parser.add_argument("--status", required=True, help="equiv_status report")
    args = parser.parse_args()

    problems = []
    try:
        rtl_gold, rtl_gate = load(args.rtl_registers)
        gold, gate = load(args.registers)
        with open(args.points) as handle:
            points = {line.strip().split("/", 1)[-1] for line in handle if line.strip()}
        with open(args.status) as handle:
            status = handle.read().splitlines()
    except (OSError, ValueError, KeyError) as error:
        print(f"{args.name}: FAIL, cannot read the proof: {error}")
        return 2

    # Registers as elaborated
    pairs, lost_gold, lost_gate, ambiguous, clocks = match(rtl_gold, rtl_gate)
    print(f"Registers as elaborated: {len(rtl_gold.registers)} bits in the reference, "
          f"{len(rtl_gate.registers)} in the revised RTL, {len(pairs)} matched by name")
    memories = sorted(set(rtl_gold.memories) | set(rtl_gate.memories))
    memory_diff = [name for name in memories
                   if rtl_gold.memories.get(name) != rtl_gate.memories.get(name)]
    print(f"Memories as elaborated: {len(rtl_gold.memories)} in the reference, "
          f"{len(rtl_gate.memories)} in the revised RTL, {len(memories) - len(memory_diff)} "
          f"matched by name and size")
    report(problems, "elaborated", (("reference registers without a match", lost_gold),
                                    ("revised registers without a match", lost_gate),
                                    ("registers matched more than once", ambiguous),
                                    ("registers on another clock or of another kind", clocks),
                                    ("memories without a match of the same size", memory_diff)))

    # Registers as proved
    pairs, lost_gold, lost_gate, ambiguous, clocks = match(gold, gate)
    unpointed = [min(gold.registers[bit][0]) for bit in pairs
                 if not any(f"{wire_of(name)}_gold" in points for name in gold.registers[bit][0])]
    print(f"Registers in the proof: {len(gold.registers)} bits in the reference, "
          f"{len(gate.registers)} in the revised RTL, {len(pairs)} matched by name, "
          f"{len(pairs) - len(unpointed)} with a proof point")
    report(problems, "proved", (("reference registers without a match", lost_gold),
                                ("revised registers without a match", lost_gate),
                                ("registers matched more than once", ambiguous),
                                ("registers on another clock", clocks),
                                ("matched registers without a proof point", unpointed)))
    for side, label in ((gold, "reference"), (gate, "revised RTL")):
        if side.others:
            kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(side.others.items()))
            problems.append(f"cells the proof does not model in the {label} ({kinds})")
    if gold.ports != gate.ports:
        differ = sorted(name for name in set(gold.ports) | set(gate.ports)
                        if gold.ports.get(name) != gate.ports.get(name))
        problems.append(f"{len(differ)} ports or black box pins differ ({', '.join(differ[:5])})")
    print(f"Ports and black box pins: {len(gold.ports)} in the reference, {len(gate.ports)} "
          f"in the revised RTL")

    # Proof points
    found = [FOUND.match(line) for line in status]
    tally = [TALLY.match(line) for line in status]
    found = [int(item.group(1)) for item in found if item]
    tally = [(int(item.group(1)), int(item.group(2))) for item in tally if item]
    unproven = [f"{item.group(1).lstrip(chr(92)).removesuffix('_gold')}[{item.group(2) or 0}]"
                for item in (UNPROVEN.match(line) for line in status) if item]
    if len(found) != 1 or len(tally) != 1:
        print(f"{args.name}: FAIL, no equivalence status in {args.status}")
        return 2
    total, (proven, open_points) = found[0], tally[0]
    print(f"Proof points: {total} $equiv cells, {proven} proven, {open_points} unproven")
    if unproven:
        print("  unproven points:")
        print("\n".join(by_wire(unproven)))
    if total == 0:
        problems.append("no proof point")
    if open_points or proven != total or not any(PROVEN.match(line) for line in status):
        problems.append(f"{open_points} of {total} points unproven ({first_wires(unproven)})")

    if problems:
        print(f"{args.name}: FAIL, " + "; ".join(problems))
        return 1
    print(f"{args.name}: PASS, {len(pairs)} register bits matched by name, "
          f"{proven} of {total} points proven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
