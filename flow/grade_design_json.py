#!/usr/bin/env python3
# ============================================================================
# grade_design_json.py  Design description of a speed grade
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="design description of the release the grade builds")
    parser.add_argument("out")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--config", required=True, help="flow settings of the grade")
    parser.add_argument("--sdc", required=True, help="functional constraints of the grade")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)

    clocks = design.get("clocks", [])
    if len(clocks) != 1 or clocks[0].get("port") != "clk":
        sys.exit(f"grade_design_json.py: expected the one clock clk in {args.base}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    if "flow" not in design:
        sys.exit(f"grade_design_json.py: no flow entry in {args.base}")
    design["flow"]["config"] = args.config
    design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
