# Partition abstract for one corner

source $::env(FLOW_DIR)/common.tcl
set corner $::env(ABSTRACT_CORNER)
set folder $results/abstract
file mkdir $folder

# Copy the constraints without their driving cells
# A driving cell from the slow library would count its delay into every arc
# of every corner's model, and would hide hold at the top. The whole folder is
# copied because its files source each other.
set copies $folder/sdc
file mkdir $copies
foreach file [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set source [open $file]
  set text [string map {"\\\n" " "} [read $source]]
  close $source
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set copy [open $copies/[file tail $file] w]
  puts $copy [join $kept "\n"]
  close $copy
}
set constraints $copies/$::env(VIEWS_SDC)

# Read the partition at this corner alone
# From the routed database the clocks are propagated over the extracted wires,
# so every arc carries the partition's own clock insertion. The placed
# database gives an early view on estimated wires and ideal clocks.
read_libraries $corner
read_db $results/$::env(ABSTRACT_STAGE).odb
apply_tool_settings
read_sdc $constraints
source $::env(SET_RC_TCL)
if {$::env(ABSTRACT_STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  use_extraction_rules $::env(RCX_RULES)
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# Derate the macros inside, whose views are typical only
foreach master $::env(MACROS) {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] > 0} {
    set_timing_derate -cell_delay -early [expr {2.0 - $::env(MACRO_DERATE)}] $cells
    set_timing_derate -cell_delay -late $::env(MACRO_DERATE) $cells
  }
}

# Write the views
write_timing_model -library_name $::env(DESIGN)_$corner $folder/$::env(DESIGN)_$corner.lib
if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN).lef
}
puts "Wrote the $corner view of $::env(DESIGN)"
