# Channel partition sign-off, LPDDR5X-9600 speed grade

include = ["signoff/btc_channel_9600.limits.toml", "signoff/btc_channel_9600.grade.toml", "signoff/btc_channel.setup.toml"]
design = "designs/btc_channel_9600.json"

[files]
synth = "build/grade_9600/btc_channel/synth.v"
def = "build/grade_9600/btc_channel/final.def"
gds = "build/grade_9600/btc_channel/final.gds"

# Testbench at the grade's full rate
# The testbench drives mem_hi_clk at the base grade's 937.5 ps. The same
# bench, with only that period set to 833.3 ps (written by checks/grade_bench
# into the build), runs the workload and the rate switch at the grade, and
# its workload run gives the activity for power and drop.
[[extra_bench]]
top = "btc_channel_tb_9600"
files = ["tb/common/btc_ref_pkg.sv", "tb/common/mem_ctrl_model.sv", "build/grade_9600/tb/btc_channel_tb_9600.sv"]
plusargs = ["+test=hits +grade=9600", "+test=rate +grade=9600"]

[power]
workload = "test=hits +grade=9600"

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
