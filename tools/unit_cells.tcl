# Cells by unit

# The level is synthesised once more with its units kept as modules, only to
# count their cells. Kept borders stop some optimisation, so the sum is a few
# percent over the flat netlist's count.
set design $::env(DESIGN)
set folder $::env(RESULTS_DIR)/units
file mkdir $folder
set_thread_count $::env(THREADS)

# Read the libraries and use the rules of the level's synthesis
source $::env(TOOLS_DIR)/synth_setup.tcl

# Keep the units
set_keep_hierarchy $::env(UNIT_MODULES)

# Read the RTL
set rtl_options [list -top $design]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $design
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize
report_results > $folder/results.txt
report_cell_usage > $folder/cell_usage.txt

# Sum the cells and registers of each unit
# Variants of one module (name$v1, name__hash$1) are added together, and
# the summary of the whole hierarchy is left out.
set stream [open $folder/cell_usage.txt]
set text [read $stream]
close $stream
set cells [dict create]
set registers [dict create]
set module ""
foreach line [split $text "\n"] {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [regsub {(__[0-9a-f]+)?(\$v?\d+)?$} $name ""]
    if {$name eq "design hierarchy"} {
      set module ""
    }
    continue
  }
  if {$module eq ""} {
    continue
  }
  if {[regexp {^\s+(\d+)\s+\S+ cells$} $line -> count]} {
    dict incr cells $module $count
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+(DFF\S*|SDF\S*|DHL\S*|DLL\S*)$} $line -> count]} {
    dict incr registers $module $count
  }
}
if {[dict size $cells] == 0} {
  error "no module counts in $folder/cell_usage.txt"
}
set stream [open $folder/units.txt w]
set total 0
foreach module [lsort [dict keys $cells]] {
  set count [dict get $cells $module]
  set flops [expr {[dict exists $registers $module] ? [dict get $registers $module] : 0}]
  puts $stream [format "%-24s %7d cells %6d registers" $module $count $flops]
  incr total $count
}
puts $stream [format "%-24s %7d cells" total $total]
close $stream
puts "Cells by unit in $folder/units.txt"
