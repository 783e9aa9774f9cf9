#!/usr/bin/env python3
# ============================================================================
# remove_ports.py  Turn output ports of a netlist into wires
# ============================================================================

# Usage: remove_ports.py IN OUT PORT...
# The logic behind each port stays and only loses its pin, so a netlist with
# inserted scan outputs compares with an RTL reference that has none.

import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

for port in ports:
    declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
    if not declaration.search(text):
        sys.exit(f"remove_ports.py: no output {port} in {source}")
    text = declaration.sub(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
    header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    names = [name for name in names if name and name != port]
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

open(target, "w").write(text)
