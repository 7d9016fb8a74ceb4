#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# Writes the content hash of the files, and of STAMP_EXTRA, to STAMP only when it differs from what
# the stamp holds, so make redoes a stage on changed content and never on a new date alone.
set -eu
stamp=$1
shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT
for file in "$@"; do
  if [ -f "$file" ]; then
    sha256sum "$file" >>"$new"
  else
    echo "missing $file" >>"$new"
  fi
done
printf '%s\n' "${STAMP_EXTRA:-}" >>"$new"
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
cp "$new" "$stamp"
echo "stamp: $stamp changed"
