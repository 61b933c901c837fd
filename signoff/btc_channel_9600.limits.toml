# Orihuela-BTC channel partition, LPDDR5X-9600 speed grade: limits from the specification
# ch_clk and mem_hi at 1200 MHz; reduced rate, core_clk and scan as the base grade
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

# ch_clk and its forwarded copy, by rate
[[timing.clock]]
name = ["ch_clk*"]
modes = ["func_full"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["ch_clk*"]
modes = ["func_reduced"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

# sources of the clock switch
[[timing.clock]]
name = ["mem_hi*"]
modes = ["func_full", "func_reduced"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["mem_lo*"]
modes = ["func_full", "func_reduced"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["core_clk*"]
modes = ["func_full", "func_reduced"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# shift: every register on scan_clk
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline, fixed at RTL freeze at 52% utilisation
[[goal]]
figure = "die_area_um2"
max = 12430
