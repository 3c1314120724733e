#!/usr/bin/env bash
# The top, started before the partition is routed
#
# `make handoff` runs the partition to GDS first and then the top. This script overlaps the two
# where a run has less time. It reads each stage's partition views as they appear:
#   synthesis       the partition's floorplan (only the ports of the black box matter)
#   floorplan, place the placed partition's abstract, whose routing layers write_views.tcl blocks
#                   over the outline as the routed one's are
#   clock tree and later stages  the routed partition's views, whose clock latency and hold
#                   constraints the tree's and the global route's repairs balance against
# The top's database keeps the abstract that its floorplan read. Stages run by their do- targets,
# because views written later would otherwise start the top again from synthesis.
#
# usage: flow/top_overlapped.sh VARIANT        (with `make part-final` running or done, not part-views)

set -euo pipefail
cd "$(dirname "$0")/.."

variant=${1:?flow variant of the top}
cores=${NUM_CORES:-8}
work=$PWD/build/flow
part=$work/results/asap7/mce_part/base
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

orfs() {
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" WORK_HOME="$work" DONT_USE_CELLS="$dont_use" "$@"
}
part_views() {
  local odb=$1 dir=$2
  shift 2
  mkdir -p "$dir"
  for corner in "$@"; do
    orfs NUM_CORES=2 FLOW_VARIANT=base DESIGN_CONFIG="$PWD/flow/mce_part/config.mk" run \
      RUN_SCRIPT="$PWD/flow/scripts/write_views.tcl" MCE_VIEW_CORNER="$corner" \
      MCE_VIEWS_DIR="$dir" MCE_VIEW_ODB="$odb" RUN_LOG_NAME_STEM="write_views_$(basename "$dir")_$corner"
  done
}
top() {
  local views=$1
  shift
  orfs NUM_CORES="$cores" FLOW_VARIANT="$variant" DESIGN_CONFIG="$PWD/flow/mce_top/config.mk" \
    MCE_VIEWS_DIR="$views" "$@"
}
wait_for() {
  while [ ! -f "$1" ] || { [ -n "${2:-}" ] && [ ! "$1" -nt "$2" ]; }; do
    sleep 30
  done
}

wait_for "$part/2_1_floorplan.odb"
part_views "$part/2_1_floorplan.odb" "$PWD/build/views_fp" SS
cp build/views_fp/mce_part_ss.lib build/views_fp/mce_part_ff.lib
top "$PWD/build/views_fp" synth

wait_for "$part/3_place.odb"
part_views "$part/3_place.odb" "$PWD/build/views_place" SS TT FF
top "$PWD/build/views_place" do-1_synth do-floorplan do-place

# The tree's and the global route's repairs read the routed partition's views. On the views of
# the partition's own tree, whose FF hold on the link inputs is 40.9 ps longer (113.9 against
# 73.0 ps on link_rx_data[16]), the top's hold repair put 14 buffers (about 410 ps at SS) on link0_rx_data[16], the
# worst, and flat timing of the routed top missed lclk setup by 75.0 ps (r26, top-route-15).
# Wait for the partition's last report, because a second make of part-final beside the first
# would run the same step twice in one folder.
# A report from an earlier run of the partition does not count.
wait_for "$work/logs/asap7/mce_part/base/6_report.log" "$part/3_place.odb"
make part-views NUM_CORES="$cores"
top "$PWD/build/views" do-cts do-grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
