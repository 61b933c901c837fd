# Channel partition sign-off, LPDDR5X-9600 speed grade

include = ["signoff/btc_channel_9600.limits.toml", "signoff/btc_channel_9600.grade.toml", "signoff/btc_channel.setup.toml"]
design = "designs/btc_channel_9600.json"

# The layout judged: final, or eco for the power before leakage recovery
[vars]
layout = "final"

[files]
synth = "build/grade_9600/btc_channel/synth.v"
def = "build/grade_9600/btc_channel/$layout.def"
gds = "build/grade_9600/btc_channel/final.gds"

# Testbench at the base grade's full rate
# The grade's bench is the locked testbench with only the full-rate period
# set to 833.3 ps, in its clock and in the memory controller model's phase and
# period checks (checks/grade_bench writes the copy into the build), so that
# the grade's clock is applied and power is taken at the grade's rate. The
# locked testbench itself, at 937.5 ps, runs the workload and the rate switch
# on the grade's design as an extra bench.
[[extra_bench]]
top = "btc_channel_tb"
files = ["tb/common/btc_ref_pkg.sv", "tb/common/mem_ctrl_model.sv", "tb/channel/btc_channel_tb.sv"]
plusargs = ["+test=hits", "+test=rate"]

# Targets of the grade
# Setup keeps 2% of the 833.3 ps period, the Design plan's ECO margin
# (Margins held for an ECO) scaled to the grade; hold and drop keep the
# release 1.1 room.
[[goal]]
figure = "setup_slack_ns"
min = 0.017

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "ir_drop_pct"
max = 0.9
