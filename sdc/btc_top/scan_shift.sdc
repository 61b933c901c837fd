# Top in scan shift

source [file join [file dirname [info script]] grade.sdc]

# Create the pin clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The clock switches in the partitions keep their enable flops and synchronisers on the memory clocks in shift.
foreach channel {0 1 2 3} {
  create_clock -name mem_hi$channel -period $full_period [get_ports mem${channel}_hi_clk]
  create_clock -name mem_lo$channel -period 1250 [get_ports mem${channel}_lo_clk]
}

# Create the forwarded clocks
# Each partition passes the tester clock through its clock switch to memK_clk in shift.
foreach channel {0 1 2 3} {
  create_generated_clock -name ch_clk_out$channel -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -combinational [get_ports mem${channel}_clk]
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

# Keep the partitions' shift arcs
# A partition's view holds the arcs of both rates and of shift, and its channel registers take the tester clock in shift, so the memory clocks' arcs are switched off.
set partitions [get_cells -hierarchical -filter "ref_name == btc_channel" *]
set_disable_timing -from mem_hi_clk $partitions
set_disable_timing -from mem_lo_clk $partitions

source [file join [file dirname [info script]] common.sdc]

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

# Time the memory ports on their forwarded clocks
# Each controller runs its side of the port on memK_clk in shift too, where memK_clk carries the tester clock, so each port counts from that pin as in the functional modes.
foreach channel {0 1 2 3} {
  set memory_inputs [get_ports "mem${channel}_cmd_ready mem${channel}_wdata_ready mem${channel}_rdata_valid mem${channel}_rdata_id* mem${channel}_rdata\[*\] mem${channel}_wdone mem${channel}_rate_ack"]
  set memory_outputs [get_ports "mem${channel}_cmd_valid mem${channel}_cmd_write mem${channel}_cmd_id* mem${channel}_cmd_addr* mem${channel}_wdata_valid mem${channel}_wdata\[*\] mem${channel}_rate"]
  set forwarded [at_mean_arrival ch_clk_out$channel]
  set_input_delay {*}$forwarded -max 5000 $memory_inputs
  set_input_delay {*}$forwarded -min 0 $memory_inputs
  set_output_delay {*}$forwarded -max 5000 $memory_outputs
  set_output_delay {*}$forwarded -min 0 $memory_outputs
}
