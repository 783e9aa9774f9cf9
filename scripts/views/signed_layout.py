#!/usr/bin/env python3
# =====================================================================
# signed_layout.py  Holds layout files to a sign-off report's digests
# =====================================================================

import hashlib
import json
import os
import sys


def fail(text):
    print('Layout: FAIL, %s' % text)
    sys.exit(1)


def digest(path):
    value = hashlib.sha256()
    with open(path, 'rb') as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b''):
            value.update(chunk)
    return value.hexdigest()


if len(sys.argv) < 3:
    fail('usage: signed_layout.py REPORT PATH[=FILE]...')
report_path = sys.argv[1]

try:
    with open(report_path) as handle:
        recorded = json.load(handle)['inputs']
except (OSError, ValueError, KeyError, TypeError) as error:
    fail('cannot read the inputs of %s (%s)' % (report_path, error))

# PATH is the name under which the report recorded a file. A FILE after
# the equals sign is held to that digest in its place, such as a copy.
for argument in sys.argv[2:]:
    path, _, copy = argument.partition('=')
    copy = copy or path
    path = os.path.normpath(path)
    if path not in recorded:
        fail('%s records no digest of %s' % (report_path, path))
    try:
        found = digest(copy)
    except OSError as error:
        fail('cannot read %s (%s)' % (copy, error))
    if found != recorded[path]:
        fail('%s has digest %s, but %s recorded %s for %s'
             % (copy, found[:16], report_path, recorded[path][:16], path))
    print('Layout: %s has the digest that %s recorded' % (copy, report_path))

print('Layout: PASS, %d files as recorded in %s' % (len(sys.argv) - 2, report_path))
