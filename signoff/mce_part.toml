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
