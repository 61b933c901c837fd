# Flat timing in scan shift

source sdc/btc_top/grade.sdc

# Create the pin clocks
# The top's test mux passes scan_clk to the core_clk tree, so the partitions' core_clk pins carry it without a clock of their own.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The clock switches keep their enable flops and synchronisers on the memory clocks in shift.
foreach channel {0 1 2 3} {
  create_clock -name mem_hi$channel -period $full_period [get_ports mem${channel}_hi_clk]
  create_clock -name mem_lo$channel -period 1250 [get_ports mem${channel}_lo_clk]
}

# Create the channel clocks
# Each partition's ch_clk is generated at its clock switch output from the top's scan_clk port, so only the tester clock reaches the channel registers. The top's disabled arcs on the partitions' views are not needed here.
foreach channel {0 1 2 3} {
  set merge [get_pins u_channel$channel/u_clock_switch?u_merge/Y]
  create_generated_clock -name ch_clk$channel -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -combinational $merge
  create_generated_clock -name ch_clk_out$channel -source $merge -master_clock ch_clk$channel -divide_by 1 [get_ports mem${channel}_clk]
}

# Set the uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Select the mode
# Every chain shifts, the functional clocks are held at the test muxes, and the tester holds the resets released.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk reg_clk}]
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n ch_rst_n*}]

source [file join [file dirname [info script]] flat_common.sdc]

# Load the output pins
set_load 10.0 [all_outputs]

# Time the lanes, the register port and the chain ends on the tester clock
set shift_inputs [get_ports {host*_req_valid host*_req_data* host*_rsp_ready dev*_req_valid dev*_req_data* dev*_rsp_ready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set shift_outputs [get_ports {host*_req_ready host*_rsp_valid host*_rsp_data* dev*_req_ready dev*_rsp_valid dev*_rsp_data* reg_ack reg_rdata* reg_error scan_out*}]
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 5000 $shift_inputs
set_input_delay {*}$tester -min 0 $shift_inputs
set_output_delay {*}$tester -max 5000 $shift_outputs
set_output_delay {*}$tester -min 0 $shift_outputs

# Time the memory ports on their forwarded clocks, as the top's shift constraints do
foreach channel {0 1 2 3} {
  set memory_inputs [get_ports "mem${channel}_cmd_ready mem${channel}_wdata_ready mem${channel}_rdata_valid mem${channel}_rdata_id* mem${channel}_rdata\[*\] mem${channel}_wdone mem${channel}_rate_ack"]
  set memory_outputs [get_ports "mem${channel}_cmd_valid mem${channel}_cmd_write mem${channel}_cmd_id* mem${channel}_cmd_addr* mem${channel}_wdata_valid mem${channel}_wdata\[*\] mem${channel}_rate"]
  set forwarded [at_mean_arrival ch_clk_out$channel]
  set_input_delay {*}$forwarded -max 5000 $memory_inputs
  set_input_delay {*}$forwarded -min 0 $memory_inputs
  set_output_delay {*}$forwarded -max 5000 $memory_outputs
  set_output_delay {*}$forwarded -min 0 $memory_outputs
}
