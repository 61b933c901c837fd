# Top sign-off with the set-base ECO

include = ["signoff/btc_top.limits.toml", "signoff/btc_top.grade.toml", "signoff/btc_top.setup.toml"]
design = "designs/btc_top_base_invalidate.json"

[files]
synth = "build/btc_top/synth.v"
def = "build/base_invalidate/btc_top/final.def"
gds = "build/base_invalidate/btc_top/final.gds"

# Channel partition with the change
[[macro]]
name = "btc_channel"
lef = "build/base_invalidate/btc_channel/abstract/btc_channel.lef"
gds = "build/base_invalidate/btc_channel/final.gds"
lib = { slow = "build/base_invalidate/btc_channel/abstract/btc_channel_SS.lib", typical = "build/base_invalidate/btc_channel/abstract/btc_channel_TT.lib", fast = "build/base_invalidate/btc_channel/abstract/btc_channel_FF.lib" }
report = "build/signoff/btc_channel_base_invalidate/report.json"

# The top's own layout is the frozen one
# The command refuses a [frozen] start that equals the final layout, which the
# top's is, so only the partition's configuration holds a [frozen] table. The
# top's DEF is a copy of the frozen one, and its placed cells must stay at the
# frozen top's count: 36,646 cells and its 378 spare and tie cells.
[[goal]]
figure = "placed_cells"
min = 37024
max = 37024

# Release 1.1 targets
# The slack and drop keep the room that the Design plan holds for an
# ECO (Margins held for an ECO).
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "ir_drop_pct"
max = 1.8
