#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run its runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
period_ns=0.941176
runs=(workload short_in_phase long_messages core_reset link_reset apb_reset link_hold tready_low
      framing_errors round_trips credit_restart trace_config core_reset_resend link_reset_errors credit_gray_step
      aligned_short short_phases reset_between_edges fetch_refusal)

# With --empty the bench is built against mce_top with its body removed, and every run must fail.
empty=0
if [ "${1:-}" = "--empty" ]; then
  empty=1
  build=$root/build/tb/empty
  shift
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build/logs"

# serialize runs that share this build folder
exec 9>"$build/.lock"
flock 9

# Generate the clock gate model from the kit
if ! bash "$root/tb/icg_model.sh" "$build/icg_model.v"; then
  exit 1
fi

# collect the sources
shopt -s nullglob
design=(rtl/mce_pkg.sv rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv rtl/mce_part.sv rtl/mce_top.sv sim/fakeregfile_128x64.sv)
# The Gray count and reset level checks bind into mce_part, which the bench of sign-off may not do,
# so only this build carries them, and credit_gray_step and reset_between_edges fail without them.
bench=(tb/mce_tb_pkg.sv tb/mce_gray_check.sv tb/mce_reset_level_check.sv tb/mce_ref_model.sv tb/mce_board_model.sv tb/mce_host_model.sv tb/mce_tb.sv)
shopt -u nullglob
if [ $empty -eq 1 ]; then
  awk '{ print } /^\);/ { print "endmodule"; exit }' "$root/rtl/mce_top.sv" > "$build/mce_top_empty.sv"
  design=(rtl/mce_pkg.sv "$build/mce_top_empty.sv")
fi

# build, with BENCH_JOBS compile jobs
jobs=${BENCH_JOBS:-4}
echo "building the bench in $build"
cd "$root"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --timescale 1ns/1ps \
       --top-module mce_tb -Mdir "$build/obj" -o mce_tb \
       "$build/icg_model.v" "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# run each test from the project root, the way sign-off does
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$build/logs/$run.log
  run_start=$(date +%s.%N)
  timeout 300 "$build/obj/mce_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # Verilator prints its own report after $finish, so the verdict is the last line before it.
  last=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } /^FIGURE / { next } NF { line = $0 } END { print line }' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log" && ! grep -qE '%Error|%Fatal|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-18s PASS  %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-18s FAIL  %6.1f s  (exit %d) %s\n' "$run" "$seconds" "$status" "$(grep -m 1 ERROR "$log")"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
if [ $empty -eq 0 ]; then
  grep -h "^FIGURE" "$build/logs/workload.log" 2>/dev/null
fi
printf 'all runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
if [ $empty -eq 1 ]; then
  [ $passed -eq 0 ] && echo "every run failed on the empty design, as it must"
  [ $passed -eq 0 ]
else
  [ $failed -eq 0 ]
fi
