# Top sign-off

include = ["signoff/btc_top.limits.toml", "signoff/btc_top.grade.toml", "signoff/btc_top.setup.toml"]
design = "designs/btc_top.json"

[files]
synth = "build/btc_top/synth.v"
def = "build/btc_top/final.def"
gds = "build/btc_top/final.gds"

# Channel partition
# It is hardened once and placed four times, and the top is timed by its Liberty views.
[[macro]]
name = "btc_channel"
lef = "build/btc_channel/abstract/btc_channel.lef"
gds = "build/btc_channel/final.gds"
lib = { slow = "build/btc_channel/abstract/btc_channel_SS.lib", typical = "build/btc_channel/abstract/btc_channel_TT.lib", fast = "build/btc_channel/abstract/btc_channel_FF.lib" }

# Release 1.1 targets, with the spare cells
# Four partitions and the top place at most 115,000 cells, shared as
# 4 x 19,200 and 38,200 so that the share holds the set-base ECO's
# partition, and the sign-off counts the 378 spare and tie cells of the top
# on top (Design plan, Spare cells). The slack and drop keep the room that the
# Design plan holds for an ECO (Margins held for an ECO).
[[goal]]
figure = "placed_cells"
max = 38578

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "ir_drop_pct"
max = 1.8
