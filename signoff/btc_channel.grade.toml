# Channel partition sign-off settings of the base speed grade (LPDDR5X-8533),
# shared by the frozen design and its ECOs

# Modes, the main one first
[[mode]]
name = "func_full"
sdc = ["sdc/btc_channel/func_full.sdc"]

[[mode]]
name = "func_reduced"
sdc = ["sdc/btc_channel/func_reduced.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/btc_channel/scan_shift.sdc"]

# Memory port budgets
# Derived from the top's budgets in Timing constraints, Port budgets.
[[timing.port]]
name = ["mem_*"]
modes = ["func_full"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mem_*"]
modes = ["func_reduced"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.525]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
