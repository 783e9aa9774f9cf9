#!/usr/bin/env python3
# ============================================================================
# port_nets.py  Routed length and register paths of port nets
# ============================================================================

import argparse
import collections
import heapq
import re
import sys

# Ports that drive the clock tree and the scan enable tree
UNCHAINED = ("clk", "scan_en")

# Flops, latches and clock gates of the kit. Macros of class BLOCK count too.
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")


class Fault(Exception):
    pass


class Unfollowed(Exception):
    pass


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        raise Fault(f"no {name} section")
    return text[start:end]


def point(x, y, last):
    return (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))


# Routed length in DEF units, from the wire points of each routed segment
def routed_length(wiring):
    length = 0
    wiring = re.sub(r"RECT\s*\([^)]*\)", "", wiring)
    for segment in re.split(r"\bNEW\b|\+ ROUTED", wiring):
        points = re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", segment)
        last = None
        for x, y in points:
            here = point(x, y, last) if last else (int(x), int(y))
            if last:
                length += abs(here[0] - last[0]) + abs(here[1] - last[1])
            last = here
    return length


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def read_components(text):
    places = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section(text, "COMPONENTS")):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                  match.group(5))
    return places


def read_pins(text):
    """Port name to direction, net and shapes (layer, box) in DEF units."""
    pins = {}
    for entry in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        head = re.match(r"(\S+) \+ NET (\S+)", entry)
        if not head:
            raise Fault(f"unparsed pin: {entry.splitlines()[0]}")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *box in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, pin_box([int(value) for value in box], origin, place.group(3))))
        pins[head.group(1)] = (direction.group(1) if direction else None, head.group(2), shapes)
    return pins


def read_nets(text):
    """Net name to its connections and the text of its wiring."""
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)((?:(?!\n\s*- ).)*)", section(text, "NETS"), re.S):
        body = match.group(2)
        wired = re.search(r"\+ (ROUTED|FIXED|COVER)\b", body)
        connections = body[:wired.start()] if wired else body
        connections = re.findall(r"\( (\S+) (\S+) \)", connections.split("+ USE")[0])
        nets[match.group(1)] = (connections, body[wired.start():] if wired else "")
    return nets


def read_def_vias(text, routing):
    """Via name to the two routing layers it joins, from the VIAS section."""
    vias = {}
    if "\nVIAS " not in text:
        return vias
    for entry in re.split(r"\n\s*- ", section(text, "VIAS"))[1:]:
        name = entry.split()[0]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if layers:
            vias[name] = (layers.group(1), layers.group(2))
        else:
            metals = [layer for layer in dict.fromkeys(re.findall(r"\+ RECT (\S+)", entry))
                      if layer in routing]
            if len(metals) == 2:
                vias[name] = tuple(metals)
    return vias


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths, scale):
    """Cells with class, size and signal pins, routing layers, and vias."""
    masters = {}
    routing = set()
    vias = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Fault(f"cannot read LEF {path}: {error.strerror}")
        for layer in re.finditer(r"\nLAYER (\S+)\s+TYPE ROUTING", text):
            routing.add(layer.group(1))
        for via in re.finditer(r"\nVIA (\S+)[^\n]*\n(.*?)\nEND \1", text, re.S):
            vias[via.group(1)] = re.findall(r"LAYER (\S+) ;", via.group(2))
        for macro in re.finditer(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S):
            body = macro.group(2)
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            kind = re.search(r"CLASS (\S+)", body)
            if not size or not kind:
                raise Fault(f"no SIZE or CLASS for {macro.group(1)} in {path}")
            pins = {}
            for pin in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
                use = re.search(r"USE (\S+) ;", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\S+) ;", pin.group(2))
                shapes = []
                for port in re.findall(r"PORT(.*?)END", pin.group(2), re.S):
                    layer = None
                    for statement in port.split(";"):
                        words = statement.split()
                        if words[:1] == ["LAYER"]:
                            layer = words[1]
                        elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                            values = [round(float(value) * scale) for value in words[1:]]
                            shapes.append((layer, (min(values[0::2]), min(values[1::2]),
                                                   max(values[0::2]), max(values[1::2]))))
                pins[pin.group(1)] = (direction.group(1) if direction else None, shapes)
            masters[macro.group(1)] = (kind.group(1), round(float(size.group(1)) * scale),
                                       round(float(size.group(2)) * scale), pins)
    vias = {name: tuple(layer for layer in layers if layer in routing) for name, layers in vias.items()}
    return masters, routing, {name: layers for name, layers in vias.items() if len(layers) == 2}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def pin_box(box, origin, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def cell_box(box, place, width, height):
    _, x0, y0, orient = place
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
            "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
            "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x)}[orient]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs = [x + x0 for x, _ in corners]
    ys = [y + y0 for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def centre(shapes):
    return ((min(box[0] for _, box in shapes) + max(box[2] for _, box in shapes)) / 2,
            (min(box[1] for _, box in shapes) + max(box[3] for _, box in shapes)) / 2)


# ----------------------------------------------------------------------------
# Wire graph of one net
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def wire_graph(net, wiring, vias):
    """Nodes (layer, x, y) and their neighbours with the wire length between."""
    segments = []
    joints = []
    stacks = []
    tokens = TOKEN.findall(wiring)
    index = 0
    layer = None
    last = None

    def take_point():
        nonlocal index
        values = []
        index += 1
        while index < len(tokens) and tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        if len(values) not in (2, 3):
            raise Unfollowed(f"unparsed wire point in net {net}")
        return values

    while index < len(tokens):
        word = tokens[index]
        if word in ("+", ";"):
            index += 1
        elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            if index >= len(tokens):
                raise Unfollowed(f"wiring of net {net} ends after {word}")
            layer = tokens[index]
            last = None
            index += 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index = tokens.index(")", index) + 1
        elif word == "VIRTUAL":
            # A virtual step has no metal, so the wire goes on unjoined.
            index += 1
            x, y = take_point()[:2]
            last = point(x, y, last) if last else None
        elif word == "(":
            x, y = take_point()[:2]
            if last is None:
                if "*" in (x, y):
                    raise Unfollowed(f"wire of net {net} starts with a repeated coordinate")
                here = (int(x), int(y))
            else:
                here = point(x, y, last)
                if here[0] != last[0] and here[1] != last[1]:
                    raise Unfollowed(f"diagonal wire in net {net}")
                segments.append((layer, last, here))
            joints.append((layer, here))
            last = here
        elif last is not None and layer is not None:
            if word not in vias:
                raise Unfollowed(f"via {word} of net {net} is not in the LEF or the DEF")
            bottom, top = vias[word]
            other = top if layer == bottom else bottom if layer == top else None
            if other is None:
                raise Unfollowed(f"via {word} of net {net} does not touch layer {layer}")
            stacks.append(((layer,) + last, (other,) + last))
            joints.append((other, last))
            layer = other
            index += 1
        else:
            raise Unfollowed(f"unparsed word {word} in the wiring of net {net}")

    graph = {}

    def link(first, second, length):
        graph.setdefault(first, []).append((second, length))
        graph.setdefault(second, []).append((first, length))

    # Points on a layer split every wire of that layer that they lie on.
    # Crossing wires of one layer touch, so the crossing is a point too.
    points = {}
    wires = {}
    for joint_layer, here in joints:
        points.setdefault(joint_layer, set()).add(here)
    for first, second in stacks:
        link(first, second, 0)
    for wire_layer, start, end in segments:
        wires.setdefault(wire_layer, []).append((start, end))
    for wire_layer, layer_wires in wires.items():
        layer_points = points.setdefault(wire_layer, set())
        across = [wire for wire in layer_wires if wire[0][1] == wire[1][1]]
        upright = [wire for wire in layer_wires if wire[0][0] == wire[1][0]]
        for (ax, ay), (bx, _) in across:
            for (cx, cy), (_, dy) in upright:
                if min(ax, bx) <= cx <= max(ax, bx) and min(cy, dy) <= ay <= max(cy, dy):
                    layer_points.add((cx, ay))
        for start, end in layer_wires:
            low = (min(start[0], end[0]), min(start[1], end[1]))
            high = (max(start[0], end[0]), max(start[1], end[1]))
            on = sorted(spot for spot in layer_points
                        if low[0] <= spot[0] <= high[0] and low[1] <= spot[1] <= high[1])
            for first, second in zip(on, on[1:]):
                link((wire_layer,) + first, (wire_layer,) + second,
                     abs(second[0] - first[0]) + abs(second[1] - first[1]))
    for joint_layer, layer_points in points.items():
        for spot in layer_points:
            graph.setdefault((joint_layer,) + spot, [])
    return graph


def terminal(connection):
    instance, pin = connection
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def touching(graph, shapes):
    return [node for node in graph
            if any(node[0] == layer and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]
                   for layer, box in shapes)]


def distances(graph, sources):
    reached = {node: 0 for node in sources}
    queue = [(0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        length, node = heapq.heappop(queue)
        if length > reached[node]:
            continue
        for neighbour, step in graph[node]:
            if length + step < reached.get(neighbour, length + step + 1):
                reached[neighbour] = length + step
                heapq.heappush(queue, (length + step, neighbour))
    return reached


# ----------------------------------------------------------------------------
# Chains from input pins to registers and from registers to output pins
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, text, lefs, depth):
        self.depth = depth
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise Fault("no UNITS line")
        self.scale = int(units.group(1))
        self.masters, routing, self.vias = read_lefs(lefs, self.scale)
        self.vias.update(read_def_vias(text, routing))
        self.places = read_components(text)
        self.pins = read_pins(text)
        self.nets = read_nets(text)
        self.net_of = {}
        for net, (connections, _) in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.net_of[(instance, pin)] = net
        self.graphs = {}

    def master(self, instance):
        if instance not in self.places:
            raise Unfollowed(f"cell {instance} has no place")
        name = self.places[instance][0]
        if name not in self.masters:
            raise Unfollowed(f"cell {name} of {instance} is not in the LEF")
        return self.masters[name]

    def is_register(self, instance):
        kind, _, _, _ = self.master(instance)
        return kind == "BLOCK" or bool(REGISTER_MASTER.match(self.places[instance][0]))

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.pins[pin][0])
        pins = self.master(instance)[3]
        if pin not in pins:
            raise Unfollowed(f"pin {pin} of {instance} is not in the LEF")
        return pins[pin][0]

    def shapes(self, instance, pin):
        if instance == "PIN":
            return self.pins[pin][2]
        _, width, height, pins = self.master(instance)
        return [(layer, cell_box(box, self.places[instance], width, height))
                for layer, box in pins[pin][1]]

    def graph(self, net):
        if net not in self.graphs:
            wiring = self.nets[net][1]
            if not wiring:
                raise Unfollowed(f"net {net} is not routed")
            self.graphs[net] = wire_graph(net, wiring, self.vias)
        return self.graphs[net]

    def path(self, net, source, target):
        """Routed path in DEF units from one terminal of a net to another."""
        graph = self.graph(net)
        starts = touching(graph, self.shapes(*source))
        ends = touching(graph, self.shapes(*target))
        if not starts or not ends:
            missing = source if not starts else target
            raise Unfollowed(f"wiring of net {net} does not reach {terminal(missing)}")
        reached = distances(graph, starts)
        lengths = [reached[node] for node in ends if node in reached]
        if not lengths:
            raise Unfollowed(f"wiring of net {net} does not join {terminal(source)} to {terminal(target)}")
        return min(lengths)

    def pins_of(self, instance, direction):
        return [(pin, self.net_of[(instance, pin)]) for pin, (kind, _) in self.master(instance)[3].items()
                if kind == direction and (instance, pin) in self.net_of]

    def cone(self, port, forward):
        """Combinational cells between a port and its registers, by depth."""
        cells = {}
        frontier = [self.pins[port][1]]
        for depth in range(1, self.depth + 2):
            found = []
            for net in frontier:
                if net not in self.nets:
                    raise Unfollowed(f"net {net} of {port} is not in the NETS section")
                for instance, pin in self.nets[net][0]:
                    wanted = "INPUT" if forward else "OUTPUT"
                    if instance == "PIN" or self.direction(instance, pin) != wanted:
                        continue
                    if not self.is_register(instance) and instance not in cells:
                        cells[instance] = depth
                        found.append(instance)
            if not found:
                return cells
            if depth > self.depth:
                raise Unfollowed(f"{port} does not reach its registers within {self.depth} cells")
            frontier = [net for instance in found
                        for _, net in self.pins_of(instance, "OUTPUT" if forward else "INPUT")]
        return cells

    def forward(self, port):
        """Longest routed path and cell count from an input to each first register."""
        cells = self.cone(port, True)
        arrivals = {}

        def arrival(driver):
            # Longest path from the port to one driving pin
            if driver[0] == "PIN":
                return 0, 0, 0
            if driver[0] not in arrivals:
                arrivals[driver[0]] = None
                best = None
                for pin, net in self.pins_of(driver[0], "INPUT"):
                    source = self.driver(net, port)
                    if source != ("PIN", port) and source[0] not in cells:
                        continue
                    here = self.step(arrival(source), net, source, (driver[0], pin), 1)
                    best = here if best is None or here > best else best
                arrivals[driver[0]] = best
            if arrivals[driver[0]] is None:
                raise Unfollowed(f"combinational loop through {driver[0]} on the chain of {port}")
            return arrivals[driver[0]]

        found = {}
        nets = [(("PIN", port), self.pins[port][1])] + [
            ((instance, pin), net) for instance in cells for pin, net in self.pins_of(instance, "OUTPUT")]
        for source, net in nets:
            before = arrival(source)
            for load in self.nets[net][0]:
                if load[0] == "PIN":
                    if load[1] != port:
                        raise Unfollowed(f"{port} reaches output {load[1]} without a register")
                    continue
                if self.direction(*load) != "INPUT" or not self.is_register(load[0]):
                    continue
                row = self.step(before, net, source, load, 0) + (load[1],)
                if load[0] not in found or row > found[load[0]]:
                    found[load[0]] = row
        if not found:
            raise Unfollowed(f"{port} reaches no register")
        return [(register, pin, length, hops, count)
                for register, (length, hops, count, pin) in found.items()]

    def backward(self, port):
        """Longest routed path and cell count from each last register to an output."""
        cells = self.cone(port, False)
        tails = {}

        def tail(load):
            # Longest path from one loaded pin to the port
            if load[0] == "PIN":
                return 0, 0, 0
            if load[0] not in tails:
                tails[load[0]] = None
                best = None
                for pin, net in self.pins_of(load[0], "OUTPUT"):
                    for target in self.nets[net][0]:
                        if target != ("PIN", port) and target[0] not in cells:
                            continue
                        if target[0] != "PIN" and self.direction(*target) != "INPUT":
                            continue
                        here = self.step(tail(target), net, (load[0], pin), target, 1)
                        best = here if best is None or here > best else best
                tails[load[0]] = best
            if tails[load[0]] is None:
                raise Unfollowed(f"combinational loop through {load[0]} on the chain of {port}")
            return tails[load[0]]

        found = {}
        nets = [(("PIN", port), self.pins[port][1])] + [
            ((instance, pin), net) for instance in cells for pin, net in self.pins_of(instance, "INPUT")]
        for target, net in nets:
            source = self.driver(net, port)
            if source[0] == "PIN":
                raise Unfollowed(f"{port} is driven by input {source[1]} without a register")
            if not self.is_register(source[0]):
                continue
            row = self.step(tail(target), net, source, target, 0) + (source[1],)
            if source[0] not in found or row > found[source[0]]:
                found[source[0]] = row
        if not found:
            raise Unfollowed(f"{port} is driven by no register")
        return [(register, pin, length, hops, count)
                for register, (length, hops, count, pin) in found.items()]

    def step(self, before, net, source, target, cells):
        """A chain's routed path, pin-to-pin distances and cells, one net further"""
        length, hops, count = before
        start, end = centre(self.shapes(*source)), centre(self.shapes(*target))
        return (length + self.path(net, source, target),
                hops + abs(start[0] - end[0]) + abs(start[1] - end[1]), count + cells)

    def driver(self, net, port):
        drivers = [terminal for terminal in self.nets[net][0] if self.direction(*terminal) == "OUTPUT"]
        if len(drivers) != 1:
            raise Unfollowed(f"net {net} on the chain of {port} has {len(drivers)} drivers")
        return drivers[0]


Row = collections.namedtuple("Row", "port direction register cells path distance detour excess")


def chains_report(text, args):
    layout = Layout(text, args.lef, args.depth)
    scale = layout.scale

    rows = []
    failures = []
    for port, (direction, net, shapes) in sorted(layout.pins.items()):
        if port in UNCHAINED or direction not in ("INPUT", "OUTPUT"):
            continue
        if not shapes:
            failures.append(f"{port} has no placed pin shape")
            continue
        try:
            if net not in layout.nets:
                raise Unfollowed(f"net {net} of {port} is not in the NETS section")
            found = layout.forward(port) if direction == "INPUT" else layout.backward(port)
        except Unfollowed as reason:
            failures.append(str(reason))
            continue
        pin_x, pin_y = centre(shapes)
        for register, pin, length, hops, cells in found:
            cell_x, cell_y = centre(layout.shapes(register, pin))
            distance = abs(cell_x - pin_x) + abs(cell_y - pin_y)
            rows.append(Row(port, direction, register, cells, length / scale, distance / scale,
                            (length - hops) / scale, (length - distance) / scale))

    # The detour is the part of the excess that the wires add to the straight
    # steps from pin to pin of the chain. The rest comes from where its cells stand.
    rows.sort(key=lambda row: (-row.excess, row.port, row.register))
    print(f"{'Port':<18} {'Dir':<7} {'Cells':>5} {'Path um':>9} {'Manhattan um':>13} "
          f"{'Excess um':>10} {'Detour um':>10}  Register")
    for row in rows:
        print(f"{row.port:<18} {row.direction:<7} {row.cells:>5} {row.path:>9.1f} {row.distance:>13.1f} "
              f"{row.excess:>10.1f} {row.detour:>10.1f}  {row.register}")

    worst = {}
    for row in rows:
        if row.excess > args.rule_um and row.port not in worst:
            worst[row.port] = row
    ports = len({row.port for row in rows})
    print(f"Port chains: {len(rows)} register paths of {ports} ports read from {args.def_file}, "
          f"rule {args.rule_um:g} um over Manhattan")
    for reason in failures:
        print(f"Port chains: FAIL, {reason}")
    for row in worst.values():
        print(f"Port chains: FAIL, {row.port} is {row.excess:.1f} um over Manhattan to {row.register} "
              f"(path {row.path:.1f} um, Manhattan {row.distance:.1f} um, wire detour {row.detour:.1f} um)")
    if not rows and not failures:
        print("Port chains: FAIL, no port chain found")
        return 1
    if failures or worst:
        print(f"Port chains: {len(worst)} ports over the rule, {len(failures)} chains not followed")
        return 1
    print(f"Port chains: PASS, worst excess {rows[0].excess:.1f} um ({rows[0].port})")
    return 0


# ----------------------------------------------------------------------------
# Longest port nets
# ----------------------------------------------------------------------------

def nets_report(text, args):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Fault("no UNITS line")
    scale = int(units.group(1))

    places = {name: (master, x / scale, y / scale)
              for name, (master, x, y, _) in read_components(text).items()}

    directions = {}
    for match in re.finditer(r"\n\s*- (\S+) \+ NET \S+ \+ DIRECTION (\S+)", section(text, "PINS")):
        directions[match.group(1)] = match.group(2)

    rows = []
    for match in re.finditer(r"\n\s*- (\S+)((?:(?!\n\s*- ).)*)", section(text, "NETS"), re.S):
        name = match.group(1)
        if directions.get(name) not in ("INPUT", "OUTPUT"):
            continue
        body = match.group(2)
        connections, _, wiring = body.partition("+ ROUTED")
        cells = [instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", connections)
                 if instance != "PIN"]
        if not wiring:
            raise Fault(f"port net {name} is not routed")
        for cell in cells:
            if cell not in places:
                raise Fault(f"cell {cell} of {name} has no place")
        rows.append((routed_length("+ ROUTED" + wiring) / scale, name, directions[name], cells))

    if not rows:
        raise Fault("no port net found")
    rows.sort(key=lambda row: (-row[0], row[1]))

    print(f"{'Port':<16} {'Dir':<7} {'Length um':>10}  Cells")
    for length, name, direction, cells in rows[:args.count]:
        described = ", ".join(f"{cell} {places[cell][0].split('_')[0]} at "
                              f"{places[cell][1]:.1f} {places[cell][2]:.1f}" for cell in cells)
        print(f"{name:<16} {direction:<7} {length:>10.1f}  {described}")
    print(f"Port nets: {len(rows)} routed port nets read from {args.def_file}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--rule-um", type=float,
                        help="check every register path against Manhattan plus this length")
    parser.add_argument("--depth", type=int, default=12,
                        help="most combinational cells between a port and a register")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology and cell LEF, for pin shapes and vias")
    args = parser.parse_args()

    label = "Port nets" if args.rule_um is None else "Port chains"
    try:
        try:
            text = open(args.def_file).read()
        except OSError as error:
            raise Fault(f"cannot read {args.def_file}: {error.strerror}")
        if args.rule_um is None:
            return nets_report(text, args)
        if not args.lef:
            raise Fault("no LEF given")
        return chains_report(text, args)
    except Fault as fault:
        print(f"{label}: FAIL, {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
