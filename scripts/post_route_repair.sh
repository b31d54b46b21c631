#!/usr/bin/env bash
# Rounds of extraction and repair on the routed database, until no net is near its limits and setup
# and hold keep their margins. The last round only judges, and what it finds stays for sign-off to
# report.
set -euo pipefail
rounds=4
input=$BUILD/5_repair.odb
rm -f "$BUILD"/5_post_repair_*.odb "$BUILD"/5_post_repair_*.spef

for round in $(seq 1 $rounds); do
  spef=$BUILD/5_post_repair_$round.spef
  output=$BUILD/5_post_repair_$round.odb
  DATABASE=$input SPEF=$spef $OPENROAD -log "$BUILD/logs/5_post_repair_${round}_extract.log" flow/extract.tcl
  INPUT=$input SPEF=$spef OUTPUT=$output ROUND=$round LAST=$([ "$round" = "$rounds" ] && echo 1 || echo 0) \
    $OPENROAD -log "$BUILD/logs/5_post_repair_$round.log" flow/post_route_repair.tcl
  if [ ! -f "$output" ]; then
    break
  fi
  input=$output
done

cp "$input" "$BUILD/5_post_repair.odb"
