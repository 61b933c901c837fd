# Channel partition for the flow

source [file join [file dirname [info script]] func_full.sdc]

# Free the scan controls
# The scan controls and the tester clock are freed so that placement and repair also see the paths that shift uses. The controls get a start clock and a bound only, because shift is judged in its own mode.
set scan_controls [get_ports {scan_mode scan_en}]
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
set_input_delay 0 -clock core_clk $scan_controls
set_max_delay 1000 -ignore_clock_latency -from $scan_controls
set_false_path -hold -from $scan_controls

# Separate the tester clock from the functional clocks
# The switch passes scan_clk only with scan_mode high, when neither functional clock reaches a register.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk ch_clk ch_clk_out}]

