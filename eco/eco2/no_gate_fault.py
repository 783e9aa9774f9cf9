#!/usr/bin/env python3
# ============================================================================
# no_gate_fault.py  Deliberate test bug: ECO 2 without its occlusion gate
# ============================================================================

# Run by sign-off in its copy of the project. The D pin of
# u_merge.occluded_1 goes back from the gate's output to the occlusion flag
# that the edit list's taps name, which the equivalence must find as a
# difference against the patched RTL.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Take the occlusion gate out of an ECO 2 DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--edits", required=True)
    args = parser.parse_args()

    tap = re.search(r"^#   occluded: data of (\S+), net (\S+) at D", open(args.edits).read(), re.M)
    if tap is None:
        sys.exit(f"no occluded tap in {args.edits}")
    register, old_net = tap.group(1), tap.group(2)
    register = register.replace("[", "\\[").replace("]", "\\]")
    pin = f"( {register} D )"

    text = open(args.def_path).read()
    gate = re.search(r"\n    - eco2_occluded_kept (.*?)\n", text)
    flag = re.search(r"\n    - " + re.escape(old_net) + r" ", text)
    if gate is None or flag is None or pin not in gate.group(1):
        sys.exit(f"{args.def_path}: no {pin} on eco2_occluded_kept, or no net {old_net}")

    moved = gate.group(0).replace(" " + pin, "", 1)
    text = text.replace(gate.group(0), moved, 1)
    text = text.replace(flag.group(0), f"{flag.group(0)}{pin} ", 1)
    open(args.def_path, "w").write(text)
    print(f"{pin} moved from eco2_occluded_kept to {old_net}")


if __name__ == "__main__":
    main()
