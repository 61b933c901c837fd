# Channel partition sign-off settings of the LPDDR5X-9600 speed grade
# The constraints take the grade's full rate from SPEED_GRADE (grade.sdc).

# Modes, the main one first
[[mode]]
name = "func_full"
sdc = ["sdc/btc_channel/func_full.sdc"]
vars = { SPEED_GRADE = "9600" }

[[mode]]
name = "func_reduced"
sdc = ["sdc/btc_channel/func_reduced.sdc"]
vars = { SPEED_GRADE = "9600" }

[[mode]]
name = "scan_shift"
sdc = ["sdc/btc_channel/scan_shift.sdc"]
vars = { SPEED_GRADE = "9600" }

# Memory port budgets
# Derived again from the top's grade budgets (333.3 ps at full rate) as Timing
# constraints, Port budgets derives them: inputs 70 ps wider, outputs 25 ps.
[[timing.port]]
name = ["mem_*"]
modes = ["func_full"]
input_ns = [0.0, 0.4033]
output_ns = [0.0, 0.3583]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mem_*"]
modes = ["func_reduced"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.525]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
