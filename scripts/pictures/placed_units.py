#!/usr/bin/env python3
# ============================================================================
# placed_units.py  Placement picture with the cells coloured by unit
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
import textwrap

from drawing import BACKGROUND, OUTLINE, Canvas

UNITS = [
    ("demux", "Stream demultiplexer (u_demux)", "#4daf4a", r"u_demux\."),
    ("engine0", "SAD engine 0 (u_search.gen_engine[0])", "#ff7f00", r"u_search\.gen_engine\[0\]\."),
    ("engine1", "SAD engine 1 (u_search.gen_engine[1])", "#ffe135", r"u_search\.gen_engine\[1\]\."),
    ("search", "Search control (rest of u_search)", "#e8262b", r"u_search\."),
    ("filter", "Vector filter (u_filter)", "#ff8fcf", r"u_filter\."),
    ("interpolator", "Interpolator (u_interpolator)", "#3d8bff", r"u_interpolator\."),
    ("merge", "Merge (u_merge)", "#b57cf2", r"u_merge\."),
    ("pins", "Pin registers (sync_q, rst_n_q)", "#00e0e0", r"(sync_q\[|rst_n_q\$)"),
]
NEUTRAL = ("Clock tree, port, hold and repair buffers", "#6c6c6c")
SPARE = ("Spare cells, each cluster ringed", "#39ff14")
# Clusters are about 2 um across, so a ring marks each one.
SPARE_RING = 3.0
UNATTRIBUTED = ("Unattributed", "#ffffff")
TAKEN = ("ECO 2 cells taken from spares", "#ff00ff")
# Taken cells sit a fraction of a micron apart, so each gets a ring of its
# own and its cluster a second ring outside the spare ring.
TAKEN_RING = 0.8
TAKEN_CLUSTER_RING = 6.0
MACRO_FILL = "#2c2c2c"

# Inserted by the layout flow, named by their purpose
NEUTRAL_NAME = re.compile(r"(clkbuf_|clkload|\w+_clock_buffer$|input\d+$|output\d+$"
                          r"|scan_out_\d+_buffer$|hold\d+$|rebuffer\d+$|load_slew\d+$"
                          r"|split\d+$|wire\d+$|max_length\d+$)")
# Synthesis leaves most logic unnamed, and repair remaps some of it.
ANONYMOUS_NAME = re.compile(r"(_\d+_|remap\d+)$")
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)")
CLOCK_GATE_MASTER = re.compile(r"ICG")
BUFFER_MASTER = re.compile(r"(BUF|INV|HB\d|CKINV)")
SCAN_PINS = {"SI", "SE"}

# Loads of a buffer tree above which it is crossed upward only
WIDE_TREE = 256


def fail(message):
    sys.exit(f"placed_units.py: {message}")


def cluster_of(spare):
    return spare.rsplit("_", 2)[0]


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}}
                elif macro and pin is None and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[macro]["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": [], "units": None, "die": None}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                parts = text.split()
                placement = PLACEMENT.search(text)
                if section == "COMPONENTS":
                    if not placement:
                        fail(f"{path}:{number}: component without a place: {text[:80]}")
                    x, y = int(placement.group(2)), int(placement.group(3))
                    design["components"][plain(parts[1])] = {
                        "master": parts[2], "x": x, "y": y, "orient": placement.group(4)}
                else:
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    if not direction:
                        fail(f"{path}:{number}: pin without a direction: {text[:80]}")
                    position = placement and (int(placement.group(2)), int(placement.group(3)))
                    design["pins"][plain(parts[1])] = {
                        "direction": direction.group(1), "position": position}
                continue

            # Nets list their connections ahead of the first option.
            text = line.strip()
            if text.startswith("- "):
                name, _, text = text[2:].partition(" ")
                net = {"name": plain(name), "use": "SIGNAL", "connections": [], "open": True}
                design["nets"].append(net)
            if net is None:
                fail(f"{path}:{number}: net text outside a net: {text[:80]}")
            if net["open"]:
                head = re.split(r"[+;]", text, maxsplit=1)[0]
                for instance, pin in CONNECTION.findall(head):
                    net["connections"].append((plain(instance), plain(pin)))
                if "+" in text or ";" in text:
                    net["open"] = False
            use = re.search(r"\+ USE (\w+)", text)
            if use:
                net["use"] = use.group(1)
    if design["units"] is None or design["die"] is None or not design["nets"]:
        fail(f"{path}: no units, die area or nets")
    return design


# ----------------------------------------------------------------------------
# Spares report
# ----------------------------------------------------------------------------

STATED_TOTALS = re.compile(r"#\s*(\d+) taken, (\d+) spare cells left")
# Synthesis names a register after its signal and its cell function.
REGISTER_NAME = re.compile(r"(.+)\$_\w+_")


def read_taken(path):
    """Rows of type, cluster, spare name and new name, and the stated totals."""
    rows = []
    stated = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "type":
                continue
            if line.startswith("#"):
                totals = STATED_TOTALS.match(line)
                if totals:
                    stated = (int(totals.group(1)), int(totals.group(2)))
                continue
            if len(words) != 4:
                fail(f"{path}:{number}: not a row of type, cluster, spare and new name: {line.strip()[:80]}")
            kind, cluster, spare, name = words
            if not fnmatch.fnmatchcase(spare, SPARE_PATTERN) or cluster_of(spare) != f"spare_{cluster}":
                fail(f"{path}:{number}: {spare} is no spare of cluster {cluster}")
            rows.append({"type": kind, "cluster": cluster, "spare": spare, "name": plain(name)})
    if not rows:
        fail(f"{path}: no spares taken")
    if stated is None:
        fail(f"{path}: no line with the totals taken and left")
    if stated[0] != len(rows):
        fail(f"{path}: {len(rows)} rows, but {stated[0]} taken stated")
    return rows, stated[1]


def register_of(row):
    """Register name of a taken flop without its unit, or None for a gate."""
    register = REGISTER_NAME.fullmatch(row["name"])
    return register and register.group(1).rsplit(".", 1)[-1]


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def classify(name, master):
    """Unit key, 'neutral', 'anonymous', 'macro:KEY' or None for fill and taps."""
    if PHYSICAL_MASTER.match(master):
        return None
    if fnmatch.fnmatchcase(name, SPARE_PATTERN):
        return "spare"
    if NEUTRAL_NAME.match(name) or CLOCK_GATE_MASTER.match(master):
        return "neutral"
    for key, _, _, pattern in UNITS:
        if re.match(pattern, name):
            return f"macro:{key}" if master.startswith("fakeram") else key
    if ANONYMOUS_NAME.match(name):
        return "anonymous"
    fail(f"no rule for cell {name} ({master})")


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

# Synthesis was flat, so most cells carry no unit in their name. Each of them
# takes the unit of the named cells nearest to it on the netlist, counting one
# step per net from a driver to its loads or back. Clock nets, scan pins and
# wide buffer trees (reset, enables) would carry one unit into all the others,
# so the walk skips the first two and crosses a wide tree only from its loads
# up to its drivers.

def build_edges(design, masters):
    components = design["components"]
    drivers, loads = [], []
    for net in design["nets"]:
        net_drivers, net_loads = [], []
        if net["use"] in ("SIGNAL", "RESET", "TIEOFF", "SCAN"):
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    continue
                if instance not in components:
                    fail(f"net {net['name']} names unknown cell {instance}")
                pins = masters[components[instance]["master"]]["pins"]
                if pin not in pins:
                    fail(f"net {net['name']} names unknown pin {instance}/{pin}")
                if pin in SCAN_PINS or pins[pin]["use"] == "CLOCK":
                    continue
                (net_drivers if pins[pin]["direction"] == "OUTPUT" else net_loads).append(instance)
        elif net["use"] != "CLOCK":
            fail(f"net {net['name']} has use {net['use']}")
        drivers.append(net_drivers)
        loads.append(net_loads)

    # Loads of each buffer tree, counted from the net at its root
    output_net = {}
    for index, net_drivers in enumerate(drivers):
        for instance in net_drivers:
            output_net[instance] = index

    def is_buffer(instance):
        return BUFFER_MASTER.match(components[instance]["master"]) and instance in output_net

    tree_loads = {}
    for index in range(len(drivers)):
        stack = [(index, False)]
        while stack:
            current, expanded = stack.pop()
            if current in tree_loads:
                continue
            children = [output_net[load] for load in loads[current] if is_buffer(load)]
            if not expanded:
                stack.append((current, True))
                stack.extend((child, False) for child in children if child not in tree_loads)
            else:
                tree_loads[current] = sum(tree_loads.get(child, 0) for child in children) + \
                    sum(1 for load in loads[current] if not is_buffer(load))

    wide = set()
    for index, net_drivers in enumerate(drivers):
        root = not net_drivers or not is_buffer(net_drivers[0])
        if root and tree_loads[index] > WIDE_TREE:
            stack = [index]
            while stack:
                current = stack.pop()
                wide.add(current)
                stack.extend(output_net[load] for load in loads[current] if is_buffer(load))

    edges = collections.defaultdict(list)
    for index in range(len(drivers)):
        for driver in drivers[index]:
            for load in loads[index]:
                edges[load].append(driver)
                if index not in wide:
                    edges[driver].append(load)
    return edges, len(wide)


def walk(seeds, edges):
    order = {key: rank for rank, (key, _, _, _) in enumerate(UNITS)}
    unit = dict(seeds)
    frontier = list(seeds)
    ties = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for neighbour in edges.get(cell, ()):
                if neighbour not in unit:
                    votes[neighbour][unit[cell]] += 1
        # Most votes one step closer, then the order of UNITS
        for cell, counter in votes.items():
            ranked = sorted(counter.items(), key=lambda item: (-item[1], order[item[0]]))
            if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
                ties += 1
            unit[cell] = ranked[0][0]
        frontier = list(votes)
    return unit, ties


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def footprint(component, masters, scale):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = component["x"] / scale, component["y"] / scale
    return left, bottom, left + width, bottom + height


def pin_edge(position, die):
    x, y = position
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def bus_names(names):
    bits = collections.defaultdict(list)
    for name in names:
        base, bit = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name).groups()
        bits[base] += [int(bit)] if bit else []
    return ", ".join(f"{base}[{max(bits[base])}:{min(bits[base])}]" if bits[base] else base
                     for base in sorted(bits))


def draw(design, masters, cells, colour_of, counts, taken, arguments):
    scale = design["units"]
    die = [value / scale for value in design["die"]]
    canvas = Canvas()

    layers = {}
    for key, _, colour, _ in UNITS:
        layers[key] = canvas.layer(colour)
    layers["neutral"] = canvas.layer(NEUTRAL[1])
    layers["spare"] = canvas.layer(SPARE[1])
    layers[None] = canvas.layer(UNATTRIBUTED[1])
    for name in cells:
        if colour_of[name] != "taken":
            canvas.box(layers[colour_of[name]], *footprint(design["components"][name], masters, scale))

    # Spare clusters
    ring = canvas.layer(SPARE[1], fill=False, width=2)
    clusters = collections.defaultdict(list)
    for name in cells:
        if colour_of[name] == "spare":
            clusters[cluster_of(name)].append(footprint(design["components"][name], masters, scale))
    for boxes in clusters.values():
        canvas.box(ring, min(box[0] for box in boxes) - SPARE_RING, min(box[1] for box in boxes) - SPARE_RING,
                   max(box[2] for box in boxes) + SPARE_RING, max(box[3] for box in boxes) + SPARE_RING)

    # Die, macros and wrapper names
    outline = canvas.layer(OUTLINE, fill=False, width=2)
    canvas.box(outline, *die)
    macro_fill = canvas.layer(MACRO_FILL)
    for name, component in design["components"].items():
        if not component["master"].startswith("fakeram"):
            continue
        left, bottom, right, top = footprint(component, masters, scale)
        canvas.box(macro_fill, left, bottom, right, top)
        canvas.box(outline, left, bottom, right, top)
        wrapper = name.rsplit(".", 1)[0]
        unit_path, _, instance = wrapper.rpartition(".")
        middle = (left + right) / 2
        canvas.text(unit_path + ".", middle - 2.0, (bottom + top) / 2, 2.6, "centre", rotate=True)
        canvas.text(instance, middle + 2.0, (bottom + top) / 2, 2.6, "centre", rotate=True)

    # Pins and their buses by edge
    pin_layer = canvas.layer(OUTLINE)
    edges = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["position"] is None or name in ("VDD", "VSS"):
            continue
        x, y = pin["position"][0] / scale, pin["position"][1] / scale
        edge = pin_edge((x, y), die)
        edges[edge].append(name)
        tick = {"N": (x - 0.15, die[3], x + 0.15, die[3] + 1.5),
                "S": (x - 0.15, die[1] - 1.5, x + 0.15, die[1]),
                "W": (die[0] - 1.5, y - 0.15, die[0], y + 0.15),
                "E": (die[2], y - 0.15, die[2] + 1.5, y + 0.15)}[edge]
        canvas.box(pin_layer, *tick)
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    places = {"N": (middle_x, die[3] + 4.2, False), "S": (middle_x, die[1] - 4.2, False),
              "W": (die[0] - 4.2, middle_y, True), "E": (die[2] + 4.7, middle_y, True)}
    for edge, names in edges.items():
        x, y, rotate = places[edge]
        canvas.text(bus_names(names), x, y, 2.2, "centre", rotate=rotate)

    # Taken cells, their clusters and the cluster names, over the macros
    taken_clusters = collections.defaultdict(list)
    if taken:
        label_cover = canvas.layer(BACKGROUND)
        taken_fill = canvas.layer(TAKEN[1])
        taken_ring = canvas.layer(TAKEN[1], fill=False, width=2)
        cluster_ring = canvas.layer(TAKEN[1], fill=False, width=3)
        for name, row in taken.items():
            left, bottom, right, top = footprint(design["components"][name], masters, scale)
            canvas.box(taken_fill, left, bottom, right, top)
            canvas.box(taken_ring, left - TAKEN_RING, bottom - TAKEN_RING, right + TAKEN_RING, top + TAKEN_RING)
            taken_clusters[row["cluster"]].append(row)
        for cluster in sorted(taken_clusters):
            boxes = clusters[f"spare_{cluster}"] + [
                footprint(design["components"][row["name"]], masters, scale) for row in taken_clusters[cluster]]
            left = min(box[0] for box in boxes) - TAKEN_CLUSTER_RING
            top = max(box[3] for box in boxes) + TAKEN_CLUSTER_RING
            canvas.box(cluster_ring, left, min(box[1] for box in boxes) - TAKEN_CLUSTER_RING,
                       max(box[2] for box in boxes) + TAKEN_CLUSTER_RING, top)
            # A patch of background keeps the name legible over the cells.
            canvas.box(label_cover, left - 0.3, top + 0.6, left + 2.2 * len(cluster) + 0.8, top + 4.4)
            canvas.text(cluster, left + 0.3, top + 2.5, 2.8)

    # Title and legend
    canvas.text(arguments.title, die[0], die[3] + 12.0, 4.4)
    entries = [(colour, label, counts[key]) for key, label, colour, _ in UNITS]
    entries += [(NEUTRAL[1], NEUTRAL[0], counts["neutral"]),
                (SPARE[1], SPARE[0], counts["spare"])]
    if taken:
        entries += [(TAKEN[1], f"{TAKEN[0]} ({len(taken)})", None)]
    entries += [(UNATTRIBUTED[1], UNATTRIBUTED[0], counts[None])]
    legend_x = die[2] + 12.0
    y = die[3] - 2.0
    canvas.text("Standard cells by unit", legend_x, y, 3.6)
    y -= 6.5
    for colour, label, count in entries:
        canvas.swatch(colour, label, legend_x, y, 3.2)
        if count is not None:
            canvas.text(f"{count:,}", legend_x + 142.0, y, 3.2, "right")
        y -= 5.4
    y -= 1.0
    notes = [f"{sum(counts.values()):,} cells, without fill, decap and tap cells.",
             "A cell without a unit in its name takes the unit",
             "of the named cells nearest to it on the netlist."]
    for note in notes:
        canvas.text(note, legend_x, y, 2.8)
        y -= 4.2
    canvas.swatch(MACRO_FILL, "SRAM macro, named by its wrapper", legend_x, y - 3.0, 3.2)

    # Taken cells by cluster, registers by name and gates by type
    if taken:
        y -= 12.0
        canvas.text("ECO 2 cells by cluster", legend_x, y, 3.2)
        y -= 5.0
        for cluster in sorted(taken_clusters):
            rows = taken_clusters[cluster]
            registers = sorted(register_of(row) for row in rows if register_of(row))
            gates = collections.Counter(row["type"] for row in rows if not register_of(row))
            words = registers + [f"{gates[gate]} {gate}" if gates[gate] > 1 else gate for gate in sorted(gates)]
            canvas.text(cluster, legend_x, y, 2.8)
            for line in textwrap.wrap(", ".join(words), 60):
                canvas.text(line, legend_x + 10.0, y, 2.8)
                y -= 4.2

    sources = [f"Drawn from {arguments.def_file}", "by scripts/pictures/placed_units.py"]
    if taken:
        sources.insert(1, f"with the spares taken in {arguments.taken}")
    y = die[1] + 2.3 + 4.2 * (len(sources) - 1)
    for text in sources:
        canvas.text(text, legend_x, y, 2.8)
        y -= 4.2
    canvas.save(arguments.out, (die[0] - 9.0, die[1] - 9.0, legend_x + 146.0, die[3] + 18.0),
                arguments.width)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--spare-pattern", default="spare_c*", help="name rule of the spare cells")
    parser.add_argument("--taken", help="spares report of an ECO, whose cells are marked")
    arguments = parser.parse_args()
    global SPARE_PATTERN
    SPARE_PATTERN = arguments.spare_pattern

    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    for name, component in design["components"].items():
        if component["master"] not in masters:
            fail(f"no LEF master {component['master']} for {name}")

    # Spares taken by an ECO, under their new names
    taken = {}
    if arguments.taken:
        rows, stated_left = read_taken(arguments.taken)
        for row in rows:
            if row["name"] not in design["components"] or row["name"] in taken:
                fail(f"{arguments.taken}: {row['name']} is not in {arguments.def_file} or is listed twice")
            if row["spare"] in design["components"]:
                fail(f"{arguments.taken}: {row['spare']} is still a spare in {arguments.def_file}")
            taken[row["name"]] = row

    # Taken cells seed no unit, because most of them carry the ECO's names.
    kinds = {}
    for name, component in design["components"].items():
        kind = "taken" if name in taken else classify(name, component["master"])
        if kind is not None:
            kinds[name] = kind
    seeds = {name: kind.split(":")[-1] for name, kind in kinds.items()
             if kind not in ("neutral", "anonymous", "spare", "taken")}
    edges, wide_nets = build_edges(design, masters)
    unit, ties = walk(seeds, edges)

    cells = {name: kind for name, kind in kinds.items() if not kind.startswith("macro:")}
    colour_of = {}
    for name, kind in cells.items():
        colour_of[name] = kind if kind in ("neutral", "spare", "taken") else unit.get(name)

    # Shares over the drawn standard cells
    counts = collections.Counter(colour_of.values())
    named = collections.Counter(kind for kind in cells.values() if kind not in ("neutral", "anonymous"))
    total = len(cells)
    anonymous = sum(1 for kind in cells.values() if kind == "anonymous")
    print(f"{'Unit':<42}{'Named':>8}{'Walked':>8}{'Cells':>8}{'Share':>8}")
    for key, label, _, _ in UNITS:
        print(f"{label:<42}{named[key]:>8}{counts[key] - named[key]:>8}{counts[key]:>8}"
              f"{100.0 * counts[key] / total:>7.1f}%")
    print(f"{NEUTRAL[0]:<42}{'':>8}{'':>8}{counts['neutral']:>8}{100.0 * counts['neutral'] / total:>7.1f}%")
    print(f"{SPARE[0]:<42}{'':>8}{'':>8}{counts['spare']:>8}{100.0 * counts['spare'] / total:>7.1f}%")
    if taken:
        print(f"{TAKEN[0]:<42}{'':>8}{'':>8}{counts['taken']:>8}{100.0 * counts['taken'] / total:>7.1f}%")
    print(f"{UNATTRIBUTED[0]:<42}{'':>8}{'':>8}{counts[None]:>8}{100.0 * counts[None] / total:>7.1f}%")
    print(f"Standard cells {total}, anonymous {anonymous}, unattributed {counts[None]} "
          f"({100.0 * counts[None] / anonymous:.2f}% of the anonymous ones)")
    print(f"Nets in wide trees {wide_nets}, cells placed by an even vote {ties}")

    if taken and counts["spare"] != stated_left:
        fail(f"{arguments.taken} states {stated_left} spare cells left, {arguments.def_file} has {counts['spare']}")

    draw(design, masters, cells, colour_of, counts, taken, arguments)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
