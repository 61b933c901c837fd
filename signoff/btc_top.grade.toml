# Top sign-off settings of the base speed grade (LPDDR5X-8533), shared by the
# frozen design and its ECOs

# Modes, the main one first
[[mode]]
name = "func_full"
sdc = ["sdc/btc_top/func_full.sdc"]

[[mode]]
name = "func_reduced"
sdc = ["sdc/btc_top/func_reduced.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/btc_top/scan_shift.sdc"]
