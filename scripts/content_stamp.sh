#!/bin/sh
# ============================================================================
# content_stamp.sh  Touch a stamp only when its inputs change
# ============================================================================

# Usage: content_stamp.sh STAMP FILE... [-- VALUE...]
# The stamp holds a hash of the files' content and of the values, and keeps
# its date while that hash stays the same, so make redoes a stage only when
# an input really changed.

set -eu

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
list=$(mktemp)
trap 'rm -f "$list"' EXIT

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "content_stamp.sh: missing input $1" >&2
        exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$list"
    shift
done

if [ $# -gt 0 ]; then
    shift
    for value in "$@"; do
        printf 'value %s\n' "$value" >> "$list"
    done
fi

hash=$(sha256sum < "$list" | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
