# Top shared constraints

source /opt/signoff/sdc.tcl

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs
# The SRAM views are typical only, so their cell delays take 10% each way at every corner.
set sram_masters [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# Drive the input pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Bound the resets
# The resets are asserted without a clock and released through a synchroniser in each domain, so their paths are bounded instead of timed.
set reset_ports [get_ports {core_rst_n reg_rst_n ch_rst_n*}]
set_max_delay 5000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Bound the synchronisers
# The first stage of every synchroniser samples a signal from another clock, so its input is bounded below the core_clk period instead of timed.
set first_stages [get_pins -hierarchical *stages?0?*/D]
set_max_delay 850 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Bound the register port words
# The access word and its answer are held still while the request and acknowledge cross, so their paths are bounded like a synchroniser's.
set held_words [get_cells -hierarchical {*u_register_port?access_write* *u_register_port?access_address* *u_register_port?access_data* *u_register_file?access_read_data* *u_register_file?access_error*}]
set held_takers [get_pins -hierarchical {*u_register_file?held_*/D *u_register_port?reg_rdata*/D *u_register_port?reg_error*/D}]
set_max_delay 850 -ignore_clock_latency -from $held_words -to $held_takers
set_false_path -hold -from $held_words -to $held_takers
