# Channel partition sign-off settings, shared by the frozen design, its ECOs
# and every speed grade

# SRAM macros
# The kit gives their LEF and Liberty. The models are the project's own, because the kit's fakeregfile models have the wrong ports.
[[macro]]
name = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# Port budgets of the core side and of shift
# Derived from the top's budgets in Timing constraints, Port budgets.
[[timing.port]]
name = ["req_*", "rsp_*", "core_clk", "core_rst_n", "ch_rst_n", "scan_*"]
modes = ["func_full", "func_reduced"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.write_gray*", "u_in_fifo.read_gray*", "u_out_fifo.write_gray*", "u_out_fifo.read_gray*"]
reason = "Gray-coded pointers of the crossing FIFOs, which change one bit per step and pass through two-stage synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.hi_enable*", "u_clock_switch.lo_enable*", "u_clock_switch.lo_held*", "u_clock_switch.hi_took_over*", "u_engine.select_lo*"]
reason = "the clock switch's enables, its reset handshake flags and its rate select, each synchronised into the domain that reads it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n"]
reason = "asynchronous resets, released through a synchroniser in each clock domain that they reach"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is 0 in functional use"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes from one clock tree to another"

# Power
# The partition is fed over its M6 supply pins, which needs no sources here.
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_32x46 = 1.0, fakeram7_64x21 = 1.5 }
