# Read-back session of one level's views

set kind $::env(VIEWS_CHECK_KIND)
set folder $::env(VIEWS_CHECK_DIR)
set design $::env(DESIGN)

proc say {text} {
  puts "views_check $::design $::kind: $text"
  flush stdout
}

# Read the abstract into the router
if {$kind eq "lef"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  foreach lef $::env(VIEWS_CHECK_PARTITION_LEFS) {
    read_lef $lef
  }
  read_lef $folder/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$folder/$design.lef holds no macro $design"
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  say "result lef [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signals"
  exit 0
}

# Read the timing models into the timer
if {$kind eq "lib"} {
  foreach lib $::env(VIEWS_CHECK_LIBS) {
    read_liberty $lib
    set library [file rootname [file tail $lib]]
    if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
      error "$lib holds no cell $design"
    }
    say "result lib [file tail $lib] [llength [get_lib_pins -quiet $library/$design/*]]"
  }
  exit 0
}

# Read libraries, netlist, parasitics and constraints into the timer
set mode $::env(VIEWS_CHECK_MODE)
set corner $::env(VIEWS_CHECK_CORNER)
foreach lib $::env(VIEWS_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $folder/$design.v
link_design $design
read_sdc $::env(VIEWS_CHECK_SDC)
say "read $::env(VIEWS_CHECK_SDC)"

# Read the parasitics after the constraints
# A port load set after the parasitics is timed wrongly until they are read again.
read_spef $folder/${design}_$corner.spef
say "read $folder/${design}_$corner.spef"

# Count loaded drivers without parasitics
# A driver whose net has no cell input, such as an open half adder output, needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $::env(VIEWS_CHECK_OUT)/${design}_${mode}_${corner}_annotation.rpt w]
puts $stream $annotation
close $stream
set section ""
set missing 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set section missing
  } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[string trim $line] ne "" && $section eq "partial"} {
    incr partial
  } elseif {[string trim $line] ne "" && $section eq "missing"} {
    set pin [get_pins -quiet [string trim $line]]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet [string trim $line]]}]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
    }
  }
}

# Report the worst slack
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -format full_clock_expanded > $::env(VIEWS_CHECK_OUT)/${design}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded > $::env(VIEWS_CHECK_OUT)/${design}_${mode}_${corner}_hold.rpt
say "result timing $mode $corner [llength [all_clocks]] [format %.2f $setup] [format %.2f $hold] $missing $partial"
