#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

CORES=${CI_CORES:-8}
OUT=build/ci
mkdir -p "$OUT"
source scripts/steps.sh

# check that the tools are installed
step tools bash -c 'for tool in signoff verilator yosys openroad make python3; do command -v $tool || { echo "missing: $tool"; exit 1; }; done'

# function checks of the top, which simulate the partitions where they stand
step function signoff run signoff/mce_top.toml --only lock,design,bench,mutants -j "$CORES" --out "$OUT/signoff_function"

# the project's own bench runs, with the credit and slot Gray step check bound into each partition
step bench make bench BENCH_JOBS="$CORES"

# line and branch coverage of the RTL under the testbench, at least 90% each
step coverage bash scripts/coverage.sh

# synthesize and place the partition, then hold it to its floorplan and scan targets
step part_place make part-place NUM_CORES="$CORES"
step part_check make part-check NUM_CORES="$CORES"

# constraints and taps of each level before routing: the placed partition, the synthesized top
step part_early make ci-part-early
step top_early make ci-top-early NUM_CORES="$CORES" PART_VIEW_STAGE=3_place

finish
