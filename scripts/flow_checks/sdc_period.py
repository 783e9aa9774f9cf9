#!/usr/bin/env python3
# ============================================================================
# sdc_period.py  Clock period of the constraints a stage wrote
# ============================================================================

import argparse
import re
import sys

CLOCK = re.compile(r"^\s*create_clock\s+(.*)$")
PERIOD = re.compile(r"-period\s+([0-9.eE+-]+)")
NAME = re.compile(r"-name\s+\{?(\S+?)\}?\s")


def periods(path, clock):
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = CLOCK.match(line)
            if not match:
                continue
            name = NAME.search(match.group(1) + " ")
            period = PERIOD.search(match.group(1))
            if not name or not period:
                raise ValueError(f"{path}:{number}: unparsed create_clock: {line.strip()}")
            if name.group(1) == clock:
                found.append(float(period.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    problems = []
    for path in args.files:
        try:
            found = periods(path, args.clock)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        if len(found) != 1:
            problems.append(f"{path}: {len(found)} create_clock lines for {args.clock}")
        elif abs(found[0] - args.period) > 1e-3:
            problems.append(f"{path}: {args.clock} period {found[0]:g} ps, not {args.period:g}")

    if problems:
        print(f"Stage SDC: FAIL, {len(problems)} of {len(args.files)} files")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"Stage SDC: PASS, {len(args.files)} files at {args.period:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
