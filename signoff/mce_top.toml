include = "signoff/mce_top.limits.toml"
design = "design.json"
patience = 4

# the flow variant of the top to judge: signoff run signoff/mce_top.toml -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/mce_top/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mce_top/$variant/6_final.odb"
gds = "build/flow/results/asap7/mce_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "mce_part"
lef = "build/views/mce_part.lef"
gds = "build/flow/results/asap7/mce_part/base/6_final.gds"
lib = { slow = "build/views/mce_part_ss.lib", typical = "build/views/mce_part_tt.lib", fast = "build/views/mce_part_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# scan ports in the functional mode, which carry nothing there: 200 ps outside the die
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# every port in the shift mode keeps at least the host streams' 380 ps
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Feed points: the flip-chip bumps of the chip's bump plan over this block. VDD and VSS bumps
# alternate every 21.6 um in x on the centres of the M9 straps (VDD at 5.68 + 21.6 k um, VSS at
# 3.08 + 21.6 k um on the 440.64 um die), so each rail has a bump every 43.2 um in x: 11 columns
# of VDD and 10 of VSS, in rows 50 um apart from the SRAM row (y = 18 um) northwards.
[power]
sources.VDD = [
  ["M9", 5.68, 18.0], ["M9", 48.88, 18.0], ["M9", 92.08, 18.0], ["M9", 135.28, 18.0], ["M9", 178.48, 18.0], ["M9", 221.68, 18.0], ["M9", 264.88, 18.0], ["M9", 308.08, 18.0], ["M9", 351.28, 18.0], ["M9", 394.48, 18.0], ["M9", 437.68, 18.0],
  ["M9", 5.68, 68.0], ["M9", 48.88, 68.0], ["M9", 92.08, 68.0], ["M9", 135.28, 68.0], ["M9", 178.48, 68.0], ["M9", 221.68, 68.0], ["M9", 264.88, 68.0], ["M9", 308.08, 68.0], ["M9", 351.28, 68.0], ["M9", 394.48, 68.0], ["M9", 437.68, 68.0],
  ["M9", 5.68, 118.0], ["M9", 48.88, 118.0], ["M9", 92.08, 118.0], ["M9", 135.28, 118.0], ["M9", 178.48, 118.0], ["M9", 221.68, 118.0], ["M9", 264.88, 118.0], ["M9", 308.08, 118.0], ["M9", 351.28, 118.0], ["M9", 394.48, 118.0], ["M9", 437.68, 118.0],
  ["M9", 5.68, 168.0], ["M9", 48.88, 168.0], ["M9", 92.08, 168.0], ["M9", 135.28, 168.0], ["M9", 178.48, 168.0], ["M9", 221.68, 168.0], ["M9", 264.88, 168.0], ["M9", 308.08, 168.0], ["M9", 351.28, 168.0], ["M9", 394.48, 168.0], ["M9", 437.68, 168.0],
  ["M9", 5.68, 218.0], ["M9", 48.88, 218.0], ["M9", 92.08, 218.0], ["M9", 135.28, 218.0], ["M9", 178.48, 218.0], ["M9", 221.68, 218.0], ["M9", 264.88, 218.0], ["M9", 308.08, 218.0], ["M9", 351.28, 218.0], ["M9", 394.48, 218.0], ["M9", 437.68, 218.0],
]
sources.VSS = [
  ["M9", 24.68, 18.0], ["M9", 67.88, 18.0], ["M9", 111.08, 18.0], ["M9", 154.28, 18.0], ["M9", 197.48, 18.0], ["M9", 240.68, 18.0], ["M9", 283.88, 18.0], ["M9", 327.08, 18.0], ["M9", 370.28, 18.0], ["M9", 413.48, 18.0],
  ["M9", 24.68, 68.0], ["M9", 67.88, 68.0], ["M9", 111.08, 68.0], ["M9", 154.28, 68.0], ["M9", 197.48, 68.0], ["M9", 240.68, 68.0], ["M9", 283.88, 68.0], ["M9", 327.08, 68.0], ["M9", 370.28, 68.0], ["M9", 413.48, 68.0],
  ["M9", 24.68, 118.0], ["M9", 67.88, 118.0], ["M9", 111.08, 118.0], ["M9", 154.28, 118.0], ["M9", 197.48, 118.0], ["M9", 240.68, 118.0], ["M9", 283.88, 118.0], ["M9", 327.08, 118.0], ["M9", 370.28, 118.0], ["M9", 413.48, 118.0],
  ["M9", 24.68, 168.0], ["M9", 67.88, 168.0], ["M9", 111.08, 168.0], ["M9", 154.28, 168.0], ["M9", 197.48, 168.0], ["M9", 240.68, 168.0], ["M9", 283.88, 168.0], ["M9", 327.08, 168.0], ["M9", 370.28, 168.0], ["M9", 413.48, 168.0],
  ["M9", 24.68, 218.0], ["M9", 67.88, 218.0], ["M9", 111.08, 218.0], ["M9", 154.28, 218.0], ["M9", 197.48, 218.0], ["M9", 240.68, 218.0], ["M9", 283.88, 218.0], ["M9", 327.08, 218.0], ["M9", 370.28, 218.0], ["M9", 413.48, 218.0],
]
