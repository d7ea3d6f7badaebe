#!/bin/sh
# Content hash of the named files, for the stage stamps in the Makefile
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
