# mce_top: the engine with its four partitions

kind = "block"
kit = "asap7"

# twice the planned 18,000 cells of the top's own logic
cells = 36000

# 3% per rail, shared with each partition (0.6%)
[limits]
ir_drop_pct = 2.4

# crossings bounded within one clk_core period
[timing]
max_delay_ns = 0.94

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["lclk0", "lclk1", "lclk2", "lclk3"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.038]

# no setup figure is given for pclk, so it takes the larger one
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# link interfaces, north
[[timing.port]]
name = ["link0_*", "link1_*", "link2_*", "link3_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# host streams, south
[[timing.port]]
name = ["m_axis_*", "s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# trace bus, in west and out east
[[timing.port]]
name = ["trace_in*", "trace_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# APB, west, 40% of the pclk period
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained link rate each way, four links at 50 Gb/s, from the workload run
[[goal]]
figure = "bench_ob_gbps"
min = 196.0

[[goal]]
figure = "bench_ib_gbps"
min = 196.0
