#!/usr/bin/env python3
# ============================================================================
# design_json.py  Design description of the ECO 2 source copy
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="patched copy, as a path from the project root")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    # Sign-off and the simulator run from the project root, so every source
    # path of the copy gets its folder in front. The flow settings and the
    # constraints stay the project's own.
    def inside(path):
        return os.path.join(args.copy, path)

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench[key]]

    # The bench reads its cases from tests/cases unless told otherwise
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        sys.exit(f"design_json.py: expected one tests/cases folder in bench data, found {bench['data']}")
    bench["plusargs"] = [f"{entry} +cases={cases[0]}" for entry in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
