#!/usr/bin/env python3
# =====================================================================
# compare_slacks.py  Port slacks of the hand-off SDC against the source
# =====================================================================

import sys

if len(sys.argv) != 5:
    print('usage: compare_slacks.py LABEL LIMIT_PS SOURCE_TABLE HANDOFF_TABLE')
    sys.exit(1)
label, limit, source_path, handoff_path = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
verdict = 'Hand-off SDC %s' % label


def finish(status, text):
    print('%s: %s, %s' % (verdict, status, text))
    sys.exit(0 if status == 'PASS' else 1)


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        finish('FAIL', 'cannot read %s (%s)' % (path, error))
    table = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4:
            finish('FAIL', 'malformed line in %s: %s' % (path, line))
        table[fields[0]] = fields[1:]
    if not table:
        finish('FAIL', 'no ports in %s' % path)
    return table


source = read_table(source_path)
handoff = read_table(handoff_path)

# ---------------------------------------------------------------------
# Port by port
# ---------------------------------------------------------------------

problems = []
worst, worst_at, compared = 0.0, 'none', 0
for port, (kind, *values) in sorted(source.items()):
    if port not in handoff:
        problems.append('%s missing under the hand-off SDC' % port)
        continue
    other_kind, *others = handoff[port]
    if other_kind != kind:
        problems.append('%s is an %s in one table and an %s in the other' % (port, kind, other_kind))
        continue
    for check, value, other in zip(('setup', 'hold'), values, others):
        if value == '-' and other == '-':
            continue
        if '-' in (value, other):
            problems.append('%s %s is timed under one SDC only' % (port, check))
            continue
        compared += 1
        difference = abs(float(other) - float(value))
        if difference > worst:
            worst = difference
            worst_at = '%s %s, source %s ps, hand-off %s ps' % (port, check, value, other)
problems += ['%s is timed under the hand-off SDC only' % port for port in handoff if port not in source]

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

print('Ports: %d, slacks compared: %d' % (len(source), compared))
print('Worst difference %s: %.3f ps (%s)' % (label, worst, worst_at))
for problem in problems[:10]:
    print('  ' + problem)
if problems:
    finish('FAIL', '%d ports do not pair' % len(problems))
if not compared:
    finish('FAIL', 'no port is timed')
if worst > limit:
    finish('FAIL', 'worst difference %.3f ps over %g ps' % (worst, limit))
finish('PASS', 'worst difference %.3f ps within %g ps' % (worst, limit))
