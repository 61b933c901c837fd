# Shared stage procedures

set results $::env(RESULTS_DIR)

# Liberty files of one corner: cells, SRAMs and the partitions' views
proc corner_libraries {corner} {
  set libs [concat $::env(LIB_$corner) $::env(MACRO_LIB)]
  foreach master $::env(PARTITION_MASTERS) {
    lappend libs $::env(PARTITION_VIEWS)/${master}_$corner.lib
  }
  return $libs
}

proc read_libraries {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  foreach master $::env(PARTITION_MASTERS) {
    read_lef $::env(PARTITION_VIEWS)/$master.lef
  }
}

# Record object queries that find nothing
# Each query command is wrapped once, so that a constraint whose objects are
# all missing stops the stage instead of passing with a warning.
set ::unmatched_queries {}
proc strict_query {command args} {
  set result [uplevel 1 [list ::sta::strict_$command {*}$args]]
  if {[llength $result] == 0 && "-quiet" ni $args} {
    lappend ::unmatched_queries [concat $command $args]
  }
  return $result
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::strict_$command
  catch {rename ::$command ""}
  interp alias {} ::sta::$command {} strict_query $command
  interp alias {} ::$command {} strict_query $command
}

# Read constraints and the margins that the specification adds to them
proc read_constraints {} {
  set ::unmatched_queries {}
  read_sdc $::env(SDC_FILE)
  if {[llength $::unmatched_queries] > 0} {
    error "constraints that match nothing: [join $::unmatched_queries {; }]"
  }
  set ocv $::env(TIMING_DERATE)
  set_timing_derate -early [expr {1.0 - $ocv}]
  set_timing_derate -late [expr {1.0 + $ocv}]

  # Derate the macros, whose views are typical only
  set macro_derate $::env(MACRO_DERATE)
  foreach master $::env(MACROS) {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
      set_timing_derate -cell_delay -early [expr {2.0 - $macro_derate}] $cells
      set_timing_derate -cell_delay -late $macro_derate $cells
    }
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Apply the tool's own settings, which stand apart from the flow
proc apply_tool_settings {} {
  if {$::env(PNR_SETTINGS_TCL) ne ""} {
    source $::env(PNR_SETTINGS_TCL)
  }
}

proc load_stage {name} {
  global results
  read_libraries SS
  read_db $results/$name.odb
  apply_tool_settings
  read_constraints
}

# Save the database, and a DEF for the open tools and sign-off
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  puts "Saved $results/$name.odb and $results/$name.def"
}

# Write the figures that the run table needs
proc report_stage {name} {
  global results
  set report $results/reports/$name.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 20 -slack_max 0 -format end > $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 5 >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_design_area >> $report
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" $name $wns $tns]
  report_design_area
}

# Follow a clock net back through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set net [$input getNet]
      if {$net eq "NULL"} {
        return "undriven"
      }
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "too deep"
}

# Fail on a timing endpoint that no constraint reaches
# The timer's list of unconstrained endpoints also holds forwarded clock ports
# and pins that only a set_max_delay bounds, which both count as constrained.
proc check_constraints {} {
  global results
  set report $results/reports/unconstrained.rpt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set faults {}
  set kind ""
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match "  *" $line]} {
      set kind $line
      continue
    }
    set name [string trim $line]
    if {[string match "*unclocked register*" $kind] && [spare_clock_pin $name]} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $kind]} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1 && [sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
      }
      set pin [expr {[llength $port] == 1 ? $port : [get_pins -quiet $name]}]
      if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
        continue
      }
    }
    lappend faults "$kind $name"
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] "\n"]
    error "[llength $faults] endpoints or clock pins have no constraint (reports/unconstrained.rpt)"
  }
  puts "Constraints: every endpoint is timed or bounded"
}

# Name the group of a register
# A register belongs to its module instance. Registers of a generate bank
# (a path that ends in g_NAME[N]) form one group for the bank.
proc register_group {name} {
  set parts [split [regsub -all {\\} $name {}] .]
  set path [lrange $parts 0 end-1]
  if {[llength $path] == 0} {
    return "(top)"
  }
  set last [lindex $path end]
  if {[regexp {^(g_\w+)\[\d+\]$} $last -> bank]} {
    lset path end "$bank\[*\]"
  }
  return [join $path .]
}

# A spare flop's clock pin, held by a tie cell of its own cluster
# Spare flops (flow/spares.tcl) have their clock tied, so the timer lists them
# as unclocked registers. Only the clock pin of a cell named as a spare flop,
# on a net that a tie cell of the same cluster drives, is exempt.
proc spare_clock_pin {name} {
  if {![regexp {^(spare_c\d+)_flop_\d+/CLK$} $name -> tag]} {
    return 0
  }
  set block [ord::get_db_block]
  set inst [$block findInst [lindex [split $name /] 0]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match ${tag}_lo* [$net getName]]} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![string match ${tag}_tieL_* [[$iterm getInst] getName]] ||
          ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers == 1 && [llength [$net getBTerms]] == 0}]
}

# Fail on a macro that is not fixed, lies outside the core or overlaps another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros: [llength $boxes] fixed inside the core, none overlapping"
}

# Fail on a supply pin without a net, or a supply net that is not whole
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins have no net, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
