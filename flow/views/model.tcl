# Timing model of one mode at one corner

source $::env(FLOW_DIR)/common.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set folder $results/views

# Copy the constraints without their driving cells
# A driving cell counts its delay into every arc of the model, the clock
# ports' into each clock-to-output and check, so the model is written from
# copies without them. The folder is copied whole because its files source
# each other.
set copies $folder/stamps/model_sdc/${mode}_$corner
file mkdir $copies
foreach file [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set source [open $file]
  set text [string map {"\\\n" " "} [read $source]]
  close $source
  set text [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]

  # Give each pin of a clock created on several pins a clock of its own
  # A model relates every arc of such a clock to its first pin, so in shift
  # the core-side ports would be timed against scan_clk, which the top feeds
  # through a delay cell, instead of core_clk.
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\s*create_clock\s+-name\s+)(\S+)(\s+-period\s+\S+\s+)\[get_ports \{([^\}]+)\}\]\s*$} $line \
        -> head name period ports] && [llength $ports] > 1} {
      lappend lines "$head$name$period\[get_ports [lindex $ports 0]\]"
      foreach port [lrange $ports 1 end] {
        lappend lines "$head${name}_$port$period\[get_ports $port\]"
      }
    } else {
      lappend lines $line
    }
  }
  set copy [open $copies/[file tail $file] w]
  puts $copy [join $lines "\n"]
  close $copy
}

# Read the routed level at this corner alone
read_libraries $corner
read_db $results/final.odb
apply_tool_settings
source $::env(SET_RC_TCL)
use_extraction_rules $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_sdc $copies/$mode.sdc
set_propagated_clock [all_clocks]

# Write the model
set name $::env(DESIGN)_${mode}_$corner
write_timing_model -library_name $name -cell_name $::env(DESIGN) $folder/$name.lib
puts "Wrote the $mode model of $::env(DESIGN) at $corner"
