#!/usr/bin/env python3
# ============================================================================
# vt_share.py  Threshold flavour mix of the standard cells
# ============================================================================

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def def_masters(path):
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif in_components and words[0] == "-" and len(words) >= 3:
                yield words[2]


def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    if args.layout.endswith(".odb"):
        print(f"VT share: FAIL, {args.layout} is a database; give its DEF or netlist")
        return 1
    try:
        masters = list(def_masters(args.layout) if args.layout.endswith(".def") else netlist_masters(args.layout))
    except OSError as error:
        print(f"VT share: FAIL, cannot read {args.layout} ({error.strerror})")
        return 1

    counts = collections.Counter()
    skipped = collections.Counter()
    for master in masters:
        match = SUFFIX.search(master)
        if PHYSICAL.match(master):
            skipped["tap and fill"] += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            skipped["macro or other"] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"VT share: FAIL, no standard cells in {args.layout}")
        return 1

    print(f"{'Flavour':8s} {'Cells':>8s} {'Share':>8s}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:7.1f}%")
    print(f"{'Total':8s} {total:8d}")
    for kind, count in sorted(skipped.items()):
        print(f"Left out, {kind}: {count}")

    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{flavour} {100.0 * counts[flavour] / total:.1f}%" for flavour in FLAVOURS.values())
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT share: {verdict}, SLVT {share:.1f}% of {total} standard cells (limit {args.limit:g}%; {mix})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
