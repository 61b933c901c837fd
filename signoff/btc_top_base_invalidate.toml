# Top sign-off with the set-base ECO

include = ["signoff/btc_top.limits.toml", "signoff/btc_top.setup.toml"]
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
[frozen]
start = "build/btc_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the set-base invalidation changes only the partition, whose pins stay"

[[goal]]
figure = "cells_added"
max = 0
