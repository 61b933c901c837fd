# Channel partition sign-off with the set-base ECO

include = ["signoff/btc_channel.limits.toml", "signoff/btc_channel.grade.toml", "signoff/btc_channel.setup.toml"]
design = "designs/btc_channel_base_invalidate.json"

[files]
synth = "build/base_invalidate/btc_channel/synth.v"
def = "build/base_invalidate/btc_channel/final.def"
gds = "build/base_invalidate/btc_channel/final.gds"

# The change against the frozen layout
# Ports, pins and outline stay, so that the top keeps its layout. Cells may
# come, go and move only where the change needs them.
[frozen]
start = "build/btc_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the set-base invalidation is taken on by the routed partition"

# Size of the change
# The netlist difference brings 103 gates and takes 26, and the clock branch
# and slew repair add a few buffers. Legalising the new cells may move some
# neighbours.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 20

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
