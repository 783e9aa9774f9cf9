#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain expectations and a cut chain copy
# ============================================================================

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)endmodule", re.S | re.M)
OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.instances = {}
        self.aliases = {}
        self.masters = {}
        for statement in text.split(";"):
            match = ASSIGN.match(statement)
            if match:
                self.aliases[plain(match.group(1))] = plain(match.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name, body = match.groups()
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.instances[plain(name)] = (master, pins)
            self.masters.setdefault(master, bool(pins))
            if pins:
                self.masters[master] = True

    def drivers(self, outputs):
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    table[net] = (name, pin)
        return table


def module_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in MODULE.findall(text):
            pins = set()
            for group in OUTPUT.findall(body):
                pins.update(part.strip() for part in group.split(",") if part.strip())
            outputs[name] = pins
    return outputs


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif current is not None and len(words) == 1:
                chains[current].append(plain(words[0]))
    return chains


# ----------------------------------------------------------------------------
# Expectations
# ----------------------------------------------------------------------------

def trace(netlist, drivers, net, limit=64):
    """Walk back from a net through buffers and inverters to its source."""
    inverters = 0
    for _ in range(limit):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net not in drivers:
            return ("net", net), inverters
        name, pin = drivers[net]
        master, pins = netlist.instances[name]
        if re.match(r"(BUF|HB)", master):
            net = pins.get("A")
        elif master.startswith("INV"):
            inverters += 1
            net = pins.get("A")
        else:
            return ("pin", name, pin), inverters
    return ("loop", net), inverters


# Every register but the spare flops must be on a chain. A spare flop stays
# off the chains and drives nothing, so a flop with a spare name that drives
# a net is a functional register.
def spare_rule(netlist, outputs, chains, pattern):
    on_chain = {flop: chain for chain, flops in chains.items() for flop in flops}
    registers, spares = 0, 0
    off_chain, spare_on_chain, spare_driving = [], [], []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not REGISTER.match(master):
            continue
        if fnmatch.fnmatchcase(name, pattern):
            if name in on_chain:
                spare_on_chain.append(f"{name} on chain {on_chain[name]}")
            elif any(pins.get(pin) for pin in outputs.get(master, ())):
                spare_driving.append(name)
            else:
                spares += 1
            continue
        registers += 1
        if name not in on_chain:
            off_chain.append(f"{name} ({master})")

    problems = []
    for found, noun, text in ((off_chain, "functional register", "off the chains"),
                              (spare_on_chain, "spare flop", "on a chain"),
                              (spare_driving, "flop", "with a spare name driving a net")):
        if found:
            problems.append(f"{len(found)} {noun}{'' if len(found) == 1 else 's'} {text}, such as {found[0]}")
    for problem in problems[1:]:
        print(f"  {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"Scan flops: FAIL, {problems[0]}{more}")
    else:
        print(f"Scan flops: PASS, {registers} registers on the chains, {spares} spare flops off them (rule {pattern})")
    return len(problems)


def expect(args):
    if not args.spare_pattern:
        sys.exit("scan_chains.py: no spare name rule (--spare-pattern)")
    netlist = Netlist(args.netlist)
    outputs = module_outputs(args.models)
    drivers = netlist.drivers(outputs)
    chains = read_chains(args.chains)
    problems = []

    if sorted(chains) != list(range(len(chains))) or not chains:
        sys.exit(f"scan_chains.py: no numbered chains in {args.chains}")

    lengths, inverts = [], []
    for chain in sorted(chains):
        flops = chains[chain]
        parity = len(flops)
        source = ("net", f"scan_in[{chain}]")
        for stage, flop in enumerate(flops):
            if flop not in netlist.instances:
                problems.append(f"chain {chain} stage {stage}: {flop} is not in the netlist")
                source = ("pin", flop, "QN")
                continue
            found, inverters = trace(netlist, drivers, netlist.instances[flop][1].get("SI", ""))
            if found != source:
                problems.append(f"chain {chain} stage {stage}: SI of {flop} comes from {found[1:]}, not {source[1:]}")
            parity += inverters
            source = ("pin", flop, "QN")
        found, inverters = trace(netlist, drivers, f"scan_out[{chain}]")
        if found != source:
            problems.append(f"chain {chain} output: scan_out[{chain}] comes from {found[1:]}, not {source[1:]}")
        parity += inverters
        lengths.append(len(flops))
        inverts.append(parity % 2)

    # Masters without a model are physical only (taps, fill), so they get an
    # empty module. One with connected pins and no model is an error.
    missing = [master for master in netlist.masters if master not in outputs]
    wired = [master for master in missing if netlist.masters[master]]
    if wired:
        sys.exit(f"scan_chains.py: no model for {' '.join(sorted(wired))}")
    with open(args.stubs, "w") as handle:
        for master in sorted(missing):
            handle.write(f"module {master};\nendmodule\n\n")

    with open(args.header, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")

    for chain, (length, invert) in enumerate(zip(lengths, inverts)):
        print(f"chain {chain:2d}  length {length:5d}  {'inverting' if invert else 'non-inverting'}")
    for problem in problems[:20]:
        print(f"trace: {problem}")
    if len(problems) > 20:
        print(f"trace: {len(problems) - 20} more")
    rule_problems = spare_rule(netlist, outputs, chains, args.spare_pattern)
    print(f"Traced {sum(lengths)} stages in {len(lengths)} chains, {len(problems)} problems")
    return 1 if problems or rule_problems else 0


# ----------------------------------------------------------------------------
# Cut chain
# ----------------------------------------------------------------------------

def cut(args):
    chains = read_chains(args.chains)
    if not chains.get(args.chain):
        sys.exit(f"scan_chains.py: no chain {args.chain} in {args.chains}")
    flops = chains[args.chain]
    flop = flops[len(flops) // 2 if args.stage is None else args.stage]
    with open(args.netlist) as handle:
        text = handle.read()

    # The flop keeps its place and loses its scan input, which is tied low.
    escaped = "\\" + flop + " "
    start = text.find(f" {escaped}")
    if start < 0:
        start = text.find(f" {flop} ")
    if start < 0:
        sys.exit(f"scan_chains.py: {flop} is not in {args.netlist}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"scan_chains.py: {flop} has no single SI pin")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"Cut chain {args.chain} at {flop}: SI tied low")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expect")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--header", required=True)
    command.add_argument("--stubs", required=True)
    command.add_argument("--spare-pattern", required=True, help="spare name rule, a glob")
    command.add_argument("models", nargs="+")
    command.set_defaults(run=expect)

    command = commands.add_parser("cut")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--stage", type=int)
    command.add_argument("--out", required=True)
    command.set_defaults(run=cut)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
