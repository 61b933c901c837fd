# Spare cells
# Sourced by the placement stage after global placement and before
# legalisation, so that the clock tree, routing, fill and the checks see them.
# Each cluster holds the kinds of SPARE_CELLS (kind:master:count:tie) and its
# own tie cells. Every input of a spare is tied to one of its cluster's tie
# cells and every output is left open, so a spare changes no function. A
# later fix joins a spare in the metal layers alone (Design plan, Spare cells).
#
# Names: spare_cKK_KIND_N for a spare, spare_cKK_tieH_N and spare_cKK_tieL_N
# for its cluster's tie cells, spare_cKK_hiN and spare_cKK_loN for their nets.
#
# Where the clusters go: the standard cells of the global placement are
# counted in square bins, and SPARE_CLUSTERS centres are found by weighted
# k-means over those bins, so that clusters follow the logic. Each centre then
# moves to the bin within SPARE_SEARCH_RADIUS of it, clear of macros and their
# halos, where cell area and routing demand are least, so that the spares
# cost the fewest detours.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_bin [expr {round($::env(SPARE_BIN) * $spare_dbu)}]
set spare_core [$spare_block getCoreArea]
set spare_x0 [$spare_core xMin]
set spare_y0 [$spare_core yMin]
set spare_nx [expr {int(ceil(double([$spare_core xMax] - $spare_x0) / $spare_bin))}]
set spare_ny [expr {int(ceil(double([$spare_core yMax] - $spare_y0) / $spare_bin))}]

# Standard-cell area and blocked bins
array unset spare_fill
array unset spare_blocked
set halo [expr {round($::env(MACRO_HALO) * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set bx0 [expr {max(0, ([$box xMin] - $halo - $spare_x0) / $spare_bin)}]
    set by0 [expr {max(0, ([$box yMin] - $halo - $spare_y0) / $spare_bin)}]
    set bx1 [expr {min($spare_nx - 1, ([$box xMax] + $halo - $spare_x0) / $spare_bin)}]
    set by1 [expr {min($spare_ny - 1, ([$box yMax] + $halo - $spare_y0) / $spare_bin)}]
    for {set i $bx0} {$i <= $bx1} {incr i} {
      for {set j $by0} {$j <= $by1} {incr j} {
        set spare_blocked($i,$j) 1
      }
    }
    continue
  }
  if {[$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set i [expr {(([$box xMin] + [$box xMax]) / 2 - $spare_x0) / $spare_bin}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2 - $spare_y0) / $spare_bin}]
  if {$i < 0 || $j < 0 || $i >= $spare_nx || $j >= $spare_ny} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[info exists spare_fill($i,$j)]} {
    set spare_fill($i,$j) [expr {$spare_fill($i,$j) + $area}]
  } else {
    set spare_fill($i,$j) $area
  }
}
# The bins of the core's edge row and column are partial: leave them out
for {set i 0} {$i < $spare_nx} {incr i} {
  set spare_blocked($i,[expr {$spare_ny - 1}]) 1
}
for {set j 0} {$j < $spare_ny} {incr j} {
  set spare_blocked([expr {$spare_nx - 1}],$j) 1
}

# Routing demand of each bin, from the nets' bounding boxes
# Each net spreads its half-perimeter evenly over the bins of its box, the
# estimate that global placement also makes. Bins that the router will find
# crowded are dear for a cluster, whose tie nets and later fix wires add to
# them.
array unset spare_demand
foreach net [$spare_block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2 || [llength $xs] > 64} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set i0 [expr {max(0, ([lindex $xs 0] - $spare_x0) / $spare_bin)}]
  set i1 [expr {min($spare_nx - 1, ([lindex $xs end] - $spare_x0) / $spare_bin)}]
  set j0 [expr {max(0, ([lindex $ys 0] - $spare_y0) / $spare_bin)}]
  set j1 [expr {min($spare_ny - 1, ([lindex $ys end] - $spare_y0) / $spare_bin)}]
  set bins [expr {($i1 - $i0 + 1) * ($j1 - $j0 + 1)}]
  set share [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $bins}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {[info exists spare_demand($i,$j)]} {
        set spare_demand($i,$j) [expr {$spare_demand($i,$j) + $share}]
      } else {
        set spare_demand($i,$j) $share
      }
    }
  }
}
set spare_demand_top 0.0
foreach key [array names spare_demand] {
  set spare_demand_top [expr {max($spare_demand_top, $spare_demand($key))}]
}

# Weighted k-means over the logic
# SPARE_SITING logic weighs each bin by its cell area. SPARE_SITING groups
# weighs the centre of each register group (flow/common.tcl, register_group)
# by the square root of its register count, so that a bank of hundreds of
# registers counts more than a synchroniser but every group pulls a cluster
# towards the logic that a fix there would touch. SPARE_FOCUS_CLUSTERS more
# clusters are sited over the groups under SPARE_FOCUS alone, where the
# first clusters leave them farthest.
array unset group_sum
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]] ||
      [regexp {^(ICG|DLL|DHL)} [$master getName]]} {
    continue
  }
  set group [register_group [$inst getName]]
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $spare_x0) / $spare_bin}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - $spare_y0) / $spare_bin}]
  if {[info exists group_sum($group)]} {
    lassign $group_sum($group) sx sy count
    set group_sum($group) [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  } else {
    set group_sum($group) [list $x $y 1]
  }
}
set group_points {}
set focus_points {}
foreach group [lsort [array names group_sum]] {
  lassign $group_sum($group) sx sy count
  set point [list [expr {$sx / $count}] [expr {$sy / $count}] [expr {sqrt($count)}]]
  lappend group_points $point
  foreach pattern $::env(SPARE_FOCUS) {
    if {[string match $pattern $group]} {
      lappend focus_points $point
      break
    }
  }
}
set points {}
if {$::env(SPARE_SITING) eq "groups"} {
  set points $group_points
} elseif {$::env(SPARE_SITING) eq "logic"} {
  foreach key [lsort [array names spare_fill]] {
    lassign [split $key ,] i j
    lappend points [list [expr {$i + 0.5}] [expr {$j + 0.5}] $spare_fill($key)]
  }
} else {
  error "spares: SPARE_SITING is $::env(SPARE_SITING), not logic or groups"
}

# The fixed centres stay where they are and keep the points nearest to them,
# so that more clusters go to the points that those leave farthest.
proc spare_kmeans {points clusters {fixed {}}} {
  if {[llength $points] < $clusters} {
    error "spares: [llength $points] points of logic for $clusters clusters"
  }
  # Seed by k-means++: each next seed drawn by squared distance to the nearest
  if {[llength $fixed] == 0} {
    set centres [list [lrange [lindex $points [expr {int(rand() * [llength $points])}]] 0 1]]
  } else {
    set centres {}
  }
  while {[llength $centres] < $clusters} {
    set weights {}
    set total 0.0
    foreach point $points {
      lassign $point x y w
      set best 1e30
      foreach centre [concat $fixed $centres] {
        lassign $centre cx cy
        set best [expr {min($best, ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
      }
      set total [expr {$total + $best * $w}]
      lappend weights $total
    }
    set pick [expr {rand() * $total}]
    set index 0
    foreach bound $weights {
      if {$bound >= $pick} {
        break
      }
      incr index
    }
    lappend centres [lrange [lindex $points [expr {min($index, [llength $points] - 1)}]] 0 1]
  }
  for {set round 0} {$round < 50} {incr round} {
    set sums {}
    foreach centre $centres {
      lappend sums {0.0 0.0 0.0}
    }
    foreach point $points {
      lassign $point x y w
      set best 1e30
      set nearest 0
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      set held 0
      foreach centre $fixed {
        lassign $centre cx cy
        if {($x - $cx) ** 2 + ($y - $cy) ** 2 < $best} {
          set held 1
          break
        }
      }
      if {$held} {
        continue
      }
      lassign [lindex $sums $nearest] sx sy sw
      lset sums $nearest [list [expr {$sx + $x * $w}] [expr {$sy + $y * $w}] [expr {$sw + $w}]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres sum $sums {
      lassign $sum sx sy sw
      if {$sw == 0} {
        lappend next $centre
        continue
      }
      set new [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
      set moved [expr {max($moved, abs([lindex $new 0] - [lindex $centre 0]) + abs([lindex $new 1] - [lindex $centre 1]))}]
      lappend next $new
    }
    set centres $next
    if {$moved < 0.01} {
      break
    }
  }
  return $centres
}

expr {srand($::env(SPARE_SEED))}
set centres [spare_kmeans $points $::env(SPARE_CLUSTERS)]
if {$::env(SPARE_FOCUS_CLUSTERS) > 0} {
  set centres [concat $centres [spare_kmeans $focus_points $::env(SPARE_FOCUS_CLUSTERS) $centres]]
}

# Move each centre to the least-filled free bin near it
set radius [expr {int(ceil($::env(SPARE_SEARCH_RADIUS) / double($::env(SPARE_BIN))))}]
set bin_area [expr {double($spare_bin) * $spare_bin}]
# A centre over a macro or its halo widens its search, one radius at a time
set sites {}
foreach centre $centres {
  lassign $centre cx cy
  set best ""
  set best_cost 1e30
  for {set reach $radius} {$best eq "" && $reach <= 3 * $radius} {incr reach $radius} {
    for {set i [expr {int($cx) - $reach}]} {$i <= int($cx) + $reach} {incr i} {
      for {set j [expr {int($cy) - $reach}]} {$j <= int($cy) + $reach} {incr j} {
        if {$i < 0 || $j < 0 || $i >= $spare_nx || $j >= $spare_ny || [info exists spare_blocked($i,$j)]} {
          continue
        }
        if {[lsearch -exact $sites [list $i $j]] >= 0} {
          continue
        }
        set fill [expr {[info exists spare_fill($i,$j)] ? $spare_fill($i,$j) / $bin_area : 0.0}]
        set demand [expr {[info exists spare_demand($i,$j)] ? $spare_demand($i,$j) / $spare_demand_top : 0.0}]
        set distance [expr {hypot($i + 0.5 - $cx, $j + 0.5 - $cy) / max($radius, 1)}]
        # A filled or crowded bin costs detours; a far one costs reach
        set cost [expr {$fill + $demand + 0.1 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $i $j]
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free bin within [expr {3 * $::env(SPARE_SEARCH_RADIUS)}] um of a cluster centre ($cx, $cy bins)"
  }
  lappend sites $best
}

# Create the clusters around the centres of their bins
# Cells go in rows of the cluster, side by side, and legalisation puts them
# on the nearest free sites.
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set tie_masters {}
foreach item $::env(TIE_CELLS) {
  lassign [split $item /] master pin
  dict set tie_masters [expr {[string match TIEHI* $master] ? "H" : "L"}] [list $master $pin]
}
set spare_count 0
set spare_ties 0
set cluster 0
foreach site $sites {
  lassign $site i j
  set tag [format "spare_c%02d" $cluster]
  set cx [expr {$spare_x0 + $i * $spare_bin + $spare_bin / 2}]
  set cy [expr {$spare_y0 + $j * $spare_bin + $spare_bin / 2}]
  set cells {}
  foreach item $::env(SPARE_CELLS) {
    lassign [split $item :] kind master count tie
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list ${tag}_${kind}_$n $master $tie]
    }
  }
  # Two tie cells of each kind, each driving about half of its kind's inputs
  set nets [dict create]
  foreach level {H L} {
    lassign [dict get $tie_masters $level] master pin
    for {set n 0} {$n < $::env(SPARE_TIES_PER_LEVEL)} {incr n} {
      set net [odb::dbNet_create $spare_block ${tag}_[expr {$level eq "H" ? "hi" : "lo"}]$n]
      lappend cells [list ${tag}_tie${level}_$n $master tie $net $pin]
      dict lappend nets $level $net
    }
  }
  set x0 [expr {$cx - $spare_bin / 2}]
  set x $x0
  set row 0
  set used [dict create H 0 L 0]
  foreach cell $cells {
    lassign $cell name master tie net pin
    set mobj [$spare_db findMaster $master]
    if {$mobj eq "NULL"} {
      error "spares: no master $master"
    }
    set inst [odb::dbInst_create $spare_block $mobj $name]
    if {$inst eq "NULL"} {
      error "spares: cannot create $name"
    }
    $inst setLocation $x [expr {$cy - $spare_bin / 2 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$mobj getWidth]}]
    if {$x > $cx + $spare_bin / 2} {
      set x $x0
      incr row
    }
    if {$tie eq "tie"} {
      [$inst findITerm $pin] connect $net
      $inst setDoNotTouch 1
      incr spare_ties
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      # Spread the inputs over the cluster's tie cells of the level
      set k [dict get $used $tie]
      set level_nets [dict get $nets $tie]
      $iterm connect [lindex $level_nets [expr {$k % [llength $level_nets]}]]
      dict set used $tie [expr {$k + 1}]
    }
    # The tree builder stops at a flop that is dont_touch, so spare flops are
    # kept by their fixed placement and tied pins instead
    if {![$mobj isSequential]} {
      $inst setDoNotTouch 1
    }
    incr spare_count
  }
  # No repair may buffer or split a tie net
  foreach level {H L} {
    foreach net [dict get $nets $level] {
      $net setDoNotTouch 1
    }
  }
  incr cluster
}
global_connect
puts [format "Spares: %d clusters, %d spare cells and %d tie cells" $cluster $spare_count $spare_ties]
foreach site $sites {
  lassign $site i j
  puts [format "  cluster at (%.1f, %.1f) um" [expr {($spare_x0 + ($i + 0.5) * $spare_bin) / double($spare_dbu)}] \
    [expr {($spare_y0 + ($j + 0.5) * $spare_bin) / double($spare_dbu)}]]
}

# Legalise the spares alone, and hold every spare and tie cell in place
# The other cells are held while the legaliser runs and freed after it.
proc legalise_spare_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr spares
    }
  }
  puts "Spares: $spares cells legalised and held in place"
}
