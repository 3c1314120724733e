# mce_part: one link partition, hardened once and placed four times

kind = "block"
kit = "asap7"

# twice the planned 26,000 cells
cells = 52000

# 3% per rail, shared with the top (2.4%)
[limits]
ir_drop_pct = 0.6

# crossings bounded within one clk_core period
[timing]
max_delay_ns = 0.94

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["lclk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.038]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[routing]
top_layer = "M6"
top_supply_layer = "M6"
