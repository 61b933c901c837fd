# Channel partition at full rate

source [file join [file dirname [info script]] grade.sdc]

# Create the pin clocks
create_clock -name mem_hi -period $full_period [get_ports mem_hi_clk]
create_clock -name mem_lo -period 1250 [get_ports mem_lo_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Create the channel clocks
# ch_clk is created at the switch output so that only the selected source reaches the channel registers.
create_generated_clock -name ch_clk -source [get_ports mem_hi_clk] -master_clock mem_hi -divide_by 1 -combinational [get_pins -hierarchical *u_clock_switch?u_merge/Y]
create_generated_clock -name ch_clk_out -source [get_pins -hierarchical *u_clock_switch?u_merge/Y] -master_clock ch_clk -divide_by 1 [get_ports mem_clk]

# Set the uncertainty
set_clock_uncertainty -setup $full_setup_uncertainty [get_clocks {mem_hi ch_clk ch_clk_out}]
set_clock_uncertainty -setup 38 [get_clocks mem_lo]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Select the mode
# Scan is off and the tester clock is idle in functional use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
# The reduced-rate gate in the clock switch stays closed at full rate.
set_case_analysis 0 [get_pins -hierarchical *u_clock_switch?u_gate_lo?u_icg/ENA]

# Give the resets a start clock
# The input delay only lets the timer reach the reset paths, and the shared bound replaces their timing.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ch_clk [get_ports ch_rst_n]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] functional.sdc]

# Time the memory port
# The top's budget is widened by its port buffers, by the data buffer and the forwarded clock's buffer on inputs and by their mismatch on outputs.
set memory_inputs [get_ports {mem_cmd_ready mem_wdata_ready mem_rdata_valid mem_rdata_id* mem_rdata[*] mem_wdone mem_rate_ack}]
set memory_outputs [get_ports {mem_cmd_valid mem_cmd_write mem_cmd_id* mem_cmd_addr* mem_wdata_valid mem_wdata[*] mem_rate}]
set forwarded [at_mean_arrival ch_clk_out]
set_input_delay {*}$forwarded -max $full_input_budget $memory_inputs
set_input_delay {*}$forwarded -min 0 $memory_inputs
set_output_delay {*}$forwarded -max $full_output_budget $memory_outputs
set_output_delay {*}$forwarded -min 0 $memory_outputs
