#!/usr/bin/env python3
# ============================================================================
# compare_paths.py  Worst setup endpoints of two layouts, side by side
# ============================================================================

import argparse
import re
import statistics
import sys

from classify_paths import Fault, instance, read_rows


# Register names keep the RTL's, but the cell suffix follows the flop's
# kind, which clock gating changes from an enable flop to a plain one.
def endpoint_key(pin):
    name, _, port = pin.rpartition("/")
    return re.sub(r"\$_\w+?_$", "", name) + "/" + port


# Setup rows by endpoint. A path from a port is measured from its first
# cell input, so launch is that arrival, as classify_paths.py measures it.
def setup_rows(path):
    rows, _ = read_rows(path)
    setup = {}
    for row in rows:
        if row["delay"] != "max":
            continue
        launch = row["launch"] + row["access"] if instance(row["start"]) is None else row["launch"]
        setup[endpoint_key(row["end"])] = {
            "slack": row["slack"], "launch": launch, "data": row["total"], "wire": row["wire"],
            "required": row["slack"] + launch + row["total"], "depth": row["depth"]}
    if not setup:
        raise Fault(f"{path}: no setup rows")
    return setup


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="path rows of the earlier layout, SS")
    parser.add_argument("--new", required=True, help="path rows of the later layout, SS")
    parser.add_argument("--count", type=int, default=15)
    parser.add_argument("--below", type=float, default=100.0, help="new slack bound of the summary, ps")
    arguments = parser.parse_args()

    try:
        base = setup_rows(arguments.base)
        new = setup_rows(arguments.new)
    except Fault as fault:
        sys.exit(f"Compare paths: FAIL, {fault}")
    shared = [key for key in new if key in base]
    if not shared:
        sys.exit("Compare paths: FAIL, no endpoint in both layouts")

    print(f"Worst setup endpoints of {arguments.new} against {arguments.base}, ps")
    print(f"{'Endpoint':<58}{'Base':>8}{'New':>8}{'Change':>8}{'Launch':>8}{'Data':>8}{'Wire':>8}"
          f"{'Required':>9}{'Cells':>8}")
    for key in sorted(shared, key=lambda key: new[key]["slack"])[:arguments.count]:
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
              f"data {median('data'):+.1f} (wire {median('wire'):+.1f}), required {median('required'):+.1f}, "
              f"cells on the path {median('depth'):+.1f}")
    print(f"Compare paths: {len(shared)} endpoints in both, {len(new) - len(shared)} only in the new layout")


if __name__ == "__main__":
    main()
