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
