#!/usr/bin/env python3
# =====================================================================
# shift_liberty.py  Delays every output arc of a model copy
# =====================================================================

import re
import sys

source, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])

NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')

# Only the delay tables move, so every clock-to-output is late by the shift
# while the transitions and the input checks stay as written.
lines = []
in_delay = False
in_values = False
tables = 0
with open(source) as handle:
    for line in handle:
        if re.match(r'\s*cell_(rise|fall)\s*\(', line):
            in_delay = True
            tables += 1
        if in_delay and 'values' in line:
            in_values = True
        if in_values:
            line = re.sub(r'"[^"]*"', lambda text: NUMBER.sub(
                lambda number: '%g' % (float(number.group()) + shift), text.group()), line)
            if ');' in line:
                in_values = False
                in_delay = False
        lines.append(line)

if not tables:
    sys.exit('shift_liberty: no delay tables in %s' % source)
with open(target, 'w') as handle:
    handle.writelines(lines)
print('Shifted %d delay tables of %s by %g ps into %s' % (tables, source, shift, target))
