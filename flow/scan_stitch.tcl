# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set new_nets 0

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc is_sync_first_stage {inst} {
  foreach pattern $::env(SYNC_FIRST_STAGE) {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst pin} {
  global block new_nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[incr new_nets]"]
    $iterm connect $net
  }
  return $net
}

# Group the scan flops by the root of their clock tree
set groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  dict lappend groups [clock_source [[$inst findITerm CLK] getNet]] $inst
}

# Order each group along rows, alternating direction, and cut it into pieces
set row_height [expr {int(0.27 * $dbu)}]
proc serpentine {insts} {
  global row_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Move a synchroniser's first stage away from the end of a piece
proc settle_end {piece} {
  set last [expr {[llength $piece] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_sync_first_stage [lindex $piece $index]]} {
      set keep [lindex $piece $index]
      set piece [lreplace $piece $index $index]
      return [linsert $piece end $keep]
    }
  }
  return $piece
}

set group_names [lsort [dict keys $groups]]
set pieces [dict create]
foreach group $group_names {
  set ordered [serpentine [dict get $groups $group]]
  set count [llength $ordered]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    dict set pieces $group $chain [settle_end [lrange $ordered $first $last]]
  }
}

# Remove the tie cells and buffers that drove a scan output, once unread
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        remove_unread $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Put a lockup latch on the link out of one clock tree
# The latch takes the clock of the register or block that launches the link.
proc add_lockup {chain index from_net launch_clock near_inst} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $launch_clock
  lassign [$near_inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return [output_net $latch Q]
}

# Stitch each chain
set report [open $results/scan/placed_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_term [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set head [$in_term getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "$::env(SCAN_IN_PORT)_chain$chain"]
    $in_term connect $head
  }

  # A hardened block on this scan input keeps it and starts the chain
  # The block's scan input stays on the port, as the RTL has it, and the
  # level's own flops follow the block's scan output, which the RTL wires to
  # the scan output port. Only the scan output is rewired.
  set link $head
  set launch_clock ""
  set block_inst ""
  foreach iterm [$head getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set block_inst [$iterm getInst]
      puts $report "$chain\tblock\t[$block_inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  # The block's net takes a name of its own, because a net that keeps the
  # port's name is written as the port and would get two drivers.
  if {$block_inst ne ""} {
    set link [$out_term getNet]
    $out_term disconnect
    $link rename "scan_block_out_$chain"
    set launch_clock [[$block_inst findITerm $::env(SCAN_CLOCK_PIN)] getNet]
  }

  set length 0
  set last_inst ""
  foreach group $group_names {
    foreach inst [dict get $pieces $group $chain] {
      if {$last_inst ne "" && [clock_source [[$last_inst findITerm CLK] getNet]] ne $group} {
        set launch_clock [[$last_inst findITerm CLK] getNet]
      }
      if {$launch_clock ne ""} {
        set link [add_lockup $chain [incr lockups] $link $launch_clock $inst]
        puts $report "$chain\tlockup\tscan_lockup_${chain}_$lockups"
        set launch_clock ""
      }
      [$inst findITerm SI] connect $link
      set link [output_net $inst QN]
      set last_inst $inst
      incr length
      puts $report "$chain\t$group\t[$inst getName]"
    }
  }

  # Drive the scan output
  if {$block_inst eq ""} {
    set tied [$out_term getNet]
    if {$tied ne "NULL"} {
      $out_term disconnect
      remove_unread $tied
    }
  }
  $out_term connect $link
  puts $report "$chain\tout\t[$out_term getName]"
  puts "Scan chain $chain: $length flops"
}
close $report
global_connect
puts "Stitched $chains chains with $lockups lockup latches (scan/placed_chains.txt)"
