#!/usr/bin/env python3
# =====================================================================
# same_layout.py  Tells whether sign-off extracted this very layout
# =====================================================================

import hashlib
import json
import os
import sys

report_path, layout = sys.argv[1], sys.argv[2]

# The sign-off report keeps the digest of every input it read, so the
# extracted parasitics belong to the layout only if the digests agree.
try:
    with open(report_path) as handle:
        recorded = json.load(handle)['inputs'].get(os.path.normpath(layout))
    digest = hashlib.sha256()
    with open(layout, 'rb') as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b''):
            digest.update(chunk)
except (OSError, ValueError, KeyError):
    print('unknown')
    sys.exit(0)

print('same' if recorded == digest.hexdigest() else 'other')
