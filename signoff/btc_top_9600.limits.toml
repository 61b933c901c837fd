# Orihuela-BTC top, LPDDR5X-9600 speed grade: limits from the specification
# ch_clk and mem_hi at 1200 MHz, memory port budget 40% of that period; the rest as the base grade
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 5.0

# channel clocks forwarded to the controllers, by rate
[[timing.clock]]
name = ["ch_clk*"]
modes = ["func_full"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]
optional = true

[[timing.clock]]
name = ["ch_clk*"]
modes = ["func_reduced"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]
optional = true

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

[[timing.clock]]
name = ["reg_clk*"]
modes = ["func_full", "func_reduced"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# shift: every register on scan_clk
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# memory client ports, south, against the channel's registers
[[timing.port]]
name = ["mem*"]
modes = ["func_full"]
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mem*"]
modes = ["func_reduced"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# request and response lanes, north
[[timing.port]]
name = ["host*", "dev*", "core_clk"]
modes = ["func_full", "func_reduced"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register port, resets and scan, west
[[timing.port]]
name = ["reg_*", "core_rst_n", "ch_rst_n*", "scan_*"]
modes = ["func_full", "func_reduced"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# shift: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lookups_per_ns"
min = 4.0

# outline, fixed at RTL freeze: a 5:1 strip from 52% partition utilisation
[[goal]]
figure = "die_area_um2"
max = 75150
