# Leakage recovery

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_repair_corners eco
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# Time the extracted layout in every repair mode
use_extraction_rules $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
add_repair_modes {extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing}
set margin [expr {$::env(LEAKAGE_SETUP_MARGIN) * 1.0}]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]

# Count cells by threshold voltage
proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}
set counts_before [vt_counts]

# Collect the logic cells that may change threshold
# Registers, latches, clock gates and every cell that a clock passes (the
# tree, the switch and the forwarded clock's port buffer) keep their cells,
# because the clock timing was balanced and proved with them.
# Delay cells, ties and fill have no faster twin in use.
set fixed_masters {DFF* SDF* DLL* DHL* ICG* HB* TIE* FILLER* DECAP* TAPCELL*}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    continue
  }
  set skip 0
  foreach pattern $fixed_masters {
    if {[string match $pattern $master]} {
      set skip 1
    }
  }
  if {$skip || [string match clk* $name] || [string match *u_clock_switch* $name]
      || [$inst isDoNotTouch]} {
    continue
  }
  set cell [get_cells -quiet $name]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set slack [get_property [lindex $outputs 0] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    set slack 1e6
  }
  lappend candidates [list $name $base $vt $slack]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "Leakage recovery: [llength $candidates] LVT and SLVT logic cells, setup margin $margin ps"

# Worst setup slack through a cell and through the drivers of its inputs
# A slower cell loads its drivers otherwise, which moves the paths to their
# other loads as well, and a driver's slack covers those.
proc cell_slack {name} {
  set pins [get_pins -of_objects [get_cells $name]]
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == input"]] {
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap each cell to the slowest twin that keeps the margin
# The cells with the most slack go first. A swap stands only if every pin of
# the cell keeps the setup margin in every mode and corner; otherwise the
# faster twin is tried, and the cell keeps its own master if none serves.
set swaps [dict create]
foreach candidate $candidates {
  lassign $candidate name base vt slack
  if {$slack < $margin} {
    continue
  }
  set original ${base}_ASAP7_75t_$vt
  set tries [list ${base}_ASAP7_75t_R]
  if {$vt eq "SL"} {
    lappend tries ${base}_ASAP7_75t_L
  }
  foreach master $tries {
    set lib_cell [get_lib_cells -quiet */$master]
    if {[llength $lib_cell] == 0} {
      continue
    }
    replace_cell [get_cells $name] [lindex $lib_cell 0]
    if {[cell_slack $name] >= $margin} {
      dict incr swaps "$original -> $master"
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
  }
}

# Check that timing and limits held
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set slew_after [sta::max_slew_violation_count]
set capacitance_after [sta::max_capacitance_violation_count]
if {$slew_after > $slew_before || $capacitance_after > $capacitance_before} {
  error "leakage recovery left $slew_after slew and $capacitance_after capacitance misses"
}
# A swap also moves the wire delays beside the cell by a fraction of a
# picosecond, which the pins that it checks do not all see, so the worst
# setup slack may end up to 1 ps under the margin.
if {$setup_after < min($setup_before - 0.05, $margin - 1.0)} {
  error [format "leakage recovery took setup from %.1f to %.1f ps" $setup_before $setup_after]
}
if {$hold_after < $hold_before - 0.05} {
  error [format "leakage recovery took hold from %.1f to %.1f ps" $hold_before $hold_after]
}
save_stage leakage
report_corners leakage

# Record the swaps and the cells by threshold voltage
set counts_after [vt_counts]
set stream [open $reports/leakage_recovery.rpt w]
puts $stream [format "setup margin %.1f ps" $margin]
puts $stream [format "worst setup slack %.1f -> %.1f ps, worst hold slack %.1f -> %.1f ps" \
  $setup_before $setup_after $hold_before $hold_after]
set total 0
foreach {change count} $swaps {
  incr total $count
}
puts $stream "cells swapped: $total"
foreach change [lsort [dict keys $swaps]] {
  puts $stream "  $change [dict get $swaps $change]"
}
foreach vt {R L SL} {
  puts $stream "cells $vt: [dict get $counts_before $vt] -> [dict get $counts_after $vt]"
}
close $stream
puts "Leakage recovery: $total cells swapped, record in $reports/leakage_recovery.rpt"
