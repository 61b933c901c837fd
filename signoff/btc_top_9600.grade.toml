# Top sign-off settings of the LPDDR5X-9600 speed grade
# The constraints take the grade's full rate from SPEED_GRADE (grade.sdc).

# Modes, the main one first
[[mode]]
name = "func_full"
sdc = ["sdc/btc_top/func_full.sdc"]
vars = { SPEED_GRADE = "9600" }

[[mode]]
name = "func_reduced"
sdc = ["sdc/btc_top/func_reduced.sdc"]
vars = { SPEED_GRADE = "9600" }

[[mode]]
name = "scan_shift"
sdc = ["sdc/btc_top/scan_shift.sdc"]
vars = { SPEED_GRADE = "9600" }
