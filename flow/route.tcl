# Routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_repair_corners cts
estimate_parasitics -placement
add_repair_modes {estimate_parasitics -placement}
set reports $results/reports
file mkdir $reports

# Count the router's violations from its report
# The check itself returns nothing, so the markers in its report are counted,
# and a missing report fails the stage too.
proc check_routing {name} {
  global reports
  set report $reports/$name.rpt
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "the routing check wrote no report $report"
  }
  set stream [open $report]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$violations > 0} {
    error "$violations routing violations remain (reports/$name.rpt)"
  }
  puts "Routing check: no violations ($name)"
}

# Set the layers
# Clock nets above the leaves keep to M4 and up, where the tree was priced.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve room on each layer
# M2 carries the cells' pin access and the rails' vias, so it gets the
# largest cut.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# The router keeps a route that uses the reserved room and only notes it, so
# the markers of its congestion report are counted and any overflow stops the
# stage here, ahead of detailed routing.
file delete $reports/congestion.rpt
global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
  -congestion_report_file $reports/congestion.rpt \
  -guide_file $results/route.guide
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set stream [open $reports/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges (reports/congestion.rpt)"
}
puts "Global route: no overflow"
estimate_parasitics -global_routing
report_corners global_route

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_corners global_route_repair

# Route in detail
# The time limit stops a route that does not converge, and any violation
# left fails the stage.
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(DETAILED_ROUTE_SECONDS) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -skip_antennas -verbose 1
finish_route

# Route the violating nets again
# A few violations can stay at a macro pin that a late hold buffer reaches.
# The wires of every net that the report names are taken out and routed
# anew, up to three times, and whatever is left fails the stage below.
set block [ord::get_db_block]
for {set round 1} {$round <= 3 && [file exists $reports/route_drc.rpt]} {incr round} {
  set stream [open $reports/route_drc.rpt]
  set text [read $stream]
  close $stream
  set names [lsort -unique [regexp -all -inline -line {net:[^\s]+} $text]]
  set rerouted 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  if {$rerouted == 0} {
    break
  }
  puts "Routing round $round: routing $rerouted nets again"
  detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(DETAILED_ROUTE_SECONDS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -skip_antennas -verbose 1
  finish_route
}
check_routing route_drc

# Repair on the extracted wires
# The memory inputs carry hold padding of up to 290 ps at FF, which the slow
# corner's wires can push over setup, so timing is repaired once more on the
# routed layout.
set_extraction_rules_file $::env(RCX_RULES)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -skip_antennas \
  -route_args [list -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)]
set_dont_use $::env(HOLD_DELAY_CELLS)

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

# Time the extracted layout
save_stage route
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners route
report_clock_tree route [lindex $::env(REPAIR_CORNERS) 0] $::env(REPORT_CLOCKS)
