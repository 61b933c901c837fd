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

# Testbench at the grade's full rate
# The testbench drives the memK_hi_clk sources at the base grade's 937.5 ps.
# The same bench, with only that period set to 833.3 ps in its package
# (written by checks/grade_bench into the build), runs the workload and the
# rate switch at the grade, and its workload run gives the activity for power
# and drop.
[[extra_bench]]
top = "btc_top_tb"
files = ["tb/common/btc_ref_pkg.sv", "tb/common/mem_ctrl_model.sv", "build/grade_9600/tb/top_bench_pkg.sv", "tb/top/top_port_monitor.sv", "tb/top/btc_top_tb.sv"]
plusargs = ["+test=workload +grade=9600", "+test=rate +grade=9600"]

[power]
workload = "test=workload +grade=9600"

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
