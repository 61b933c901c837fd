# Channel partition functional ports

# Time the core side
# The top's registers in the spine drive and sample these pins, and take 600 ps of each core_clk cycle.
set core_inputs [get_ports {req_valid req_data* rsp_ready}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data*}]
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 600 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 600 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Bound the scan ports
# The chains carry nothing outside shift, so their ends take a start clock and a bound only.
set_input_delay 0 -clock core_clk [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Drop chain links between the functional clocks
# A chain link from a core_clk register through a lockup latch to a ch_clk register, or back, carries data only in shift, where every register runs on scan_clk and the shift mode times it. In the functional modes the two clocks are asynchronous and the link is not a path.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs] > 0} {
  set_false_path -from [get_clocks core_clk] -to [get_clocks ch_clk] -through $scan_inputs
  set_false_path -from [get_clocks ch_clk] -to [get_clocks core_clk] -through $scan_inputs
}
