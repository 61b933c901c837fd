# Room for a spare fix by register group

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_repair_corners final
use_extraction_rules $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the clock gate ahead of a register, through the tree's buffers
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Measure one spare stage at SS
# Design cells of the spares' logic masters are timed on the extracted
# layout. A stage is the cell's delay from its latest input where its output
# wire is short (under 5 um to every load).
set logic_masters {}
foreach item $::env(SPARE_CELLS) {
  lassign [split $item :] kind master
  if {$kind ni {flop delay}} {
    lappend logic_masters $master
  }
}
set stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $logic_masters || [string match spare_* [$inst getName]]} {
    continue
  }
  set output ""
  set latest ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [list $iterm $arrival]
    } elseif {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$output eq "" || $latest eq ""} {
    continue
  }
  lassign $output iterm arrival
  lassign [centre $inst] x0 y0
  set short 1
  foreach other [[$iterm getNet] getITerms] {
    lassign [centre [$other getInst]] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) >= 5.0} {
      set short 0
    }
  }
  if {$short} {
    lappend stages [expr {$arrival - $latest}]
  }
}
if {[llength $stages] < 20} {
  error "spare_room: too few timed cells of the spare masters with short wires ([llength $stages])"
}
set stages [lsort -real $stages]
set stage_ps [lindex $stages [expr {int(0.9 * ([llength $stages] - 1))}]]

# Price the wire to a cluster and back
# A fix runs a wire of the cluster's distance out to the spare and one back,
# each driven by a cell of the spare logic kinds' median drive (the x1
# gates), on the placement estimate's signal layers at SS (Elmore:
# 0.69 R c L + 0.38 r c L^2).
estimate_parasitics -placement
set scene [sta::cmd_scene]
set r_wire [expr {[rsz::wire_signal_resistance $scene] * 1e-6}]
set c_wire [expr {[rsz::wire_signal_capacitance $scene] * 1e-6}]
set drives {}
foreach master $logic_masters {
  foreach port [get_lib_pins -quiet *_SS_*/$master/*] {
    if {[get_property $port direction] eq "output"} {
      lappend drives [expr {[get_property $port drive_resistance] * 1e3}]
    }
  }
}
if {[llength $drives] == 0} {
  error "spare_room: no output pins of the spare masters in the libraries"
}
set r_drive [lindex [lsort -real $drives] [expr {[llength $drives] / 2}]]
if {$r_wire <= 0 || $c_wire <= 0 || $r_drive <= 0} {
  error "spare_room: no wire or drive figures (r $r_wire, c $c_wire, R $r_drive)"
}
# Delay of a fix at a distance d um: 2 (a d + b d^2) ps
set linear [expr {0.69 * $r_drive * $c_wire * 1e12}]
set square [expr {0.38 * $r_wire * $c_wire * 1e12}]
set wire_ps_per_um [expr {2.0 * $linear}]
puts [format "spare_room: one stage %.1f ps (90th percentile of %d cells); wire out and back %.3f ps/um + %.5f ps/um2 (drive %.1f kohm, %.1f ohm/um, %.3f fF/um)" \
  $stage_ps [llength $stages] $wire_ps_per_um [expr {2.0 * $square}] [expr {$r_drive / 1e3}] $r_wire [expr {$c_wire * 1e15}]]

# Find each group's worst setup slack at SS
# A gated register's enable is captured at its clock gate, whose own enable
# pin is timed to the gate's earlier clock, so that pin counts for the group.
set margin $::env(SPARE_FIX_MARGIN)
array unset worst
array unset members
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* $name] ||
      [regexp {^(ICG|DLL|DHL)} [$master getName]] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set group [register_group $name]
  lappend members($group) $name
  set iterms [list [$inst findITerm D]]
  set gate [clock_gate $inst]
  if {$gate ne ""} {
    lappend iterms [$gate findITerm ENA]
  }
  foreach iterm $iterms {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
    if {![info exists worst($group)] || $slack < $worst($group)} {
      set worst($group) $slack
    }
  }
}

# Write the room and reach of each group
file mkdir $results/reports
set table [open $results/reports/spare_room.tsv w]
set listing [open $results/reports/spare_room_registers.tsv w]
puts $table "group\tregisters\tworst_slack_ps\tmargin_ps\tstage_ps\twire_ps_per_um\troom_ps\treach_um"
puts $listing "group\tinstance"
set without 0
foreach group [lsort [array names members]] {
  if {![info exists worst($group)]} {
    error "spare_room: no timed register in $group"
  }
  set room [expr {$worst($group) - $margin - $stage_ps}]
  set reach ""
  if {$room > 0} {
    set reach [format %.1f [expr {(-$linear + sqrt($linear ** 2 + 2.0 * $square * $room)) / (2.0 * $square)}]]
  }
  if {$reach eq ""} {
    incr without
  }
  puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.3f\t%.1f\t%s" $group [llength $members($group)] $worst($group) \
    $margin $stage_ps $wire_ps_per_um $room $reach]
  foreach name $members($group) {
    puts $listing "$group\t$name"
  }
}
close $table
close $listing
puts "spare_room: [array size members] register groups, $without without room for a spare stage"
