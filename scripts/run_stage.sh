#!/usr/bin/env bash
set -euo pipefail

stamp=$1     # hash of the inputs of the last good run
inputs=$2    # files the stage reads
output=$3    # file the stage writes
shift 3      # the rest is the command

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "run_stage: missing input $input" >&2
    exit 1
  fi
done

# The stamp holds a hash of the inputs' content. A stage reruns when that changes, whatever the
# file dates say, and a rebuilt input with the same content costs nothing.
hash=$(sha256sum $inputs | awk '{print $1}' | sha256sum | awk '{print $1}')
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$output"): inputs unchanged, kept"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
if [ ! -f "$output" ]; then
  echo "run_stage: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
