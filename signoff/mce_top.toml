# The locked limits, and the feed points of the static IR drop, which scripts/bump_points.py
# writes from the bump plan
include = ["signoff/mce_top.limits.toml", "signoff/mce_top.bumps.toml"]
design = "design.json"
patience = 4

# the flow variant of the top to judge, by default the flow's last stage, the ECO of the base
# variant: signoff run signoff/mce_top.toml -D variant=NAME
[vars]
variant = "base_eco"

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

# inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte address bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "protection attributes are ignored; every access is served alike"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register, CHANNEL_ENABLE_p, stores CHANNELS (8) bits of byte 0, so the upper bytes and their strobes are not read"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]", "s_axis_tkeep[9]", "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[13]", "s_axis_tkeep[14]", "s_axis_tkeep[15]", "s_axis_tkeep[17]", "s_axis_tkeep[18]", "s_axis_tkeep[19]", "s_axis_tkeep[21]", "s_axis_tkeep[22]", "s_axis_tkeep[23]", "s_axis_tkeep[25]", "s_axis_tkeep[26]", "s_axis_tkeep[27]", "s_axis_tkeep[29]", "s_axis_tkeep[30]", "s_axis_tkeep[31]"]
reason = "a host beat keeps or drops whole 32-bit units, so only the first keep bit of each unit is read"

# clock-domain crossings of the top's own logic; the partitions' own are judged in their run
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_config.dst_req", "u_cfg.u_config.src_ack", "u_cfg.u_status.dst_req", "u_cfg.u_status.src_ack", "u_status.part_flush"]
reason = "request and acknowledge levels of the configuration and status handshakes, and the held flush levels of the partitions, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_config.src_hold", "u_cfg.u_status.src_hold"]
to = ["u_cfg.u_config.dst_data", "u_cfg.u_status.dst_data"]
reason = "handshake data held at the source until the acknowledge returns, loaded at the destination only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n", "u_cfg.u_core_reset_pclk.stage1_n", "u_cfg.u_core_reset_pclk.stage2_n", "u_apb_reset_sync.stage1_n", "u_apb_reset_sync.stage2_n", "u_cfg.u_apb_reset_core.stage1_n", "u_cfg.u_apb_reset_core.stage2_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage reset synchronizer in each domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link*_n"]
to = ["u_part*.rst_core_n", "u_part*.rst_link_n"]
modes = ["func"]
reason = "the raw resets go straight to each partition's pins, and the partition releases them through its own reset synchronizers, which its own run checks as reset crossings"
