#!/usr/bin/env bash
# Sign-off of both levels

set -u
cd "$(dirname "$0")/.."

CORES=${SIGNOFF_CORES:-8}
OUT=build/signoff_steps
mkdir -p "$OUT"
source scripts/steps.sh

# build both levels to GDS with their hand-off views
step handoff make handoff NUM_CORES="$CORES"

# sign off each level in both modes
step signoff_part signoff run signoff/mce_part.toml -j "$CORES"
step signoff_top signoff run signoff/mce_top.toml -j "$CORES"
grep -h "^SIGNOFF" "$OUT"/signoff_part.log "$OUT"/signoff_top.log

# run the project's own checks on the final databases
step reset_xcheck make reset-xcheck
final_part=build/flow/results/asap7/mce_part/base/6_final.odb
final_top=build/flow/results/asap7/mce_top/base_eco/6_final.odb
step scan_flush make scan-flush PART_ODB=$final_part TOP_ODB=$final_top \
  NETLIST=build/scan_flush/mce_top.v PART_NETLIST=build/scan_flush/mce_part.v
step physical_part make physical-part
step physical_top make physical-top
step flat_timing make -k flat-timing
step cut_count make cut-count

finish
