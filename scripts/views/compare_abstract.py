#!/usr/bin/env python3
# =====================================================================
# compare_abstract.py  Outline and pins of two LEF abstracts
# =====================================================================

import collections
import decimal
import sys

SHOWN = 3


def finish(status, text):
    print('Abstract: %s, %s' % (status, text))
    sys.exit(0 if status == 'PASS' else 1)


if len(sys.argv) != 3:
    finish('FAIL', 'usage: compare_abstract.py REFERENCE_LEF CANDIDATE_LEF')
reference_path, candidate_path = sys.argv[1:]

# ---------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------

# Macro statements that may stand in an abstract but do not decide
# whether a chip can take one grade in the other's slot.
UNCOMPARED = ('SYMMETRY', 'SITE', 'PROPERTY', 'SOURCE', 'EEQ', 'LEQ')
COMPARED = ('FOREIGN', 'ORIGIN', 'CLASS', 'SIZE')


def number(path, line_number, word):
    try:
        value = decimal.Decimal(word)
    except decimal.InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        finish('FAIL', '%s line %d: %s is not a number' % (path, line_number, word))
    return value


# Coordinates are held as exact decimals, so that 0.096 equals 0.0960 and
# a step of one database unit is never lost to rounding.
def words_of(path, line_number, words):
    return tuple(number(path, line_number, word).normalize() if word[:1] in '-+.0123456789'
                 else word for word in words)


def text(words):
    return ' '.join(format(word, 'f') if isinstance(word, decimal.Decimal) else word
                    for word in words)


def rectangle(path, line_number, words):
    if len(words) != 4:
        finish('FAIL', '%s line %d: RECT needs four coordinates' % (path, line_number))
    x1, y1, x2, y2 = (number(path, line_number, word) for word in words)
    return ('RECT',) + tuple(value.normalize() for value in
                             (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


# A polygon is the same shape from any starting vertex and in either
# winding, so it is keyed by the smallest of those readings.
def polygon(path, line_number, words):
    if len(words) < 6 or len(words) % 2:
        finish('FAIL', '%s line %d: POLYGON needs three or more points' % (path, line_number))
    values = [number(path, line_number, word) for word in words]
    points = [(values[index], values[index + 1]) for index in range(0, len(values), 2)]
    readings = []
    for sequence in (points, points[::-1]):
        for start in range(len(sequence)):
            readings.append(sequence[start:] + sequence[:start])
    best = min(readings)
    return ('POLYGON',) + tuple(value.normalize() for point in best for value in point)


def statements(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        finish('FAIL', 'cannot read %s (%s)' % (path, error))
    pending, start = [], 0
    for line_number, line in enumerate(lines, 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if not pending:
            start = line_number
        pending += words

        # Block openers and closers carry no semicolon, statements may
        # run over several lines up to theirs.
        if pending[0] in ('MACRO', 'PIN', 'END') and len(pending) <= 2 \
                or pending in (['PORT'], ['OBS']):
            yield start, pending, False
            pending = []
        elif pending[-1].endswith(';'):
            pending[-1] = pending[-1][:-1]
            statement = [word for word in pending if word]
            if not statement:
                finish('FAIL', '%s line %d: semicolon without a statement' % (path, start))
            yield start, statement, True
            pending = []
    if pending:
        finish('FAIL', '%s line %d: statement without its semicolon: %s'
               % (path, start, ' '.join(pending)))


def read_abstract(path):
    macros = []
    stream = statements(path)

    # MACRO entries of PROPERTYDEFINITIONS end in a semicolon and are
    # passed over with the rest of the library's statements.
    for line_number, words, closed in stream:
        if words[0] == 'MACRO' and not closed:
            if len(words) != 2:
                finish('FAIL', '%s line %d: MACRO without a name' % (path, line_number))
            macros.append(read_macro(path, words[1], stream))
    if not macros:
        finish('FAIL', '%s holds no MACRO' % path)
    if len(macros) > 1:
        finish('FAIL', '%s holds %d macros (%s), one is expected'
               % (path, len(macros), ', '.join(macro['name'] for macro in macros)))
    return macros[0]


def read_macro(path, name, stream):
    macro = {'name': name, 'pins': {}}
    for line_number, words, closed in stream:
        keyword = words[0]
        if words == ['END', name]:
            break
        if keyword in COMPARED and closed:
            if keyword in macro:
                finish('FAIL', '%s line %d: second %s in macro %s' % (path, line_number, keyword, name))
            macro[keyword] = words_of(path, line_number, words[1:])
            if keyword == 'SIZE' and (len(words) != 4 or words[2] != 'BY'):
                finish('FAIL', '%s line %d: SIZE not understood: %s' % (path, line_number, ' '.join(words)))
        elif keyword in UNCOMPARED and closed:
            pass
        elif keyword == 'PIN' and len(words) == 2:
            pin = read_pin(path, words[1], stream)
            if pin['name'] in macro['pins']:
                finish('FAIL', '%s line %d: second pin %s' % (path, line_number, pin['name']))
            macro['pins'][pin['name']] = pin
        elif words == ['OBS']:
            for _, inner, _ in stream:
                if inner == ['END']:
                    break
            else:
                finish('FAIL', '%s: OBS of macro %s has no END' % (path, name))
        else:
            finish('FAIL', '%s line %d: statement not understood in macro %s: %s'
                   % (path, line_number, name, ' '.join(words)))
    else:
        finish('FAIL', '%s: macro %s has no END %s' % (path, name, name))
    if 'SIZE' not in macro:
        finish('FAIL', '%s: macro %s has no SIZE' % (path, name))
    return macro


def read_pin(path, name, stream):
    pin = {'name': name, 'ports': []}
    for line_number, words, closed in stream:
        keyword = words[0]
        if words == ['END', name]:
            return pin
        if keyword in ('DIRECTION', 'USE') and closed and len(words) == 2:
            if keyword in pin:
                finish('FAIL', '%s line %d: second %s in pin %s' % (path, line_number, keyword, name))
            pin[keyword] = words[1]
        elif words == ['PORT']:
            pin['ports'].append(read_port(path, name, stream))
        else:
            finish('FAIL', '%s line %d: statement not understood in pin %s: %s'
                   % (path, line_number, name, ' '.join(words)))
    finish('FAIL', '%s: pin %s has no END %s' % (path, name, name))


def read_port(path, name, stream):
    shapes, layer = [], None
    for line_number, words, closed in stream:
        keyword = words[0]
        if words == ['END']:
            if not shapes:
                finish('FAIL', '%s line %d: PORT of pin %s has no shape' % (path, line_number, name))
            return tuple(sorted(shapes))
        if keyword == 'LAYER' and closed and len(words) == 2:
            layer = words[1]
        elif keyword in ('RECT', 'POLYGON') and closed and layer:
            shape = rectangle if keyword == 'RECT' else polygon
            shapes.append((layer,) + shape(path, line_number, words[1:]))
        else:
            finish('FAIL', '%s line %d: statement not understood in a PORT of pin %s: %s'
                   % (path, line_number, name, ' '.join(words)))
    finish('FAIL', '%s: a PORT of pin %s has no END' % (path, name))


reference = read_abstract(reference_path)
candidate = read_abstract(candidate_path)

# ---------------------------------------------------------------------
# Macro
# ---------------------------------------------------------------------

# OBS is not compared: each grade is routed on its own, so its obstructions
# may differ, while the slot depends on the outline and the pins alone.
# A LEF without ORIGIN has its origin at 0 0, and the flow writes none.
differences = []


def shown(words):
    return text(words) if words else 'none'


if reference['name'] != candidate['name']:
    differences.append('MACRO %s against %s' % (reference['name'], candidate['name']))
for keyword in COMPARED:
    default = (decimal.Decimal(0), decimal.Decimal(0)) if keyword == 'ORIGIN' else None
    ours, theirs = reference.get(keyword, default), candidate.get(keyword, default)
    if ours != theirs:
        differences.append('%s %s against %s' % (keyword, shown(ours), shown(theirs)))

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------


for name, pin in reference['pins'].items():
    other = candidate['pins'].get(name)
    if other is None:
        differences.append('pin %s in the reference only' % name)
        continue
    for keyword in ('DIRECTION', 'USE'):
        if pin.get(keyword) != other.get(keyword):
            differences.append('pin %s %s %s against %s'
                               % (name, keyword, pin.get(keyword, 'none'), other.get(keyword, 'none')))
    if collections.Counter(pin['ports']) == collections.Counter(other['ports']):
        continue
    ours = collections.Counter(shape for port in pin['ports'] for shape in port)
    theirs = collections.Counter(shape for port in other['ports'] for shape in port)
    if ours == theirs:
        differences.append('pin %s has its shapes in %d PORTs against %d'
                           % (name, len(pin['ports']), len(other['ports'])))
        continue
    missing = sorted((ours - theirs).elements())
    extra = sorted((theirs - ours).elements())
    differences.append('pin %s shape %s against %s'
                       % (name, ', '.join(map(text, missing)) or 'none',
                          ', '.join(map(text, extra)) or 'none'))
for name in candidate['pins']:
    if name not in reference['pins']:
        differences.append('pin %s in the candidate only' % name)

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

if differences:
    more = len(differences) - SHOWN
    finish('FAIL', '%d difference%s of %s from %s (reference against candidate): %s%s'
           % (len(differences), '' if len(differences) == 1 else 's', candidate_path,
              reference_path, '; '.join(differences[:SHOWN]), '; and %d more' % more if more > 0 else ''))
shapes = sum(len(port) for pin in reference['pins'].values() for port in pin['ports'])
finish('PASS', 'macro %s, SIZE %s, %d pins and %d port shapes of %s equal to %s'
       % (reference['name'], text(reference['SIZE']), len(reference['pins']), shapes,
          candidate_path, reference_path))
