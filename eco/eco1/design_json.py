#!/usr/bin/env python3
# ============================================================================
# design_json.py  Design description of the patched copy
# ============================================================================

import argparse
import json
import os
import sys

PATH_KEYS = ("files", "inc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, from the project root")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    # Paths in the description count from the project root, where sign-off
    # and the bench run, so the copy's folder goes in front of each. The
    # specification, flow and constraints are the project's own.
    def moved(path):
        return os.path.join(args.copy, path)

    for key in PATH_KEYS:
        design[key] = [moved(path) for path in design[key]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        sys.exit(f"design_json.py: no single tests/cases folder among {bench['data']}")
    bench["plusargs"] = [f"{entry} +cases={cases[0]}" for entry in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
