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

# link ports: the top's 640 ps plus the wire from the die pin to the partition pin, and on the
# outputs the partition's own lclk latency, which the top times from its die pin
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.950]

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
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

# clock-domain crossings between lclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_region.slot_count", "g_channel[*].u_region.slot_gray", "u_cfg_cross.dst_req", "u_cfg_cross.src_ack", "u_core_side.credit_gray", "u_core_side.sts_flush", "u_ib_xbuf.rd_gray", "u_ib_xbuf.wr_gray", "u_ob_xbuf.rd_gray", "u_ob_xbuf.wr_gray", "u_reset_ctrl.core_hold_request", "u_reset_ctrl.core_cross_clear", "u_reset_ctrl.link_cross_reset", "u_reset_ctrl.link_waiting", "u_reset_ctrl.link_cross_clear", "u_status_cross.dst_req", "u_status_cross.src_ack"]
reason = "Gray counts that step by at most one between two edges of their own clock (the FIFO pointers, the slot count, which steps once a tick, and the credit count, which the top steps once a clk_core cycle and the partition registers in clk_core), request and acknowledge levels of the two handshakes, the held flush level, and the levels of the crossing reset sequence, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_core_n"]
to = ["u_reset_ctrl.u_link_sync.stage1_n", "u_reset_ctrl.u_link_sync.stage2_n", "u_reset_ctrl.u_link_on_core_sync.stage1_n", "u_reset_ctrl.u_link_on_core_sync.stage2_n", "u_reset_ctrl.u_core_sync.stage1_n", "u_reset_ctrl.u_core_sync.stage2_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage reset synchronizer in each domain that reads it"

[[crossing]]
scheme = "qualified"
from = ["u_status_cross.src_hold", "u_cfg_cross.src_hold"]
to = ["u_status_cross.dst_data", "u_cfg_cross.dst_data"]
reason = "handshake data held at the source until the acknowledge returns, loaded at the destination only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ib_xbuf.storage", "u_ob_xbuf.storage"]
to = ["u_ib_fill.fill_data", "u_ib_fill.word_channel", "u_ib_fill.word_start", "u_core_side.ob_channel", "u_core_side.ob_data", "u_core_side.ob_sop"]
reason = "crossing buffer words, read only below the synchronized Gray write pointer"
