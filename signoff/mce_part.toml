include = "signoff/mce_part.limits.toml"
design = "designs/mce_part.json"

[files]
synth = "build/flow/results/asap7/mce_part/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mce_part/base/6_final.odb"
gds = "build/flow/results/asap7/mce_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mce_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# link ports: the top's 640 ps plus the wire from the die pin to the partition pin
[[timing.port]]
name = ["link_*"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

# core-side ports: registered at both ends across the route band
[[timing.port]]
name = ["ob_*", "ib_*", "cfg_*", "sts_*"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

# scan ports: 470 ps on the clk_core chains, 640 ps on the lclk chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
