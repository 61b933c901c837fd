# Repair corners

# Load a saved stage with the slow and the fast libraries
# Setup is repaired at the slow corner and hold at both, so the stages after
# placement read both corners in one session.
proc load_repair_corners {name} {
  global results
  set corners $::env(REPAIR_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $results/$name.odb
  apply_tool_settings
  set_mode flow
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Add the sign-off modes that repair must also hold
# The flow constraints leave the scan controls free, but the tester's own
# ports (scan_in and the memory inputs in shift) are timed only in the shift
# mode. Each mode gets a scene at every repair corner. The parasitics are
# estimated before its constraints are read, because its port budgets take
# their reference register from the clock arrivals.
proc add_repair_modes {estimate} {
  foreach mode $::env(REPAIR_MODES) {
    set_mode $mode
    foreach corner $::env(REPAIR_CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
    eval $estimate
    read_sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
  }
  set_mode flow
}

# Repair hold with the delay cells
# The memory read data needs about 290 ps of padding at FF, where a buffer
# gives 17 ps, so the HB delay cells that the kit settings bar are freed for
# hold repair alone. Hold repair keeps the setup margin, because without it
# the top's hold cells on the core-side inputs, which shift needs, took the
# setup slack after global routing from +44 ps to +1 ps.
proc repair_hold {} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}[hold_repair_options]
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Print and record the slack of each corner
proc report_corners {name} {
  global results
  set report $results/reports/$name.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 20 -slack_max 0 -format end > $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 20 -slack_max 0 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  foreach scene [sta::scenes] {
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set line [format "%s %s: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
      $name [$scene name] [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
    puts $line
    set stream [open $report a]
    puts $stream $line
    close $stream
  }
  set line [format "%s limits: %d slew, %d capacitance and %d fanout misses" $name \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts $line
  set stream [open $report a]
  puts $stream $line
  close $stream
  report_design_area
}

# Report the latency and skew of the named clocks at one corner
proc report_clock_tree {name corner clocks} {
  global results
  set report $results/reports/${name}_clocks.rpt
  file mkdir [file dirname $report]
  report_clock_latency -clocks $clocks -scenes $corner > $report
  report_clock_skew -clocks $clocks -scenes $corner >> $report
  report_clock_skew -hold -clocks $clocks -scenes $corner >> $report
  report_clock_latency -clocks $clocks -scenes $corner
  report_clock_skew -clocks $clocks -scenes $corner
}
