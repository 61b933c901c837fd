# Flat timing at full rate

source sdc/btc_top/grade.sdc

# Create the pin clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
foreach channel {0 1 2 3} {
  create_clock -name mem_hi$channel -period $full_period [get_ports mem${channel}_hi_clk]
  create_clock -name mem_lo$channel -period 1250 [get_ports mem${channel}_lo_clk]
}

# Create the channel clocks
# Each partition's ch_clk is generated at its clock switch output, as at its own level, with the top's memK_hi_clk port as source. The forwarded clock on memK_clk then follows ch_clkK, in place of the top's combinational copy of memK_hi_clk.
foreach channel {0 1 2 3} {
  set merge [get_pins u_channel$channel/u_clock_switch?u_merge/Y]
  create_generated_clock -name ch_clk$channel -source [get_ports mem${channel}_hi_clk] -master_clock mem_hi$channel -divide_by 1 -combinational $merge
  create_generated_clock -name ch_clk_out$channel -source $merge -master_clock ch_clk$channel -divide_by 1 [get_ports mem${channel}_clk]
}

# Set the uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -setup $full_setup_uncertainty [get_clocks {mem_hi* ch_clk*}]
set_clock_uncertainty -setup 38 [get_clocks mem_lo*]
set_clock_uncertainty -hold 10 [all_clocks]

# Select the mode
# Scan is off and the tester clock is idle in functional use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
# The reduced-rate gate in each clock switch stays closed at full rate. This replaces the top's disabled arcs on the partitions' views, which have no meaning on a linked netlist.
foreach channel {0 1 2 3} {
  set_case_analysis 0 [get_pins u_channel$channel/u_clock_switch?u_gate_lo?u_icg/ENA]
}

# Give the resets a start clock
# The input delay only lets the timer reach the reset paths, and the shared bound replaces their timing.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n ch_rst_n*}]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

source [file join [file dirname [info script]] flat_common.sdc]
source [file join [file dirname [info script]] flat_functional.sdc]

# Time the memory ports
foreach channel {0 1 2 3} {
  set memory_inputs [get_ports "mem${channel}_cmd_ready mem${channel}_wdata_ready mem${channel}_rdata_valid mem${channel}_rdata_id* mem${channel}_rdata\[*\] mem${channel}_wdone mem${channel}_rate_ack"]
  set memory_outputs [get_ports "mem${channel}_cmd_valid mem${channel}_cmd_write mem${channel}_cmd_id* mem${channel}_cmd_addr* mem${channel}_wdata_valid mem${channel}_wdata\[*\] mem${channel}_rate"]
  set forwarded [at_mean_arrival ch_clk_out$channel]
  set_input_delay {*}$forwarded -max $full_port_budget $memory_inputs
  set_input_delay {*}$forwarded -min 0 $memory_inputs
  set_output_delay {*}$forwarded -max $full_port_budget $memory_outputs
  set_output_delay {*}$forwarded -min 0 $memory_outputs
}
