#!/usr/bin/env bash
# Clock gate model from the kit

# Keep the cell's UDP and gate primitives, drop its timing checks, and rename
# it to the LVT name that the RTL instantiates. The model is written to $1.
set -u
out=${1:?usage: icg_model.sh OUTPUT}
cell_library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_library" ]; then
  echo "missing $cell_library"
  exit 1
fi
awk '
  /^primitive altos_latch \(/ && !udp_seen { in_udp = 1; udp_seen = 1 }
  in_udp { print }
  /^endprimitive/ && in_udp { in_udp = 0 }
  /^module ICGx1_ASAP7_75t_R/ { in_cell = 1 }
  in_cell && /specify/ { in_specify = 1 }
  in_cell && !in_specify { print }
  in_cell && /endspecify/ { in_specify = 0 }
  /^endmodule/ && in_cell { in_cell = 0 }
' "$cell_library" | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_\(ENA\|SE\|CLK\)/\1/g' > "$out"
if ! grep -q "module ICGx1_ASAP7_75t_L" "$out"; then
  echo "could not extract ICGx1_ASAP7_75t_R from $cell_library"
  exit 1
fi
