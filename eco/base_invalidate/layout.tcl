# Set-base change on the routed partition

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing_checks.tcl
set ::clock_tree_built 1
load_repair_corners start
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each cell's master and place ahead of the change
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Take the fill out, so that the new cells find room
remove_fillers

# Take on the target netlist
# The cells and wires that still serve stay, and the new registers are
# hung on the clock tree leaves beside them.
use_extraction_rules $::env(RCX_RULES)
add_repair_modes {estimate_parasitics -placement}
set_routing_resources
take_changed_netlist $results/target.v

# Give the new base gate the clock branch of the old one
# The old gate clocked the base register from a leaf of the ch_clk tree
# through one tree buffer, and now clocks the staged base. The new gate takes
# the same leaf, the old gate's cell, a copy of that buffer and a place beside
# the old gate, so that the base register keeps its clock arrival. The frozen
# layout's repair may have made the old gate LVT, and an RVT gate in its place
# came 11 ps later at SS.
global_route -start_incremental
set old_gate [$block findInst $::env(ECO_OLD_GATE)]
set new_gate [$block findInst $::env(ECO_NEW_GATE)]
if {$old_gate eq "NULL" || $new_gate eq "NULL"} {
  error "the clock gates $::env(ECO_OLD_GATE) and $::env(ECO_NEW_GATE) are not both in the layout"
}
set leaf [[$old_gate findITerm CLK] getNet]
set tree_buffer ""
foreach iterm [[[$old_gate findITerm GCLK] getNet] getITerms] {
  if {[[$iterm getInst] getMaster] ne [$old_gate getMaster] && [$iterm isInputSignal]} {
    set tree_buffer [$iterm getInst]
  }
}
if {$tree_buffer eq ""} {
  error "no tree buffer follows $::env(ECO_OLD_GATE)"
}
[$new_gate findITerm CLK] disconnect
[$new_gate findITerm CLK] connect $leaf
$new_gate swapMaster [$old_gate getMaster]
lassign [$old_gate getLocation] x y
$new_gate setLocation $x [expr {$y + [[$old_gate getMaster] getHeight]}]
$new_gate setPlacementStatus PLACED
set buffer_location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.54}]]
insert_buffer -buffer_cell [[$tree_buffer getMaster] getName] \
  -net [[$new_gate findITerm GCLK] getNet] -location $buffer_location \
  -buffer_name clkbuf_base_take -net_name clknet_base_take
detailed_placement
check_placement -verbose

# Mend slew and capacitance where the change added load
# A miss left to the repair on extracted wires would make it pad every
# narrow hold path of the partition as well.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route the change and mend its timing on extracted wires
detailed_route -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)
mend_routing
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_extracted_timing $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
  $::env(DETAILED_ROUTE_SECONDS)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_route -check_only -output_drc $reports/change_drc.rpt
reroute_violations change_drc
check_routing change_drc

# Fill the rows again and check the layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_routing change_fill_drc
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults remain"
}
check_supplies
save_stage final
write_verilog $results/final.v

# Time the changed layout
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners final

# Record what the change did
set added [dict create]
set resized [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    continue
  }
  if {![dict exists $before $name]} {
    dict incr added $master
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if {$old_master ne $master} {
    dict incr resized "$old_master -> $master"
  }
  if {$old_location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [dict create]
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    dict incr removed [lindex [dict get $before $name] 0]
  }
}
set stream [open $reports/change.rpt w]
set report [open $reports/final.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^final \S+: } $line]} {
    puts $stream $line
  }
}
close $report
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
puts $stream "Cells moved: $moved"
close $stream
puts "Change record in $reports/change.rpt"
