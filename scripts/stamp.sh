#!/bin/bash
# Content stamp of one committed file
# usage: scripts/stamp.sh FILE STAMP
# The stamp is rewritten only when the file's sha256 changes. A new stamp
# takes the file's own date, so that a build folder made before stamps
# reruns only what the file dates show stale.
set -euo pipefail
file=$1
stamp=$2

mkdir -p "$(dirname "$stamp")"
next="$stamp.$$"
trap 'rm -f "$next"' EXIT
sha256sum "$file" > "$next"

if ! cmp -s "$next" "$stamp"; then
  [ -e "$stamp" ] || touch -r "$file" "$next"
  mv "$next" "$stamp"
fi
