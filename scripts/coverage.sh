#!/usr/bin/env bash
# Line and branch coverage of the RTL

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/coverage
cd "$root"

minimum=90
runs=(workload short_in_phase long_messages core_reset link_reset apb_reset link_hold tready_low
      framing_errors round_trips credit_restart trace_config core_reset_resend link_reset_errors
      aligned_short short_phases fetch_refusal)
if [ "${1:-}" = "--min" ]; then
  minimum=$2
  shift 2
fi
case ${1:-} in
  -*)
    echo "usage: $0 [--min PERCENT] [RUN]..., 90% and every run by default"
    exit 2
    ;;
esac
if [ $# -gt 0 ]; then
  runs=("$@")
fi
for tool in verilator verilator_coverage python3; do
  if ! command -v $tool > /dev/null; then
    echo "COVERAGE FAIL: $tool is not installed"
    exit 1
  fi
done
mkdir -p "$build/runs"
rm -f "$build"/runs/*.dat "$build/merged.dat"

# Generate the clock gate model from the kit, as the testbench does
if ! bash tb/icg_model.sh "$build/icg_model.v"; then
  echo "COVERAGE FAIL: no clock gate model"
  exit 1
fi

# Build the bench with coverage
shopt -s nullglob
design=(rtl/mce_pkg.sv rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv rtl/mce_part.sv rtl/mce_top.sv sim/fakeregfile_128x64.sv)
bench=(tb/mce_tb_pkg.sv tb/mce_ref_model.sv tb/mce_board_model.sv tb/mce_host_model.sv tb/mce_tb.sv)
shopt -u nullglob
echo "building the bench with line coverage in $build"
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps --coverage-line \
       --top-module mce_tb -Mdir "$build/obj" -o mce_tb \
       "$build/icg_model.v" "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "COVERAGE FAIL: the bench did not build, see $build/build.log"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

# Run each test from the project root. Coverage counts only from runs that pass.
failed=0
for run in "${runs[@]}"; do
  log=$build/runs/$run.log
  run_start=$SECONDS
  timeout 300 "$build/obj/mce_tb" "+test=$run" "+period_ns=0.941176" \
    "+verilator+coverage+file+$build/runs/$run.dat" > "$log" 2>&1
  status=$?
  last=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } /^FIGURE / { next } NF { line = $0 } END { print line }' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -s "$build/runs/$run.dat" ] \
     && ! grep -q "BENCH FAIL" "$log" && ! grep -qE '%Error|%Fatal|Assertion failed' "$log"; then
    printf '%-16s PASS  %4d s\n' "$run" "$((SECONDS - run_start))"
  else
    printf '%-16s FAIL  %4d s  (exit %d)\n' "$run" "$((SECONDS - run_start))" "$status"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "COVERAGE FAIL: $failed runs failed"
  exit 1
fi

# Merge the runs and annotate the sources
if ! verilator_coverage --write "$build/merged.dat" "$build"/runs/*.dat > "$build/merge.log" 2>&1; then
  cat "$build/merge.log"
  echo "COVERAGE FAIL: verilator_coverage could not merge the runs"
  exit 1
fi
rm -rf "$build/annotated"
verilator_coverage --annotate "$build/annotated" --annotate-min 1 "$build/merged.dat" > "$build/annotate.log" 2>&1

# Count the points of rtl/ by file and list the missed ones. A line point stands for a block, a
# branch point for an arm of an if or ?: or a case item. A point counts once however many instances
# share it.
python3 - "$build/merged.dat" "$minimum" "$build/uncovered.txt" << 'EOF'
import collections
import re
import sys

merged, minimum, uncovered_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
points = {}
unread = 0
for line in open(merged):
    if line.startswith("#"):
        continue
    match = re.match(r"C '(.*)' (\d+)$", line.rstrip("\n"))
    if not match:
        unread += 1
        continue
    fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
    if not fields.get("f", "").startswith("rtl/"):
        continue
    key = (fields["f"], int(fields["l"]), int(fields.get("n", 0)), fields["t"], fields.get("o", ""))
    points[key] = points.get(key, 0) + int(match.group(2))
if unread:
    print(f"COVERAGE FAIL: {unread} lines of {merged} not read")
    sys.exit(1)
if not points:
    print(f"COVERAGE FAIL: no points of rtl/ in {merged}")
    sys.exit(1)

totals = collections.defaultdict(lambda: collections.Counter())
for (path, line, column, kind, comment), count in points.items():
    totals[path][kind] += 1
    totals[path][kind + "_hit"] += count > 0
    totals["total"][kind] += 1
    totals["total"][kind + "_hit"] += count > 0


def share(counter, kind):
    return 100.0 * counter[kind + "_hit"] / counter[kind] if counter[kind] else 100.0


def row(name, counter):
    print(f"{name:36s} {counter['line_hit']:6d}/{counter['line']:<6d} {share(counter, 'line'):6.1f} "
          f"{counter['branch_hit']:6d}/{counter['branch']:<6d} {share(counter, 'branch'):6.1f}")


print(f"{'file':36s} {'lines':>13s} {'%':>6s} {'branches':>13s} {'%':>6s}")
for path in sorted(name for name in totals if name != "total"):
    row(path, totals[path])
print("-" * 79)
row("total", totals["total"])

with open(uncovered_path, "w") as uncovered:
    for (path, line, column, kind, comment), count in sorted(points.items()):
        if count == 0:
            uncovered.write(f"{path}:{line}:{column} {kind} {comment}\n")

line_share = share(totals["total"], "line")
branch_share = share(totals["total"], "branch")
if line_share < minimum or branch_share < minimum:
    print(f"COVERAGE FAIL: lines {line_share:.1f}%, branches {branch_share:.1f}%, below {minimum:g}%")
    sys.exit(1)
print(f"COVERAGE PASS: lines {line_share:.1f}%, branches {branch_share:.1f}%, at least {minimum:g}%")
EOF
