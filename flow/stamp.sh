#!/bin/sh
# Writes the checksums of a stage's inputs to the stamp only when they
# change, so that make redoes the stage on new content and not on new dates.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sums=$(md5sum "$@")
if [ ! -f "$stamp" ] || [ "$sums" != "$(cat "$stamp")" ]; then
  printf '%s\n' "$sums" > "$stamp"
fi
