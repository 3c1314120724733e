#!/usr/bin/env bash
# Four-state reset check of mce_top

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/xcheck
cd "$root"

units=()
while [ $# -gt 0 ]; do
  case $1 in
    --unit)
      units+=("$(realpath "$2")")
      shift 2
      ;;
    *)
      echo "usage: $0 [--unit FILE]..., where FILE is simulated in place of the RTL file of its name"
      exit 2
      ;;
  esac
done
for tool in yosys iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "XCHECK FAIL: $tool is not installed"
    exit 1
  fi
done
mkdir -p "$build"

# Generate the clock gate model from the kit, as the testbench does
if ! bash tb/icg_model.sh "$build/icg_model.v"; then
  echo "XCHECK FAIL: no clock gate model"
  exit 1
fi

# Collect the sources and put each substitute unit in place
shopt -s nullglob
library=(rtl/lib/*.sv)
partition=(rtl/part/*.sv rtl/mce_part.sv)
top=(rtl/top/*.sv rtl/mce_top.sv)
shopt -u nullglob
for unit in "${units[@]}"; do
  found=0
  for list in library partition top; do
    declare -n files=$list
    for index in "${!files[@]}"; do
      if [ "$(basename "${files[$index]}")" = "$(basename "$unit")" ]; then
        echo "simulating $unit in place of ${files[$index]}"
        files[$index]=$unit
        found=1
      fi
    done
    unset -n files
  done
  if [ $found -eq 0 ]; then
    echo "XCHECK FAIL: no RTL file is named $(basename "$unit")"
    exit 1
  fi
done

# Elaborate the top with the partition as a black box. Icarus 13 elaborates the partition's RTL
# but not nine units of the top, where a variable indexes an array of packed vectors inside a
# procedure ("Array index expressions must be constant here"). So Yosys writes the top as processes
# and muxes, without optimization, and Icarus runs that beside the partition's RTL. Note that a mux
# spreads an unknown select where an if in the RTL would take the else branch, as gates do.
cat > "$build/cells.v" << 'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
module fakeregfile_128x64 (input wclk, input rclk, input wen_in, input ren_in, input [6:0] waddr_in,
                           input [6:0] raddr_in, input [63:0] wdata_in, input [63:0] wmask_in,
                           output [63:0] rdata_out);
endmodule
EOF
cat > "$build/elaborate.ys" << EOF
read_verilog -lib $build/cells.v
read_slang rtl/mce_pkg.sv ${library[*]} ${partition[*]} ${top[*]} --top mce_top --blackboxed-module mce_part
hierarchy -top mce_top
proc
memory -nomap
bwmuxmap
opt_clean
write_verilog -noattr $build/mce_top_elaborated.v
EOF
echo "elaborating mce_top with Yosys"
start=$SECONDS
if ! yosys -q -s "$build/elaborate.ys" > "$build/yosys.log" 2>&1; then
  tail -n 20 "$build/yosys.log"
  echo "XCHECK FAIL: Yosys could not elaborate mce_top, see $build/yosys.log"
  exit 1
fi
echo "elaborated in $((SECONDS - start)) s"

# Drop the partition parameters that Yosys writes out, which are local to mce_part
awk '
  /^ *mce_part #\($/ { skip = 1; print "  mce_part"; next }
  skip && /^ *\) u_part[0-9]+ \($/ { skip = 0; sub(/^ *\) /, "    "); print; next }
  !skip { print }
' "$build/mce_top_elaborated.v" > "$build/mce_top_netlist.v"
instances=$(grep -c '^ *u_part[0-9]* ($' "$build/mce_top_netlist.v")
if [ "$instances" -ne 4 ]; then
  echo "XCHECK FAIL: expected 4 partition instances in the elaborated top, found $instances"
  exit 1
fi

# Compile with Icarus
echo "compiling with Icarus"
if ! iverilog -g2012 -o "$build/xcheck.vvp" -s mce_xcheck_tb \
       rtl/mce_pkg.sv "${library[@]}" "${partition[@]}" sim/fakeregfile_128x64.sv "$build/icg_model.v" \
       "$build/mce_top_netlist.v" tb/mce_xcheck_tb.sv > "$build/iverilog.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/iverilog.log" | tail -n 20
  echo "XCHECK FAIL: Icarus could not compile the bench, see $build/iverilog.log"
  exit 1
fi

# Run the bench and judge by its last verdict. It holds every reset for 200 ns with the inputs idle,
# m_axis_tready at 1 and every clock running, releases them together, and from 8 cycles later checks
# these control outputs at every cycle of their clock for 3 us:
#   clk_core  m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, s_axis_tready, scan_out
#   lclk<p>   link<p>_tx_valid, link<p>_tx_sop, link<p>_tx_step
#   pclk      apb_pready, apb_pslverr
# Data outputs count only with their qualifier: m_axis_tdata in the kept units of a valid beat,
# link<p>_tx_data with tx_valid, apb_prdata with pready. trace_out has no reset.
echo "running the bench"
start=$SECONDS
timeout 1200 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
status=$?
grep '^XCHECK' "$build/xcheck.log"
echo "ran in $((SECONDS - start)) s"
verdict=$(grep '^XCHECK \(PASS\|FAIL\)' "$build/xcheck.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
  [ -z "$verdict" ] && echo "XCHECK FAIL: the bench ended without a verdict (exit $status)"
  exit 1
fi
