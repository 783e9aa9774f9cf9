#!/usr/bin/env python3
# =====================================================================
# compare_pin_order.py  Die and pin order of two pin-order files
# =====================================================================

import re
import sys

SHOWN = 3


def finish(status, text):
    print('Pin order: %s, %s' % (status, text))
    sys.exit(0 if status == 'PASS' else 1)


if len(sys.argv) != 3:
    finish('FAIL', 'usage: compare_pin_order.py REFERENCE CANDIDATE')
reference_path, candidate_path = sys.argv[1:]

# ---------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------

DIE = re.compile(r'^# Die (.+?) um\b')
EDGE = re.compile(r'^edge (north|south|west|east) [0-9]+ pins$')
HEADING = re.compile(r'^order\s+pin\s+direction\s+layer\s+offset$')
ROW = re.compile(r'^[0-9]+\s+\S+\s+(input|output|inout)\s+\S+\s+-?[0-9]+\.[0-9]+$')


# The comments name the DEF of the build and are skipped, all but the
# die line. Every other line must be blank, an edge, a heading or a pin.
def read_order(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        finish('FAIL', 'cannot read %s (%s)' % (path, error))
    dies, listed, pins = [], [], 0
    for line_number, line in enumerate(lines, 1):
        if line.startswith('#'):
            match = DIE.match(line)
            if match:
                dies.append(match.group(1))
            continue
        if ROW.match(line):
            pins += 1
        elif line.strip() and not EDGE.match(line) and not HEADING.match(line):
            finish('FAIL', '%s line %d not understood: %s' % (path, line_number, line))
        listed.append((line_number, line))
    if len(dies) != 1:
        finish('FAIL', '%s has %d die lines, one is expected' % (path, len(dies)))
    if not pins:
        finish('FAIL', '%s lists no pin' % path)
    return dies[0], listed, pins


reference_die, reference, reference_pins = read_order(reference_path)
candidate_die, candidate, candidate_pins = read_order(candidate_path)

# ---------------------------------------------------------------------
# Line by line
# ---------------------------------------------------------------------

differences = []
if reference_die != candidate_die:
    differences.append('die %s um against %s um' % (reference_die, candidate_die))
for (ours_at, ours), (theirs_at, theirs) in zip(reference, candidate):
    if ours != theirs:
        spacing = ' (spacing only)' if ours.split() == theirs.split() else ''
        differences.append('line %d "%s" against line %d "%s"%s'
                           % (ours_at, ' '.join(ours.split()), theirs_at, ' '.join(theirs.split()), spacing))
for line_number, line in reference[len(candidate):]:
    differences.append('line %d "%s" in the reference only' % (line_number, ' '.join(line.split())))
for line_number, line in candidate[len(reference):]:
    differences.append('line %d "%s" in the candidate only' % (line_number, ' '.join(line.split())))

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

if differences:
    more = len(differences) - SHOWN
    finish('FAIL', '%d difference%s of %s (%d pins) from %s (%d pins), reference against candidate: %s%s'
           % (len(differences), '' if len(differences) == 1 else 's', candidate_path, candidate_pins,
              reference_path, reference_pins, '; '.join(differences[:SHOWN]),
              '; and %d more' % more if more > 0 else ''))
finish('PASS', '%d pins equal, die %s um, %s against %s'
       % (reference_pins, reference_die, candidate_path, reference_path))
