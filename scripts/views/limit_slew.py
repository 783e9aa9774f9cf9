#!/usr/bin/env python3
# ============================================================================
# limit_slew.py  Copy of a Liberty model with tighter pin slew limits
# ============================================================================

import re
import sys

source, target, bus, limit = sys.argv[1:5]

with open(source) as handle:
    text = handle.read()

pin = re.compile(r'(pin\("' + re.escape(bus) + r'\[\d+\]"\)\s*\{[^}]*?max_transition\s*:\s*)[0-9.]+')
text, count = pin.subn(lambda match: match.group(1) + limit, text)
if count == 0:
    sys.exit(f"limit_slew.py: no max_transition on {bus} pins in {source}")

with open(target, "w") as handle:
    handle.write(text)
print(f"limit_slew.py: {count} {bus} pins limited to {limit} ps in {target}")
