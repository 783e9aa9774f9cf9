#!/usr/bin/env python3
# ============================================================================
# cell_classes.py  Standard cells by class, with area and power
# ============================================================================

import argparse
import collections
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "pictures"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff_checks"))
import placed_units  # noqa: E402
from spare_cells import read_taken  # noqa: E402

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|INV|HB\d)")

HOLD_NAME = re.compile(r"hold\d+$")
CLOCK_NAME = re.compile(r"(clkbuf_|clkload\d|.+_clock_buffer$)")
PORT_NAME = re.compile(r"(input\d+|output\d+|scan_out_\d+_buffer)$")
SYNC_NAME = re.compile(r"(sync_q\[\d+\]|rst_n_q)")
REPAIR_NAME = re.compile(r"(rebuffer|split|wire|max_length|load_slew|max_cap|clone)\d+$")

HOLD_KINDS = ("sram", "port", "scan", "register")

# Hold buffers lie next to their endpoints, so a short walk finds them.
WALK_DEPTH = 24


def fail(message):
    sys.exit(f"Cell classes: FAIL, {message}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist(design, masters):
    """Loads of each cell's outputs, and the cells each port drives."""
    components = design["components"]
    fanout = collections.defaultdict(list)
    port_loads = collections.defaultdict(list)
    for net in design["nets"]:
        drivers, loads = [], []
        for instance, pin in net["connections"]:
            if instance == "PIN":
                loads.append(("PIN", pin))
                drivers.append(("PIN", pin))
                continue
            if instance not in components:
                fail(f"net {net['name']} names unknown cell {instance}")
            pins = masters[components[instance]["master"]]["pins"]
            if pin not in pins:
                fail(f"net {net['name']} names unknown pin {instance}/{pin}")
            if pins[pin]["direction"] == "OUTPUT":
                drivers.append((instance, pin))
            else:
                loads.append((instance, pin))
        for driver, _ in drivers:
            for load in loads:
                if load[0] == "PIN" and driver == "PIN":
                    continue
                if driver == "PIN":
                    port_loads[net["name"]].append(load)
                elif load[0] == "PIN":
                    if design["pins"].get(load[1], {}).get("direction") == "OUTPUT":
                        fanout[driver].append(load)
                else:
                    fanout[driver].append(load)
    return fanout, port_loads


def endpoint_kind(instance, pin, components):
    if instance == "PIN":
        return "port"
    master = components[instance]["master"]
    if master.startswith("fakeram"):
        return "sram"
    if SEQUENTIAL.match(master):
        return "scan" if pin == "SI" else "register"
    return None


def hold_kind(buffer, fanout, components):
    """Class of the endpoints that a hold buffer pads, the first by rank."""
    found = set()
    seen = {buffer}
    frontier = [buffer]
    for _ in range(WALK_DEPTH):
        following = []
        for cell in frontier:
            for instance, pin in fanout.get(cell, ()):
                kind = endpoint_kind(instance, pin, components)
                if kind:
                    found.add(kind)
                elif instance not in seen and not CLOCK_GATE.match(components[instance]["master"]):
                    seen.add(instance)
                    following.append(instance)
        frontier = following
        if not frontier:
            break
    if not found:
        fail(f"hold buffer {buffer} reaches no endpoint within {WALK_DEPTH} cells")
    return next(kind for kind in HOLD_KINDS if kind in found), len(found) > 1


def buffer_tree(roots, fanout, components, spare_pattern):
    """Buffers and inverters fanning out from the given cells or ports."""
    tree = set()
    frontier = list(roots)
    while frontier:
        following = []
        for load, _ in frontier:
            if load == "PIN" or load in tree or fnmatch.fnmatchcase(load, spare_pattern):
                continue
            if BUFFER.match(components[load]["master"]):
                if not HOLD_NAME.match(load):
                    tree.add(load)
                following.extend(fanout.get(load, ()))
        frontier = following
    return tree


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(design, masters, arguments):
    components = design["components"]
    fanout, port_loads = netlist(design, masters)
    cells = {name: component for name, component in components.items()
             if not PHYSICAL.match(component["master"]) and not component["master"].startswith("fakeram")}

    # Units of the synthesized logic, as the placement picture finds them
    placed_units.SPARE_PATTERN = arguments.spare_pattern
    seeds = {}
    for name, component in components.items():
        if PHYSICAL.match(component["master"]) or HOLD_NAME.match(name):
            continue
        for key, _, _, pattern in placed_units.UNITS:
            if re.match(pattern, name):
                seeds[name] = key
                break
    edges, _ = placed_units.build_edges(design, masters)
    unit, _ = placed_units.walk(seeds, edges)

    scan_enable = buffer_tree(port_loads.get(arguments.scan_enable, ()), fanout, components,
                              arguments.spare_pattern)

    # Clock nets: every buffer that drives a clock pin belongs to the tree.
    clock_drivers = set()
    for net in design["nets"]:
        if net["use"] != "CLOCK":
            continue
        for instance, pin in net["connections"]:
            if instance != "PIN" and instance in cells and \
                    masters[cells[instance]["master"]]["pins"][pin]["direction"] == "OUTPUT":
                clock_drivers.add(instance)

    def synthesized(name):
        return placed_units.ANONYMOUS_NAME.match(name) is not None or \
            any(re.match(pattern, name) for _, _, _, pattern in placed_units.UNITS)

    # Spares that a metal-only ECO took into use keep their place and cell
    # under a new name, which the ECO's spares report lists.
    taken = set()
    if arguments.taken:
        try:
            _, rows = read_taken(arguments.taken)
        except (OSError, ValueError) as error:
            fail(f"cannot read the taken spares: {error}")
        taken = {row["new"] for row in rows}
        missing = sorted(taken - set(cells))
        if missing:
            fail(f"{len(missing)} taken cells of {arguments.taken} are not in the layout, such as {missing[0]}")

    rules = [
        ("taken spares", lambda name, master: name in taken),
        ("spare", lambda name, master: fnmatch.fnmatchcase(name, arguments.spare_pattern)),
        ("hold", lambda name, master: HOLD_NAME.match(name) is not None),
        ("clock tree", lambda name, master: CLOCK_NAME.match(name) is not None),
        ("clock gates", lambda name, master: CLOCK_GATE.match(master) is not None),
        ("port and sync", lambda name, master: PORT_NAME.match(name) is not None
         or SYNC_NAME.match(name) is not None),
        ("repair, scan enable tree", lambda name, master: name in scan_enable),
        ("repair, setup and design rules", lambda name, master: REPAIR_NAME.match(name) is not None
         and name not in scan_enable),
        ("flops", lambda name, master: SEQUENTIAL.match(master) is not None and synthesized(name)
         and name in unit),
        ("logic", lambda name, master: not SEQUENTIAL.match(master) and synthesized(name) and name in unit),
    ]

    classes = {}
    mixed = collections.Counter()
    for name, component in cells.items():
        master = component["master"]
        claims = [label for label, rule in rules if rule(name, master)]
        # Named inserted cells also sit in a unit by the walk, which the rules
        # of flops and logic leave to the first claim.
        if len(claims) > 1 and claims[-1] in ("flops", "logic"):
            claims = claims[:-1]
        if not claims:
            fail(f"no class claims {name} ({master})")
        if len(claims) > 1:
            fail(f"{name} ({master}) is claimed by {', '.join(claims)}")
        label = claims[0]
        if label == "taken spares":
            label = f"{label}, {'flops' if SEQUENTIAL.match(master) else 'logic'}"
        elif label == "hold":
            kind, several = hold_kind(name, fanout, components)
            label = f"hold, {kind}"
            mixed[kind] += several
        elif label in ("flops", "logic"):
            label = f"{label}, {unit[name]}"
        classes[name] = label

    strays = sorted(name for name in clock_drivers
                    if classes[name] not in ("clock tree", "clock gates", "spare")
                    and not classes[name].startswith("flops"))
    if strays:
        fail(f"{len(strays)} cells drive clock nets outside the clock tree class, such as {strays[0]}")
    return classes, mixed


# ----------------------------------------------------------------------------
# Power and stages
# ----------------------------------------------------------------------------

def read_power(path, names):
    power = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head or "leakage_w" not in head:
            fail(f"{path}: unexpected head {head}")
        total, leakage = head.index("total_w"), head.index("leakage_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                fail(f"{path}:{number}: unparsed line")
            power[fields[0].replace("\\", "")] = (float(fields[total]), float(fields[leakage]))
    missing = [name for name in names if name not in power]
    if missing:
        fail(f"{len(missing)} cells have no power in {path}, such as {missing[0]}: another layout?")
    return power


def stage_holds(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                if HOLD_NAME.match(name):
                    names.add(name)
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    return names


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

def judge(figures, baseline):
    """Release targets against the baseline's figures of the same level."""
    rows = []
    base = baseline["figures"]
    rows.append(("hold buffers", figures["hold_buffers"], 0.5 * base["hold_buffers"], "at most half"))
    rows.append(("standard cells without spares", figures["cells"], 0.95 * base["cells"], "5% fewer"))
    rows.append(("standard-cell area without spares, um2", figures["area_um2"],
                 0.97 * base["area_um2"], "3% less"))
    rows.append(("power without SRAMs at TT, mW", figures["power_without_macros_mw"],
                 0.94 * base["power_without_macros_mw"], "6% lower"))
    rows.append(("SRAM power at TT, mW", figures["macro_power_mw"], base["macro_power_mw"], "not higher"))
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", help="sign-off's power/instances.tsv of this layout")
    parser.add_argument("--signoff-report", help="sign-off's report.json of this layout")
    parser.add_argument("--cells-only", action="store_true", help="counts and area of a trial, no power")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF of an earlier stage")
    parser.add_argument("--spare-pattern", default="spare_c*")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--taken", help="spares report of a metal-only ECO on this layout")
    parser.add_argument("--baseline", help="figures of the release to judge against")
    parser.add_argument("--label", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    masters = placed_units.read_lef(arguments.lef)
    design = placed_units.read_def(arguments.def_file)
    for name, component in design["components"].items():
        if component["master"] not in masters:
            fail(f"no LEF master {component['master']} for {name}")

    if arguments.cells_only:
        if arguments.power or arguments.signoff_report or arguments.baseline:
            fail("--cells-only takes no power, sign-off report or baseline")
    elif not (arguments.power and arguments.signoff_report):
        fail("no --power and --signoff-report, and no --cells-only")
    report = json.load(open(arguments.signoff_report)) if arguments.signoff_report else {}
    digest = next((value for key, value in report.get("inputs", {}).items() if key.endswith(".def")), None)
    groups = report.get("figures", {})
    needed = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "workload_ns", "workload_energy_nj")
    absent = [] if arguments.cells_only else [key for key in needed if key not in groups]
    if absent:
        fail(f"{arguments.signoff_report} has no {', '.join(absent)}")

    classes, mixed = classify(design, masters, arguments)
    power = {name: (0.0, 0.0) for name in classes} if arguments.cells_only else \
        read_power(arguments.power, classes)

    # Class rows
    rows = collections.OrderedDict()
    for name, label in sorted(classes.items(), key=lambda item: item[1]):
        row = rows.setdefault(label, [0, 0.0, 0.0, 0.0])
        width, height = masters[design["components"][name]["master"]]["size"]
        row[0] += 1
        row[1] += width * height
        row[2] += power[name][0] * 1e3
        row[3] += power[name][1] * 1e3

    def family(label):
        return label.split(",")[0]

    counted = [label for label in rows if label != "spare"]
    cells = sum(rows[label][0] for label in counted)
    area = sum(rows[label][1] for label in counted)
    cell_power = sum(rows[label][2] for label in counted)
    holds = {name for name, label in classes.items() if label.startswith("hold")}

    print(f"Cell classes of {arguments.label}: {arguments.def_file}")
    print(f"Sign-off report {arguments.signoff_report}, layout digest {digest[:8] if digest else 'none'}")
    print()
    print(f"{'Class':<40}{'Cells':>8}{'Area um2':>11}{'Power mW':>11}{'Leak uW':>10}{'Share':>8}")
    for label, (count, cell_area, cell_power_mw, leakage) in rows.items():
        share = "" if label == "spare" or not cell_power else f"{100.0 * cell_power_mw / cell_power:.1f}%"
        print(f"{label:<40}{count:>8}{cell_area:>11.1f}{cell_power_mw:>11.3f}{leakage * 1e3:>10.2f}{share:>8}")
    print(f"{'standard cells without spares':<40}{cells:>8}{area:>11.1f}{cell_power:>11.3f}")
    print()

    print("Standard cells by family")
    for family_name in sorted({family(label) for label in rows if label != "spare"}):
        count = sum(rows[label][0] for label in counted if family(label) == family_name)
        print(f"  {family_name:<38}{count:>8}")
    print(f"  hold buffers reaching endpoints of several classes: "
          + ", ".join(f"{kind} {mixed[kind]}" for kind in HOLD_KINDS))

    stages = []
    earlier = set()
    for entry in arguments.stage:
        stage, _, path = entry.partition("=")
        if not path:
            fail(f"stage {entry} is not NAME=DEF")
        names = stage_holds(path)
        stages.append((stage, len(names), len(names - earlier)))
        earlier = names
    stages.append(("final", len(holds), len(holds - earlier)))
    print("Hold buffers by stage (present, new)")
    for stage, present, new in stages:
        print(f"  {stage:<38}{present:>8}{new:>8}")
    print()

    if arguments.cells_only:
        groups = {key: 0.0 for key in needed}
        print("Power not read: cells and area only")
    print("Sign-off power groups at TT with the workload")
    without = groups["power_mw"] - groups["macro_power_mw"]
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"):
        print(f"  {key:<38}{groups[key]:>11.3f}")
    print(f"  {'power without SRAMs':<38}{without:>11.3f}")
    print(f"  {'standard cells by class, sum':<38}{cell_power:>11.3f}")
    print(f"  workload {groups['workload_ns']:.0f} ns, energy {groups['workload_energy_nj']:.1f} nJ")

    figures = {
        "hold_buffers": len(holds),
        "cells": cells,
        "area_um2": round(area, 3),
        "power_without_macros_mw": round(without, 4),
        "macro_power_mw": round(groups["macro_power_mw"], 4),
        "power_mw": round(groups["power_mw"], 4),
        "clock_power_mw": round(groups["clock_power_mw"], 4),
        "sequential_power_mw": round(groups["sequential_power_mw"], 4),
        "combinational_power_mw": round(groups["combinational_power_mw"], 4),
        "workload_ns": groups["workload_ns"],
        "workload_energy_nj": round(groups["workload_energy_nj"], 3),
        "spare_cells": rows.get("spare", [0])[0],
        "hold_by_stage": {stage: [present, new] for stage, present, new in stages},
    }
    result = {
        "generator": "scripts/reports/cell_classes.py",
        "label": arguments.label,
        "def_digest": digest,
        "figures": figures,
        "classes": {label: {"cells": row[0], "area_um2": round(row[1], 3), "power_mw": round(row[2], 4),
                            "leakage_uw": round(row[3] * 1e3, 3)} for label, row in rows.items()},
    }

    status = 0
    if arguments.baseline:
        try:
            with open(arguments.baseline) as handle:
                baseline = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read the baseline {arguments.baseline} ({error})")
        print()
        print(f"Targets against {baseline['label']} ({arguments.baseline})")
        result["targets"] = []
        for name, value, bound, rule in judge(figures, baseline):
            met = value <= bound
            status |= not met
            print(f"  {name:<40}{value:>11.3f}{bound:>11.3f}  {rule:<12}{'met' if met else 'MISSED'}")
            result["targets"].append({"target": name, "value": value, "bound": bound, "met": met})

    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    print()
    print(f"Cell classes: {'FAIL, targets missed' if status else 'PASS'}, {len(classes)} cells in "
          f"{len(rows)} classes")
    sys.exit(status)


if __name__ == "__main__":
    main()
