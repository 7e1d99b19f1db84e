#!/bin/sh
# Content stamp
# Usage: scripts/stamp.sh STAMP FILES...
# Writes the hash of the files' content, and of STAMP_SETTINGS, to STAMP, and
# touches STAMP only when that hash changes, so make redoes a stage only for a
# change of content.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$( (sha256sum "$@"; echo "${STAMP_SETTINGS:-}") | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    exit 0
fi
echo "$sum" > "$stamp"
echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
