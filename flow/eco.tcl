# Engineering change on the routed layout

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing_checks.tcl
set ::clock_tree_built 1
load_repair_corners route
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# Note each cell's master ahead of the change
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Add the modes that repair must hold
use_extraction_rules $::env(RCX_RULES)
add_repair_modes {estimate_parasitics -placement}

# Repair timing and limits on the extracted wires
# Every miss of setup, hold, slew and capacitance that routing left is
# mended here, with margins of its own, so that a late fix reroutes only the
# nets that it changes. The HB delay cells are freed for hold alone.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_extracted_timing $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
  $::env(DETAILED_ROUTE_SECONDS)
set_dont_use $::env(HOLD_DELAY_CELLS)

# Route again the nets of any violation that the change left
detailed_route -check_only -output_drc $reports/eco_drc.rpt
reroute_violations eco_drc
check_routing eco_drc

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check the routing with the fill in place
check_routing fill_drc
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults remain"
}
save_stage eco

# Time the changed layout
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners eco

# Record what the change did
# Fill is left out of the cell counts, since it is placed here in any case.
set added [dict create]
set resized [dict create]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    continue
  }
  if {![dict exists $masters_before $name]} {
    dict incr added $master
  } elseif {[dict get $masters_before $name] ne $master} {
    dict incr resized "[dict get $masters_before $name] -> $master"
  } else {
    incr kept
  }
}
set removed [dict create]
foreach {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr removed $master
  }
}
# The figures before the change are those of the routing stage.
set stream [open $reports/eco_changes.rpt w]
foreach {stage} {route eco} {
  set report [open $reports/$stage.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp "^$stage \\S+: " $line]} {
      puts $stream $line
    }
  }
  close $report
}
foreach {title counts} [list added $added removed $removed resized $resized] {
  set total 0
  foreach {master count} $counts {
    incr total $count
  }
  puts $stream "Cells $title: $total"
  foreach master [lsort [dict keys $counts]] {
    puts $stream "  $master [dict get $counts $master]"
  }
}
puts $stream "Cells unchanged: $kept"
close $stream
puts "ECO record in $reports/eco_changes.rpt"
