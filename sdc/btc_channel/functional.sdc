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

# Bound every path between the two functional clocks
# core_clk and ch_clk are asynchronous. Besides the synchroniser inputs above, the only paths between them are chain links through the lockup latches, which carry data only in shift, where every register runs on scan_clk and the shift mode times them. They are bounded like any other crossing, and their hold checks are dropped.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks core_clk]
