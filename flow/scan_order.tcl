# Scan chain order along the clock tree

# Each chain keeps the flops and lockups that placement gave it, and the flops
# between two lockups are put in the order of the built tree, leaf by leaf,
# with the last flop of each run left where it was. A link between two leaves
# compares the launch clock's early arrival with the capture clock's late one
# over the branches that the two do not share, and with 5% OCV on about
# 130 ps of tree that cost 10 ps of hold on most of them. Flops on one leaf
# share the whole tree, and neighbouring leaves share most of it.

set block [ord::get_db_block]
# Tree cells from the root down to a flop's clock pin
proc order_tree_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      break
    }
    set path [linsert $path 0 [$cell getName]]
    set net [[$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $path
}

# Walk a branch from a point, always on to the nearest branch or flop
# A branch stands at the mean place of its flops. The walk returns the flops
# in order and leaves the point at the last of them.
proc order_walk {node x_name y_name} {
  upvar $x_name x $y_name y
  global order_children order_place
  set remaining [dict get $order_children $node]
  set ordered {}
  while {[llength $remaining] > 0} {
    set best_index 0
    set best_distance ""
    set index 0
    foreach child $remaining {
      lassign [dict get $order_place $child] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set child [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    if {[dict exists $order_children $child]} {
      lappend ordered {*}[order_walk $child x y]
    } else {
      lappend ordered $child
      lassign [dict get $order_place $child] x y
    }
  }
  return $ordered
}

# Order the flops of one run along the tree, from a starting point
proc order_run {insts start_x start_y} {
  global order_children order_place
  if {[llength $insts] == 0} {
    return {}
  }
  set order_children [dict create]
  set order_place [dict create]
  set sums [dict create]
  set by_name [dict create]
  foreach inst $insts {
    set flop flop:[$inst getName]
    dict set by_name $flop $inst
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    dict set order_place $flop [list $x $y]
    set parent root
    foreach cell [order_tree_path $inst] {
      set node cell:$cell
      if {![dict exists $order_children $parent] || $node ni [dict get $order_children $parent]} {
        dict lappend order_children $parent $node
      }
      set sum [expr {[dict exists $sums $node] ? [dict get $sums $node] : {0 0 0}}]
      lassign $sum sum_x sum_y count
      dict set sums $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
      set parent $node
    }
    dict lappend order_children $parent $flop
  }
  dict for {node sum} $sums {
    lassign $sum sum_x sum_y count
    dict set order_place $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set x $start_x
  set y $start_y
  set ordered {}
  foreach flop [order_walk root x y] {
    lappend ordered [dict get $by_name $flop]
  }
  return $ordered
}

# Remove the buffers and inverters left driving nothing once the links moved
# Only the nets that scan inputs were taken from are followed, back through
# the cells that drove them.
proc order_remove_unloaded {names} {
  global block
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $pins] != 1 || ![[lindex $pins 0] isOutputSignal]} {
      continue
    }
    set driver [[lindex $pins 0] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
    incr removed
  }
  return $removed
}

# Read the chains that placement stitched
set stream [open $results/scan/placed_chains.txt]
set entries {}
foreach line [split [string trimright [read $stream] "\n"] "\n"] {
  lappend entries [split $line "\t"]
}
close $stream

# Reorder each run of flops between lockups and rewire its links
set runs 0
set changed 0
set old_links {}
set new_entries {}
set index 0
while {$index < [llength $entries]} {
  lassign [lindex $entries $index] chain kind name
  if {$kind in {block lockup out}} {
    lappend new_entries [lindex $entries $index]
    incr index
    continue
  }

  # Collect the run
  set run {}
  while {$index < [llength $entries]} {
    lassign [lindex $entries $index] run_chain run_kind run_name
    if {$run_chain ne $chain || $run_kind in {block lockup out}} {
      break
    }
    set inst [$block findInst $run_name]
    if {$inst eq "NULL"} {
      error "scan flop $run_name of chain $chain is not in the design"
    }
    lappend run [list $inst $run_kind]
    incr index
  }
  incr runs

  # Find what the run takes in and gives out
  set old_first [lindex $run 0 0]
  set old_last [lindex $run end 0]
  set group [lindex $run 0 1]
  set in_net [[$old_first findITerm SI] getNet]
  set old_out [[$old_last findITerm QN] getNet]

  # Order the run from where its input comes in, up to its last flop
  # The last flop stays, so that the lockup or port after the run keeps its
  # net, and no synchroniser's first stage comes to the end.
  lassign [[$old_first findITerm SI] getAvgXY] found start_x start_y
  set insts {}
  foreach item [lrange $run 0 end-1] {
    lappend insts [lindex $item 0]
  }
  set ordered [concat [order_run $insts $start_x $start_y] [list $old_last]]
  lappend insts $old_last

  # Rewire the links
  foreach inst $ordered {
    set pin [$inst findITerm SI]
    lappend old_links [[$pin getNet] getName]
    $pin disconnect
  }
  set link $in_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    lappend new_entries [list $chain $group [$inst getName]]
  }
  foreach inst $ordered original $insts {
    if {$inst ne $original} {
      incr changed
    }
  }

  if {$link ne $old_out} {
    error "scan chain $chain: the run no longer ends on [$old_last getName]"
  }
}

set removed [order_remove_unloaded [lsort -unique $old_links]]
set stream [open $results/scan/chains.txt w]
foreach entry $new_entries {
  puts $stream [join $entry "\t"]
}
close $stream
puts "Ordered $runs runs of scan flops along the clock tree, $changed flops moved, $removed unloaded buffers removed (scan/chains.txt)"
