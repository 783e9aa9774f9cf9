#!/usr/bin/env python3
# ============================================================================
# compare_paths.py  Worst setup endpoints of two layouts, side by side
# ============================================================================

import argparse
import re
import statistics
import sys


def fail(message):
    sys.exit(f"Compare paths: FAIL, {message}")


# Register names keep the RTL's, but the cell suffix follows the flop's
# kind, which clock gating changes from an enable flop to a plain one.
def endpoint_key(pin):
    name, _, port = pin.rpartition("/")
    return re.sub(r"\$_\w+?_$", "", name) + "/" + port


def read_rows(path):
    rows = {}
    with open(path) as handle:
        head = None
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if head is None:
                head = fields
                if head[:8] != ["delay", "set", "slack", "startpoint", "endpoint", "launch_ps",
                                "check_ps", "points"]:
                    fail(f"{path}: unexpected head {head}")
                continue
            if len(fields) != len(head):
                fail(f"{path}:{number}: unparsed line")
            if fields[0] != "max":
                continue
            points = fields[7].split()
            if not points:
                fail(f"{path}:{number}: a path without points")
            arrival = float(points[-1].split("=")[1])
            launch = float(fields[5])

            # Wire delay is the time from a driver's output to the next input.
            wire = 0.0
            steps = [point.split("=") for point in points]
            for here, after in zip(steps, steps[1:]):
                if len(here) != 3 or len(after) != 3:
                    fail(f"{path}:{number}: unparsed point {here}")
                if here[2] != "" and after[2] == "":
                    wire += float(after[1]) - float(here[1])
            rows[endpoint_key(fields[4])] = {
                "slack": float(fields[2]), "launch": launch, "data": arrival - launch, "wire": wire,
                "required": float(fields[2]) + arrival, "start": fields[3], "depth": len(points) // 2}
    if not rows:
        fail(f"{path}: no setup rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="path rows of the earlier layout, SS")
    parser.add_argument("--new", required=True, help="path rows of the later layout, SS")
    parser.add_argument("--count", type=int, default=15)
    parser.add_argument("--below", type=float, default=100.0, help="new slack bound of the summary, ps")
    arguments = parser.parse_args()

    base = read_rows(arguments.base)
    new = read_rows(arguments.new)
    shared = [key for key in new if key in base]
    if not shared:
        fail("no endpoint in both layouts")

    print(f"Worst setup endpoints of {arguments.new} against {arguments.base}, ps")
    print(f"{'Endpoint':<58}{'Base':>8}{'New':>8}{'Change':>8}{'Launch':>8}{'Data':>8}{'Wire':>8}"
          f"{'Required':>9}{'Cells':>8}")
    worst = sorted(shared, key=lambda key: new[key]["slack"])[:arguments.count]
    for key in worst:
        b, n = base[key], new[key]
        print(f"{key[:57]:<58}{b['slack']:>8.1f}{n['slack']:>8.1f}{n['slack'] - b['slack']:>+8.1f}"
              f"{n['launch'] - b['launch']:>+8.1f}{n['data'] - b['data']:>+8.1f}{n['wire'] - b['wire']:>+8.1f}"
              f"{n['required'] - b['required']:>+9.1f}{b['depth']:>4d}/{n['depth']:<3d}")

    near = [key for key in shared if new[key]["slack"] < arguments.below]
    if near:
        def median(field):
            return statistics.median(new[key][field] - base[key][field] for key in near)
        print()
        print(f"Endpoints under {arguments.below:.0f} ps in the new layout: {len(near)}; median change "
              f"of slack {median('slack'):+.1f}, launch {median('launch'):+.1f}, "
              f"data {median('data'):+.1f} (wire {median('wire'):+.1f}), required {median('required'):+.1f}, cells on the path "
              f"{median('depth'):+.1f}")
    print(f"Compare paths: {len(shared)} endpoints in both, {len(new) - len(shared)} only in the new layout")


if __name__ == "__main__":
    main()
