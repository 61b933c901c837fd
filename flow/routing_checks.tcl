# Routing resources and checks

# Set the routing layers and the room reserved on each
# Clock nets above the leaves keep to M4 and up, where the tree was priced.
# M2 carries the cells' pin access and the rails' vias, so it gets the
# largest cut.
proc set_routing_resources {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Count the router's violations from its report
# The check itself returns nothing, so the markers in its report are counted,
# and a missing report fails the stage too.
proc check_routing {name} {
  global results
  set report $results/reports/$name.rpt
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

# Route the violating nets again
# A few violations can stay at a macro pin that a late hold buffer reaches.
# The wires of every net that the report names are taken out and routed
# anew, up to three times, and whatever is left fails check_routing.
proc reroute_violations {name} {
  global results
  set report $results/reports/$name.rpt
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3 && [file exists $report]} {incr round} {
    set stream [open $report]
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
    detailed_route -output_drc $report -droute_time_limit $::env(DETAILED_ROUTE_SECONDS) \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -skip_antennas -verbose 1
    mend_routing
  }
}
