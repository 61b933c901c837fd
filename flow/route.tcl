# Routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing_checks.tcl
set ::clock_tree_built 1
load_repair_corners cts
estimate_parasitics -placement
add_repair_modes {estimate_parasitics -placement}
set reports $results/reports
file mkdir $reports

set_routing_resources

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
mend_routing
reroute_violations route_drc
check_routing route_drc

# Time the extracted layout
save_stage route
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners route
report_clock_tree route [lindex $::env(REPAIR_CORNERS) 0] $::env(REPORT_CLOCKS)
