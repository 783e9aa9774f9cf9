#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Map a spare-gate change onto a routed layout
# ============================================================================

import argparse
import hashlib
import math
import re
import sys


class Stop(Exception):
    pass


# Spare stems by cell type, as flow/spare_cells.tcl names them
STEMS = {"INV": "inv", "BUF": "buf", "NAND2": "nand2", "NOR2": "nor2", "AOI22": "aoi22",
         "OAI22": "oai22", "XOR2": "xor2", "AO32": "ao32", "OA332": "oa332", "AO21": "ao21",
         "OR2": "or2", "SDFH": "sdfh"}

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
PASS_CELLS = ("BUF", "INV", "HB")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        raise Stop(f"the DEF has no {name} section")
    return text[start:end]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.digest = hashlib.sha256(text.encode()).hexdigest()[:8]
        self.cells = {}
        self.place = {}
        self.def_name = {}
        for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                 section(text, "COMPONENTS")):
            name = plain(match.group(1))
            self.def_name[name] = match.group(1)
            self.cells[name] = match.group(2)
            self.place[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
        if not self.cells:
            raise Stop(f"no placed component in {path}")

        self.pins = {}
        self.net_pins = {}
        self.net_def = {}
        for match in re.finditer(r"\n\s*- (\S+)((?:(?!\n\s*- ).)*)", section(text, "NETS"), re.S):
            net = plain(match.group(1))
            self.net_def[net] = match.group(1)
            body = match.group(2).split("+ ")[0]
            members = []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                if inst == "PIN":
                    continue
                inst = plain(inst)
                self.pins[(inst, pin)] = net
                members.append((inst, pin))
            self.net_pins[net] = members

    def net(self, inst, pin):
        return self.pins.get((inst, pin))

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if pin in OUTPUT_PINS:
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.net_pins.get(net, []) if pin not in OUTPUT_PINS]

    def register(self, name):
        found = [inst for inst in self.cells
                 if inst.split("$")[0] == name and self.cells[inst].startswith(("SDF", "DFF"))]
        if len(found) != 1:
            raise Stop(f"register {name}: {len(found)} flops of that name in the layout")
        return found[0]


# ----------------------------------------------------------------------------
# Signals found by structure
# ----------------------------------------------------------------------------

def gate_enable(layout, register):
    """Enable net of the clock gate that clocks the register, through the tree."""
    net = layout.net(register, "CLK")
    path = []
    for _ in range(16):
        source = layout.driver(net) if net else None
        if source is None:
            break
        inst, pin = source
        cell = layout.cells[inst]
        path.append(inst)
        if cell.startswith("ICG") and pin == "GCLK":
            enable = layout.net(inst, "ENA")
            if enable is None:
                raise Stop(f"clock gate {inst} of {register} has no enable net")
            return enable, inst, path
        if cell.startswith(PASS_CELLS):
            net = layout.net(inst, "A")
            continue
        break
    raise Stop(f"{register}: no clock gate enable on its clock ({' <- '.join(path) or 'no driver'}), "
               "and its hold-mux select is not taken from logic that synthesis merged; stop")


def polarity_class(layout, root):
    """Nets equal (0) or opposite (1) to the root through buffers and inverters."""
    found = {root: 0}
    queue = [root]
    while queue:
        net = queue.pop()
        for inst, pin in layout.loads(net):
            cell = layout.cells.get(inst, "")
            if pin != "A" or not cell.startswith(PASS_CELLS) or inst.startswith("spare_c"):
                continue
            out = layout.net(inst, "Y")
            if out is None or out in found:
                continue
            found[out] = found[net] ^ (1 if cell.startswith("INV") else 0)
            queue.append(out)
    return found


def scan_link(layout, first, second):
    """Pin on first's QN net that starts the link to second's SI, through buffers."""
    target = layout.net(first, "QN")
    pin = (second, "SI")
    for _ in range(16):
        net = layout.net(*pin)
        if net is None:
            return None
        if net == target:
            return pin
        source = layout.driver(net)
        if source is None or source[1] != "Y":
            return None
        cell = layout.cells.get(source[0], "")
        if not cell.startswith(("BUF", "HB")) or len(layout.loads(net)) != 1:
            return None
        pin = (source[0], "A")
    return None


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

def read_description(path):
    statements = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if line:
            statements.append((number, line.split()))
    return statements


def main():
    parser = argparse.ArgumentParser(description="Map a spare-gate change onto a routed layout.")
    parser.add_argument("--description", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True, help="scan chain record of the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--spare-pattern", default="spare_c*")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True, help="edit list")
    parser.add_argument("--chains-out", required=True, help="scan chain record after the change")
    parser.add_argument("--report", required=True, help="spares taken, by type and cluster")
    args = parser.parse_args()

    try:
        run(args)
    except Stop as stop:
        print(f"Spare map: STOP, {stop}")
        return 1
    return 0


def run(args):
    layout = Layout(args.def_path)
    synth = open(args.synth).read()
    stem_rule = args.spare_pattern.rstrip("*")

    # Spare cells by cluster, with their tie nets
    clusters = {}
    for inst in layout.cells:
        match = re.fullmatch(re.escape(stem_rule) + r"(\d+)_([a-z0-9]+)_(\d+)", inst)
        if match:
            clusters.setdefault(match.group(1), []).append(inst)
    if not clusters:
        raise Stop(f"no spare cell matches {args.spare_pattern}")
    centre = {key: (sum(layout.place[i][0] for i in members) / len(members),
                    sum(layout.place[i][1] for i in members) / len(members))
              for key, members in clusters.items()}
    free = {key: sorted(members) for key, members in clusters.items()}

    signals = {}      # name -> {net: polarity} or ("new", net)
    taps = []
    gates = []        # (name, type, inst, pins, line)
    flops = []        # (name, register, inst, pins, line)
    drives = []
    anchor = None

    def where(number):
        return f"{args.description} line {number}"

    def take(kind, number):
        stem = STEMS.get(kind)
        if stem is None:
            raise Stop(f"{where(number)}: {kind} is not a spare type")
        if anchor is None:
            raise Stop(f"{where(number)}: a gate before the first group")
        order = sorted(free, key=lambda key: (distance(centre[key], anchor), key))
        for key in order:
            for inst in free[key]:
                if re.fullmatch(re.escape(stem_rule) + key + "_" + stem + r"_\d+", inst):
                    free[key].remove(inst)
                    return inst, key
        raise Stop(f"{where(number)}: no free {kind} spare is left")

    def place_of(name, number):
        if name in signals and isinstance(signals[name], tuple):
            return layout.place[signals[name][2]]
        try:
            return layout.place[layout.register(name)]
        except Stop:
            raise Stop(f"{where(number)}: anchor {name} is neither a register nor a taken flop")

    for number, words in read_description(args.description):
        keyword = words[0]
        if keyword == "signal" and len(words) == 4:
            name, kind, register = words[1:]
            inst = layout.register(register)
            if kind == "enable":
                net, gate, path = gate_enable(layout, inst)
                signals[name] = polarity_class(layout, net)
                taps.append(f"{name}: enable of {inst}, pin ENA of {gate} (clock path "
                            f"{' <- '.join(path)}), net {net}")
            elif kind == "output":
                net = layout.net(inst, "QN")
                if net is None:
                    raise Stop(f"{where(number)}: {inst} drives no QN net")
                signals[name] = {k: v ^ 1 for k, v in polarity_class(layout, net).items()}
                taps.append(f"{name}: output of {inst}, net {net} at QN (inverted), "
                            f"{len(signals[name])} nets through buffers and inverters")
            elif kind == "data":
                gate_enable(layout, inst)
                net = layout.net(inst, "D")
                if net is None:
                    raise Stop(f"{where(number)}: {inst} has no D net")
                signals[name] = {net: 0}
                taps.append(f"{name}: data of {inst}, net {net} at D (clock gated, so D holds the data)")
            else:
                raise Stop(f"{where(number)}: unknown signal kind {kind}")
        elif keyword == "group" and len(words) >= 2:
            points = [place_of(name, number) for name in words[1:]]
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        elif keyword == "gate" and len(words) >= 4:
            name, kind = words[1], words[2]
            inst, key = take(kind, number)
            pins = dict(item.split("=", 1) for item in words[3:])
            signals[name] = ("new", f"{args.prefix}_{name}", inst, 0)
            gates.append((name, kind, inst, key, pins, number))
        elif keyword == "flop" and len(words) >= 4:
            name, register = words[1], words[2]
            escaped = re.escape(register.replace("[", "\\[").replace("]", "\\]"))
            found = re.findall(r"\\(" + escaped + r"\$\S+)", synth.replace("[", "\\[").replace("]", "\\]"))
            found = sorted(set(found))
            if len(found) != 1:
                raise Stop(f"{where(number)}: register {register} is {len(found)} times in {args.synth}")
            inst, key = take("SDFH", number)
            pins = dict(item.split("=", 1) for item in words[3:])
            signals[name] = ("new", f"{args.prefix}_{name}_n", inst, 1)
            flops.append((name, found[0], inst, key, pins, number))
        elif keyword == "drive" and len(words) == 3:
            drives.append((words[1], words[2], number))
        else:
            raise Stop(f"{where(number)}: cannot read '{' '.join(words)}'")

    # Nets of signal references, nearest of the wanted polarity
    def resolve(reference, at, number, cluster):
        if reference in ("0", "1"):
            return f"{stem_rule}{cluster}_{'hi' if reference == '1' else 'lo'}"
        invert = reference.startswith("~")
        name = reference.lstrip("~")
        if name not in signals:
            raise Stop(f"{where(number)}: no signal {name}")
        entry = signals[name]
        if isinstance(entry, tuple):
            if (1 if invert else 0) != entry[3]:
                raise Stop(f"{where(number)}: {reference} is not available, only "
                           f"{'~' if entry[3] else ''}{name}")
            return entry[1]
        wanted = 1 if invert else 0
        nets = [net for net, polarity in entry.items() if polarity == wanted]
        if not nets:
            raise Stop(f"{where(number)}: no net carries {reference}")

        def spot(net):
            source = layout.driver(net)
            return layout.place[source[0]] if source else at
        return min(nets, key=lambda net: (distance(spot(net), at), net))

    inst_names = {}
    edits_take, edits_net, edits_connect = [], [], []
    used = []
    for name, kind, inst, key, pins, number in gates:
        new = f"{args.prefix}_{inst[len(stem_rule) - 1:]}"
        inst_names[inst] = new
        edits_take.append(f"take {inst} {new}")
        edits_net.append(f"net {args.prefix}_{name}")
        edits_connect.append(f"connect {new}/Y {args.prefix}_{name}")
        used.append((kind, key, inst, new))
    for name, register, inst, key, pins, number in flops:
        inst_names[inst] = register
        edits_take.append(f"take {inst} {register}")
        edits_net.append(f"net {args.prefix}_{name}_n")
        edits_connect.append(f"connect {register}/QN {args.prefix}_{name}_n")
        used.append(("SDFH", key, inst, register))

    wires = []
    for name, kind, inst, key, pins, number in gates:
        at = layout.place[inst]
        for pin, reference in sorted(pins.items()):
            net = resolve(reference, at, number, key)
            current = layout.net(inst, pin)
            if current is None:
                raise Stop(f"{where(number)}: spare {inst} has no pin {pin} on a net")
            if plain(current) != plain(net):
                edits_connect.append(f"connect {inst_names[inst]}/{pin} {layout.net_def.get(net, net)}")
            wires.append(distance(at, layout.place[layout.driver(net)[0]]) if layout.driver(net) else 0.0)
    for name, register, inst, key, pins, number in flops:
        at = layout.place[inst]
        for pin, reference in sorted(pins.items()):
            net = resolve(reference, at, number, key)
            edits_connect.append(f"connect {register}/{pin} {layout.net_def.get(net, net)}")
    for pin_path, reference, number in drives:
        register, pin = pin_path.rsplit("/", 1)
        inst = layout.register(register)
        net = resolve(reference, layout.place[inst], number, None)
        edits_connect.append(f"connect {layout.def_name[inst]}/{pin} {layout.def_name.get(net, net)}")
        taps.append(f"{pin_path}: moved to {net}")

    # Scan: each taken flop follows the nearest functional flop of a short
    # chain, on its own clock leaf where one is found, whose link to the
    # next flop is a plain wire from QN to SI.
    record = open(args.chains).read().splitlines()
    chains, order, header = {}, [], []
    current = None
    for line in record:
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = []
            order.append(current)
        elif current is not None and line.strip():
            chains[current].append(line.strip())
        elif current is None:
            header.append(line)
    lengths = {chain: len(flopset) for chain, flopset in chains.items()}
    scan_lines = []
    for name, register, inst, key, pins, number in flops:
        shortest = min(lengths.values())
        leaf = layout.net(inst, "CLK")
        best = None
        for chain in order:
            if lengths[chain] != shortest:
                continue
            members = chains[chain]
            for index in range(len(members) - 1):
                first, second = plain(members[index]), plain(members[index + 1])
                start = scan_link(layout, first, second)
                if start is None:
                    continue
                # On the leaf of the flop before it, the new flop takes
                # the link's head and keeps the old link's buffers behind
                # it; on the leaf of the flop after it, it takes the
                # link's tail and keeps them ahead of it.
                ahead = (0 if layout.net(first, "CLK") == leaf else 1,
                         distance(layout.place[first], layout.place[inst]))
                behind = (0 if layout.net(second, "CLK") == leaf else 1,
                          distance(layout.place[second], layout.place[inst]))
                if ahead[0] == 0 or behind[0] != 0:
                    choice = (ahead, "head", layout.net(first, "QN"), start)
                else:
                    choice = (behind, "tail", layout.net(second, "SI"), (second, "SI"))
                rank = choice[0]
                if best is None or rank < best[0]:
                    best = (rank, chain, index, first, second, choice[2], choice[3], choice[1])
        if best is None:
            raise Stop(f"no chain of length {shortest} has a buffered or plain QN-to-SI link for {register}")
        rank, chain, index, first, second, link, start, side = best
        enable = layout.net(first if side == "head" else second, "SE")
        # Off every leaf of its neighbours, the new flop's scan input takes
        # a spare buffer of the nearest cluster for hold.
        if rank[0] != 0:
            anchor = layout.place[inst]
            buffer, key = take("BUF", number)
            new = f"{args.prefix}_{buffer[len(stem_rule) - 1:]}"
            edits_take.append(f"take {buffer} {new}")
            edits_net.append(f"net {args.prefix}_{name}_scan")
            edits_connect.append(f"connect {new}/Y {args.prefix}_{name}_scan")
            edits_connect.append(f"connect {new}/A {layout.net_def[link]}")
            used.append(("BUF", key, buffer, new))
            link = f"{args.prefix}_{name}_scan"
            layout.net_def[link] = link
        edits_connect.append(f"connect {register}/SI {layout.net_def[link]}")
        edits_connect.append(f"connect {layout.def_name[start[0]]}/{start[1]} {args.prefix}_{name}_n")
        edits_connect.append(f"connect {register}/SE {layout.net_def[enable]}")
        chains[chain].insert(index + 1, register)
        lengths[chain] += 1
        scan_lines.append(f"{register}: chain {chain}, after {first} "
                          f"before {second}, on the clock leaf of the flop {'before' if side == 'head' else 'after'} "
                          f"it{'' if rank[0] == 0 else ' (no such flop: another leaf)'}, {rank[1]:.1f} um away, "
                          f"new QN drives {start[0]}/{start[1]}, "
                          f"scan enable {enable}")

    spread = max(lengths.values()) - min(lengths.values())
    if spread > 1:
        raise Stop(f"chain lengths differ by {spread} flops after the change")

    # Chain record
    with open(args.chains_out, "w") as out:
        for line in header:
            match = re.match(r"(\d+) (\d+) (\S+) (\S+)$", line)
            if match:
                chain = int(match.group(1))
                members = chains[chain]
                line = f"{chain} {len(members)} {members[0]} {members[-1]}"
            out.write(line + "\n")
        for chain in order:
            out.write(f"chain {chain}\n")
            for member in chains[chain]:
                out.write(f"  {member}\n")

    # Edit list
    label = f" ({args.label})" if args.label else ""
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/eco2/spare_map.py from {args.description} and the layout{label},\n")
        out.write(f"# DEF digest {layout.digest}. Edit the description, not this file.\n#\n# Taps\n")
        for line in taps:
            out.write(f"#   {line}\n")
        out.write("#\n# Scan\n")
        for line in scan_lines:
            out.write(f"#   {line}\n")
        out.write("\n")
        for line in edits_take + edits_net + edits_connect:
            out.write(line + "\n")

    # Spares used, by type and cluster
    with open(args.report, "w") as out:
        out.write(f"# Spares taken by eco/eco2/spare_map.py{label}, DEF digest {layout.digest}\n")
        out.write("type   cluster  spare                 new name\n")
        for kind, key, inst, new in used:
            out.write(f"{kind:<6} c{key:<7} {inst:<21} {new}\n")
        left = sum(len(members) for members in free.values())
        out.write(f"# {len(used)} taken, {left} spare cells left (tie cells included)\n")

    print(f"Spare map: {len(taps)} taps, {len(gates)} gates and {len(flops)} flops taken, "
          f"{len(edits_take) + len(edits_net) + len(edits_connect)} edits, chain lengths "
          f"{min(lengths.values())} to {max(lengths.values())}")
    for line in taps + scan_lines:
        print(f"  {line}")


if __name__ == "__main__":
    sys.exit(main())
