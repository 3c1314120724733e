#!/usr/bin/env bash
# Bad inputs for the physical and flat timing checks

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_HOME:-$root/build/flow}
part=$work/results/asap7/mce_part/base
logs=$root/build/checks_physical_fail
checks=(make --no-print-directory -C "$root" -f flow/flow.mk -f scripts/checks_physical.mk
        WORK_HOME="$work" VIEWS_DIR="${VIEWS_DIR:-$root/build/views}" CHECK_THREADS=1)
mkdir -p "$logs"
passed=0
failed=0

# Run one case, which must fail with the given line
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "case $name: running"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$logs/$name.log"; then
    echo "case $name: fails as it must ($(grep -m1 -- "$pattern" "$logs/$name.log"))"
    passed=$((passed + 1))
  else
    echo "case $name: exit status $status, no line matching '$pattern' (see $logs/$name.log)"
    failed=$((failed + 1))
  fi
}

# Check that a wrong target or limit fails on the placed partition
expect_failure utilization_target "FAIL  utilization" \
  "${checks[@]}" physical-part PHYSICAL_CHECKS=area PHYSICAL_PART_ODB="$part/3_place.odb" PART_TARGET_UTIL=70
expect_failure slvt_limit "FAIL  SLVT" \
  "${checks[@]}" physical-part PHYSICAL_CHECKS=area PHYSICAL_PART_ODB="$part/3_place.odb" SLVT_LIMIT=10

# Check that the cut count fails when the band offers too few tracks
expect_failure cut_tracks "cut: FAIL" \
  "${checks[@]}" cut-count CUT_ODB="$work/results/asap7/mce_top/base/3_place.odb" CUT_TRACKS=500

# Check that latency checks refuse a database without a clock tree
expect_failure no_clock_tree "no tree is built" \
  "${checks[@]}" physical-part PHYSICAL_PART_ODB="$part/3_place.odb" PHYSICAL_PART_SPEF=

# Check that a missing SPEF fails both scripts
expect_failure missing_spef "FAIL  no SPEF" \
  "${checks[@]}" physical-part PHYSICAL_PART_ODB="$part/3_place.odb" PHYSICAL_PART_SPEF="$logs/none.spef"
expect_failure flat_missing_spef "MCE_FLAT_PART_SPEF: no file" \
  "${checks[@]}" flat-timing-func-SS FLAT_PART_SPEF="$logs/none.spef"

# Check that flat timing refuses a top without a clock tree, given as the placed top's netlist
# with estimated parasitics beside the routed partition
top_placed=${TOP_PLACED_ODB:-$work/results/asap7/mce_top/base/3_place.odb}
views=${VIEWS_DIR:-$root/build/views}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cat > "$logs/write_placed_top.tcl" << EOF
read_db $top_placed
foreach library [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty \$library
}
read_liberty $flow_home/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_liberty $views/mce_part_ss.lib
source $flow_home/platforms/asap7/setRC.tcl
write_verilog $logs/top_placed.v
estimate_parasitics -placement -spef_file $logs/top_placed.spef
EOF
echo "case flat_no_clock_tree: writing the placed top from $top_placed"
openroad -exit -no_init -threads 1 "$logs/write_placed_top.tcl" > "$logs/write_placed_top.log" 2>&1
expect_failure flat_no_clock_tree "no tree is built" \
  "${checks[@]}" flat-timing-func-SS FLAT_TOP_NETLIST="$logs/top_placed.v" FLAT_TOP_SPEF="$logs/top_placed.spef"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
