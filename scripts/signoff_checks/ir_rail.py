#!/usr/bin/env python3
# ============================================================================
# ir_rail.py  Static drop of one rail against a budget
# ============================================================================

import argparse
import re
import sys

WORST = re.compile(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rail")
    parser.add_argument("log", help="sign-off's IR report of the rail")
    parser.add_argument("budget", type=float, help="mV")
    args = parser.parse_args()

    name = f"IR drop {args.rail}"
    try:
        with open(args.log) as handle:
            found = [WORST.match(line.strip()) for line in handle]
    except OSError as error:
        print(f"{name}: FAIL, {error}")
        return 1
    found = [match for match in found if match]
    if len(found) != 1:
        print(f"{name}: FAIL, {len(found)} worst-case lines in {args.log}")
        return 1

    drop = 1000 * float(found[0].group(1))
    if drop > args.budget + 1e-9:
        print(f"{name}: FAIL, {drop:.2f} mV over the budget of {args.budget:.2f} mV ({args.log})")
        return 1
    print(f"{name}: PASS, {drop:.2f} mV within the budget of {args.budget:.2f} mV ({args.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
