#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 2
  fi
done

status=0
for model in page_link record_pipeline; do
  rumur --deadlock-detection stuck --threads 4 --output "$out/$model.c" "$here/$model.m" || { status=1; continue; }
  cc -O2 -mcx16 -pthread -o "$out/$model" "$out/$model.c" || { status=1; continue; }
  timeout 300 "$out/$model" > "$out/$model.log" 2>&1
  rc=$?
  if [ $rc -eq 0 ] && grep -q "No error found" "$out/$model.log"; then
    echo "$model: pass, $(grep -E 'states, .* rules fired' "$out/$model.log" | tr -s ' \t' ' ')"
  else
    echo "$model: FAIL (exit $rc), see $out/$model.log"
    status=1
  fi
done
exit $status
