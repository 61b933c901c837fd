# Channel partition sign-off

include = ["signoff/btc_channel.limits.toml", "signoff/btc_channel.grade.toml", "signoff/btc_channel.setup.toml"]
design = "designs/btc_channel.json"

[files]
synth = "build/btc_channel/synth.v"
def = "build/btc_channel/final.def"
gds = "build/btc_channel/final.gds"

# Release 1.1 targets, with the spare cells
# Four partitions and the top place at most 115,000 cells, shared as
# 4 x 19,200 and 38,200 so that the share holds the set-base ECO's
# partition, and the sign-off counts the 216 spare and tie cells of the
# partition on top (Design plan, Spare cells). The slack and drop keep the
# room that the Design plan holds for an ECO (Margins held for an ECO).
[[goal]]
figure = "placed_cells"
max = 19416

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "ir_drop_pct"
max = 0.9
