#!/usr/bin/env python3
# ============================================================================
# rtl_files.py  List the RTL sources in compile order
# ============================================================================

import glob
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = os.path.join(root, "design.json")

files = []
if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle).get("files", [])

# Without a design description the top goes last.
if not files:
    sources = sorted(glob.glob(os.path.join(root, "rtl", "*.sv")))
    sources = [os.path.relpath(path, root) for path in sources]
    top = os.path.join("rtl", "dowagiac_hdr.sv")
    files = [path for path in sources if path != top]
    if top in sources:
        files.append(top)

missing = [path for path in files if not os.path.exists(os.path.join(root, path))]
if missing:
    sys.exit("rtl_files.py: missing sources: " + " ".join(missing))

print(" ".join(files))
