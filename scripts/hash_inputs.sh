#!/bin/sh
# Content hash of a stage's inputs: every named file, its path and its bytes.
# Usage: hash_inputs.sh FILE... ; prints one sha256, fails on a missing file.
set -eu

if [ "$#" -eq 0 ]; then
  echo "hash_inputs.sh: no inputs named" >&2
  exit 2
fi

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "hash_inputs.sh: missing input $file" >&2
    exit 1
  fi
done

for file in "$@"; do
  printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
done | sha256sum | cut -d' ' -f1
