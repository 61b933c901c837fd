# Stand-alone mode constraints

source $::env(FLOW_DIR)/common.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set folder $results/views
set name ${mode}_$corner

# Read the final layout at one corner
# The port budgets count from the register nearest the mean clock arrival,
# which is another register at each corner. With every corner loaded, one
# register served all three and the top's core_clk ports lost 42 ps of setup
# slack at SS against the sign-off, so each corner gets a file of its own.
read_libraries $corner
read_db $results/final.odb
apply_tool_settings
source $::env(SET_RC_TCL)
use_extraction_rules $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Read the mode after the tree
set ::clock_tree_built 1
set ::unmatched_queries {}
read_sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
if {[llength $::unmatched_queries] > 0} {
  error "constraints that match nothing: [join $::unmatched_queries {; }]"
}

# Write the resolved constraints
write_sdc $folder/$name.sdc
set source [open $folder/$name.sdc]
set text [read $source]
close $source
if {[regexp -line {^\s*(source|proc)\M.*} $text line]} {
  file delete $folder/$name.sdc
  error "the written constraints still depend on another file: $line"
}
set references [regexp -all -line {^set_(input|output)_delay .*-reference_pin} $text]
puts "Wrote $folder/$name.sdc: [llength [all_clocks]] clocks, $references port budgets on a reference pin"
