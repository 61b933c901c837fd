# Top sign-off, LPDDR5X-9600 speed grade

include = ["signoff/btc_top_9600.limits.toml", "signoff/btc_top_9600.grade.toml", "signoff/btc_top.setup.toml"]
design = "designs/btc_top_9600.json"

[files]
synth = "build/grade_9600/btc_top/synth.v"
def = "build/grade_9600/btc_top/final.def"
gds = "build/grade_9600/btc_top/final.gds"

# Channel partition of the grade
# It is hardened once and placed four times, and the top is timed by its
# Liberty views.
[[macro]]
name = "btc_channel"
lef = "build/grade_9600/btc_channel/abstract/btc_channel.lef"
gds = "build/grade_9600/btc_channel/final.gds"
lib = { slow = "build/grade_9600/btc_channel/abstract/btc_channel_SS.lib", typical = "build/grade_9600/btc_channel/abstract/btc_channel_TT.lib", fast = "build/grade_9600/btc_channel/abstract/btc_channel_FF.lib" }
report = "build/signoff/btc_channel_9600/report.json"

# Testbench at the base grade's full rate
# The grade's bench is the locked testbench with only the full-rate period
# set to 833.3 ps, in its clock and in the memory controller model's phase and
# period checks (checks/grade_bench writes the copy into the build), so that
# the grade's clock is applied and power is taken at the grade's rate. The
# locked testbench itself, at 937.5 ps, runs the workload and the rate switch
# on the grade's design as an extra bench.
[[extra_bench]]
top = "btc_top_tb"
files = ["tb/common/btc_ref_pkg.sv", "tb/common/mem_ctrl_model.sv", "tb/top/top_bench_pkg.sv", "tb/top/top_port_monitor.sv", "tb/top/btc_top_tb.sv"]
plusargs = ["+test=workload", "+test=rate"]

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
max = 1.8
