# Synthesis script

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(LIB_SS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB) {
  read_liberty $lib
}
foreach master $::env(PARTITION_MASTERS) {
  read_liberty $::env(PARTITION_VIEWS)/${master}_SS.lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach master $::env(PARTITION_MASTERS) {
  read_lef $::env(PARTITION_VIEWS)/$master.lef
}
flow_source $::env(SET_RC_TCL)

# Bar cells
set_dont_use $::env(DONT_USE_CELLS)

# Set register and polarity rules
# Registers stay as written so that the sign-off RTL check and the equivalence
# check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name tie cells
foreach tie $::env(TIE_CELLS) {
  lassign [split $tie /] cell pin
  if {[string match TIEHI* $cell]} {
    set_tie_cells -high [list $cell $pin]
  } else {
    set_tie_cells -low [list $cell $pin]
  }
}
set_layout_estimate -no_port_buffers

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
