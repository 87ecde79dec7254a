#!/bin/sh
# Rewrite the stamp only when the content of its inputs changes, so make
# redoes a stage for a changed input and never for a newer date alone.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
tmp="$stamp.tmp.$$"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_stamp: missing input $file" >&2
    exit 1
  fi
  printf '%s ' "$file"
  sha256sum < "$file"
done > "$tmp"
if [ -f "$stamp" ] && cmp -s "$tmp" "$stamp"; then
  rm -f "$tmp"
else
  mv "$tmp" "$stamp"
fi
