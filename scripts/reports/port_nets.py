#!/usr/bin/env python3
# ============================================================================
# port_nets.py  Routed length and first cells of port nets
# ============================================================================

import argparse
import re
import sys


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        sys.exit(f"Port nets: FAIL, no {name} section")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("Port nets: FAIL, no UNITS line")
    scale = int(units.group(1))

    places = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section(text, "COMPONENTS")):
        places[match.group(1)] = (match.group(2), int(match.group(3)) / scale,
                                  int(match.group(4)) / scale)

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
            sys.exit(f"Port nets: FAIL, port net {name} is not routed")
        for cell in cells:
            if cell not in places:
                sys.exit(f"Port nets: FAIL, cell {cell} of {name} has no place")
        rows.append((routed_length("+ ROUTED" + wiring) / scale, name, directions[name], cells))

    if not rows:
        sys.exit("Port nets: FAIL, no port net found")
    rows.sort(key=lambda row: (-row[0], row[1]))

    print(f"{'Port':<16} {'Dir':<7} {'Length um':>10}  Cells")
    for length, name, direction, cells in rows[:args.count]:
        described = ", ".join(f"{cell} {places[cell][0].split('_')[0]} at "
                              f"{places[cell][1]:.1f} {places[cell][2]:.1f}" for cell in cells)
        print(f"{name:<16} {direction:<7} {length:>10.1f}  {described}")
    print(f"Port nets: {len(rows)} routed port nets read from {args.def_file}")


if __name__ == "__main__":
    main()
