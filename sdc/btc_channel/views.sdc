# Channel partition for its timing views

source [file join [file dirname [info script]] grade.sdc]

# Create the pin clocks
# No clock is generated at the switch and neither gate is held closed, so both memory clocks and the tester clock reach the channel registers. The view then holds the arcs of every mode, and the top keeps those of its mode.
create_clock -name mem_hi -period $full_period [get_ports mem_hi_clk]
create_clock -name mem_lo -period 1250 [get_ports mem_lo_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Derate the paths inside
# The view carries the partition's own derates, because the top cannot reach the paths inside its setup and hold checks.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_masters [get_lib_cells {*/fakeram7_64x21 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters
