# Hold cells by endpoint group

source $::env(FLOW_DIR)/common.tcl
set stage [expr {[info exists ::env(HOLD_REPORT_STAGE)] ? $::env(HOLD_REPORT_STAGE) : "final"}]
load_stage $stage
set block [ord::get_db_block]

# Name the group of a pin or port
# Ports are grouped by their base name, instance pins by the instance's
# first level of hierarchy and the pin's role.
proc port_group {name} {
  return "port [regsub {\[\d+\]$} $name {}]"
}

proc instance_group {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro [regsub {\.[^.]*$} $name {}]"
  }
  set parts [split $name .]
  if {[llength $parts] > 1} {
    return "logic [lindex $parts 0]"
  }
  return "logic (top)"
}

proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# Port buffers are looked through, so that their ports name the group
proc is_port_buffer {inst} {
  return [regexp {^(input|output)\d+$} [$inst getName]]
}

# Walk back from a hold cell to the driver of its chain
proc chain_source {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [port_group [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {![is_hold_cell $driver] && ![is_port_buffer $driver]} {
      return [instance_group $driver]
    }
    set inst $driver
  }
}

# Walk forward from a hold cell to the sinks of its chain
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend sinks [port_group [$bterm getName]]
      }
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
          continue
        }
        set next [$sink getInst]
        if {[is_hold_cell $next] || [is_port_buffer $next]} {
          lappend queue $next
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
          lappend sinks "[instance_group $next] (scan in)"
        } else {
          lappend sinks [instance_group $next]
        }
      }
    }
  }
  return [lsort -unique $sinks]
}

# Count the hold cells of each group
set total 0
set area 0
array set count {}
array set group_area {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set key "[chain_source $inst] -> [join [chain_sinks $inst] {, }]"
  incr count($key)
  if {![info exists group_area($key)]} {
    set group_area($key) 0
  }
  set group_area($key) [expr {$group_area($key) + $cell_area}]
  incr total
  set area [expr {$area + $cell_area}]
}

file mkdir $results/reports
set report [open $results/reports/${stage}_hold_cells.rpt w]
set lines {}
foreach key [array names count] {
  lappend lines [list $count($key) $group_area($key) $key]
}
foreach line [lsort -integer -decreasing -index 0 $lines] {
  lassign $line cells cell_area key
  set text [format "%6d %9.2f  %s" $cells $cell_area $key]
  puts $text
  puts $report $text
}
set text [format "hold cells: %d, area %.2f um2" $total $area]
puts $text
puts $report $text
close $report
