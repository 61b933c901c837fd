# Channel partition in scan shift

source [file join [file dirname [info script]] grade.sdc]

# Create the pin clocks
# The top feeds the tester clock to both scan_clk and core_clk in shift, so one clock is created on both pins.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
# The clock switch's enable flops and their synchronisers stay on the memory clocks in shift.
create_clock -name mem_hi -period $full_period [get_ports mem_hi_clk]
create_clock -name mem_lo -period 1250 [get_ports mem_lo_clk]

# Create the channel clocks
# ch_clk is created at the switch output so that only the tester clock reaches the channel registers.
create_generated_clock -name ch_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -combinational [get_pins -hierarchical *u_clock_switch?u_merge/Y]
create_generated_clock -name ch_clk_out -source [get_pins -hierarchical *u_clock_switch?u_merge/Y] -master_clock ch_clk -divide_by 1 [get_ports mem_clk]

# Set the uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Select the mode
# Every chain shifts, and the tester holds the resets released.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n ch_rst_n}]

source [file join [file dirname [info script]] common.sdc]

# Time the core side and the chain ends on the tester clock
set shift_inputs [get_ports {req_valid req_data* rsp_ready scan_in*}]
set shift_outputs [get_ports {req_ready rsp_valid rsp_data* scan_out*}]
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 5000 $shift_inputs
set_input_delay {*}$tester -min 0 $shift_inputs
set_output_delay {*}$tester -max 5000 $shift_outputs
set_output_delay {*}$tester -min 0 $shift_outputs

# Time the memory port on the forwarded clock
# The controller runs its side of the port on mem_clk in shift too, where mem_clk carries the tester clock, so the port counts from that pin as in the functional modes.
set memory_inputs [get_ports {mem_cmd_ready mem_wdata_ready mem_rdata_valid mem_rdata_id* mem_rdata[*] mem_wdone mem_rate_ack}]
set memory_outputs [get_ports {mem_cmd_valid mem_cmd_write mem_cmd_id* mem_cmd_addr* mem_wdata_valid mem_wdata[*] mem_rate}]
set forwarded [at_mean_arrival ch_clk_out]
set_input_delay {*}$forwarded -max 5000 $memory_inputs
set_input_delay {*}$forwarded -min 0 $memory_inputs
set_output_delay {*}$forwarded -max 5000 $memory_outputs
set_output_delay {*}$forwarded -min 0 $memory_outputs
