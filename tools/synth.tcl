# Synthesis script

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Read the libraries and set the rules
source $::env(TOOLS_DIR)/synth_setup.tcl

# Keep a copy of the RTL as read, which the equivalence check proves against
set snapshot $results/rtl
file delete -force $snapshot
set rtl_files {}
foreach source $::env(RTL_FILES) {
  set folder $snapshot/[file tail [file dirname $source]]
  file mkdir $folder
  file copy $source $folder
  lappend rtl_files $folder/[file tail $source]
}
set list [open $snapshot/files.txt w]
puts $list [join $rtl_files "\n"]
close $list

# Read the RTL
set rtl_options [list -top $design]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$rtl_files
link_design $design

# Keep every instantiated clock gate
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Clock gates instantiated: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesize
file delete -force $results/synth_stages
synthesize -stages $results/synth_stages
report_results
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 5 > $results/synth_timing.txt

# Write the netlist
write_netlist $results/synth.v
