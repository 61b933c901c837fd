# Clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_repair_corners place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on M5
# The platform's clock estimate assumes 51 ohm/um, while the clock nets are
# routed on M4 to M6 and M5 has 19 ohm/um.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Move the clock switch beside its pins
# Placement pulls the switch towards the middle of the registers that it
# clocks, which puts a long wire between the memory clock pins and its gates
# and another back to the forwarded clock port. Beside the pins, both source
# trees and the forwarded clock stay short and the whole wire is paid once,
# in the trunk of the ch_clk tree.
if {$::env(CLOCK_SWITCH_INSTANCE) ne ""} {
  set switch_cells {}
  foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_SWITCH_INSTANCE).* [$inst getName]]} {
      lappend switch_cells $inst
    }
  }
  set port_box [[$block findBTerm $::env(FORWARDED_CLOCK_PORT)] getBBox]
  set core [$block getCoreArea]
  set switch_x [expr {min([$port_box xMin], [$core xMax] - $::env(CLOCK_SWITCH_ROOM) * $dbu)}]
  set switch_y [expr {[$core yMin] + $::env(CLOCK_SWITCH_ROOM) * $dbu / 2}]
  foreach inst $switch_cells {
    $inst setLocation [expr {int($switch_x)}] [expr {int($switch_y)}]
  }
  detailed_placement
  puts "Moved [llength $switch_cells] cells of the clock switch beside its pins"
}

# Put each SRAM clock pin behind a buffer of its own
# As direct sinks the SRAMs would get a macro tree of their own, which arrives
# well ahead of the registers that capture their read data. Behind a buffer
# at the pin they are balanced as a branch of the register tree.
set sram_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clkbuf_$sram_index -net_name sram_clknet_$sram_index
    incr sram_index
  }
}
detailed_placement
puts "Put $sram_index SRAM clock pins behind buffers of their own"

# Keep the forwarded clock port off the tree while it is built
# The port is no sink of the tree, so it leaves the root net while the tree is
# built and joins one of the tree's leaves afterwards.
set forwarded_port ""
if {$::env(FORWARDED_CLOCK_PORT) ne ""} {
  set forwarded_port [$block findBTerm $::env(FORWARDED_CLOCK_PORT)]
  set forwarded_net [$forwarded_port getNet]
  set root_driver ""
  foreach iterm [$forwarded_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_driver $iterm
    }
  }
  $forwarded_port disconnect
  set port_net [odb::dbNet_create $block $::env(FORWARDED_CLOCK_PORT)_port]
  $forwarded_port connect $port_net
}

# Build the tree
set slew_aim {}
if {$::env(CTS_MAX_SLEW) ne ""} {
  set slew_aim [list -max_slew $::env(CTS_MAX_SLEW)]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -no_inverters \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$slew_aim

# Take the forwarded clock from the tree near its port
# Taken from the switch output, mem_clk led the port registers by the whole
# tree, about 250 ps, and the memory inputs, whose minimum delay counts from
# mem_clk, took some 1,600 hold cells. It is taken instead from the tree net
# near the port whose arrival, plus the port buffer and its wire
# (FORWARDED_CLOCK_LEAD), comes closest to the mean arrival at the registers,
# so that it leaves together with the registers that launch and capture the
# port.
if {$forwarded_port ne ""} {
  $forwarded_port disconnect
  odb::dbNet_destroy $port_net

  # Rename the root net, which carries the port's name
  # Port buffering names the port's new net after the port, and would join
  # it to the root net, which closes a loop through the tree.
  set root_net [$root_driver getNet]
  if {[$root_net getName] eq $::env(FORWARDED_CLOCK_PORT)} {
    $root_net rename $::env(FORWARDED_CLOCK_PORT)_root
  }

  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement

  # Walk the tree through its buffers, noting each net's register clock pins
  set tree_nets {}
  set register_pins {}
  set queue [list [$root_driver getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::env(CTS_BUFFERS)} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend register_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $register_pins] == 0} {
    error "the tree from [[$root_driver getNet] getName] reaches no register"
  }
  set total 0.0
  foreach pin $register_pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $register_pins]}]
  set target [expr {$mean - $::env(FORWARDED_CLOCK_LEAD)}]

  # Pick the net within reach of the port whose driver arrives nearest the target
  set port_box [$forwarded_port getBBox]
  set reach [expr {$::env(FORWARDED_CLOCK_REACH) * $dbu}]
  set chosen ""
  set chosen_arrival 0
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - [$port_box xMin]) + abs($y - [$port_box yMin]) > $reach} {
        continue
      }
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$chosen eq "" || abs($arrival - $target) < abs($chosen_arrival - $target)} {
        set chosen $net
        set chosen_arrival $arrival
      }
    }
  }
  if {$chosen eq ""} {
    error "no net of the tree lies within $::env(FORWARDED_CLOCK_REACH) um of $::env(FORWARDED_CLOCK_PORT)"
  }
  $forwarded_port connect $chosen
  puts [format "Took %s from tree net %s, arriving at %.1f ps against a mean register arrival of %.1f ps" \
    $::env(FORWARDED_CLOCK_PORT) [$chosen getName] $chosen_arrival $mean]
}

# Order the scan chains along the tree
source $::env(FLOW_DIR)/scan_order.tcl

# Delay the partitions' shift clock
# In shift the partitions' channel registers take scan_clk at their own
# scan_clk pins, which the tree reaches about 240 ps before the top's
# registers, whose scan_clk comes through the test mux and the core_clk tree.
# Their memory outputs then launch only about 30 ps after the top's mean
# register arrival, against which the shift mode times every port, and
# hold repair at global route padded some 4,000 memory outputs in the
# channels. Delay cells ahead of each pin move that launch later.
set delayed_pins {}
if {$::env(SHIFT_CLOCK_PINS) ne ""} {
  unset_dont_use $::env(SHIFT_CLOCK_DELAY_CELL)
  foreach pin [get_pins $::env(SHIFT_CLOCK_PINS)] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set tag [regsub -all {\W} $name _]
    for {set index 0} {$index < $::env(SHIFT_CLOCK_DELAY_CELLS)} {incr index} {
      insert_buffer -buffer_cell $::env(SHIFT_CLOCK_DELAY_CELL) -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $::env(SHIFT_CLOCK_DELAY_OFFSET)}]] \
        -buffer_name ${tag}_delay$index -net_name ${tag}_delayed$index
      lappend delayed_pins ${tag}_delay$index
    }
  }
  set_dont_use $::env(SHIFT_CLOCK_DELAY_CELL)
  set_dont_touch [get_cells $delayed_pins]
  puts "Put $::env(SHIFT_CLOCK_DELAY_CELLS) delay cells ahead of [llength [get_pins $::env(SHIFT_CLOCK_PINS)]] shift clock pins"
}

# Buffer the ports
# Every port that switches needs a buffer of its own at sign-off. The clock
# inputs have the tree's root buffers, and mem_clk gets one on its leaf. Ports
# wired straight to a partition pin get theirs in the rows of the south strip
# under the partitions, where a level has them (BUFFER_PARTITION_PORTS);
# without those rows they are left alone, because the buffers would be placed
# in the channels and the spine, and their wires overflowed global routing.
set partition_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$::env(BUFFER_PARTITION_PORTS) || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set direct 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $::env(PARTITION_MASTERS)} {
      set direct 0
    }
  }
  if {$direct} {
    lappend partition_nets [$net getName]
  }
}
if {[llength $partition_nets] > 0} {
  set_dont_touch [get_nets $partition_nets]
}
buffer_ports -inputs -outputs

# Buffer the clock ports that drive a gate directly
# The tree builder hangs the switch's gates straight on mem_hi_clk and
# mem_lo_clk, which sign-off takes as a port without a buffer.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] in $partition_nets} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    set name [$bterm getName]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -net [get_nets [$net getName]] \
      -buffer_name ${name}_port -net_name ${name}_buffered
    puts "Buffered clock port $name"
  }
}
if {[llength $partition_nets] > 0} {
  unset_dont_touch [get_nets $partition_nets]
  puts "Left [llength $partition_nets] ports that go straight to a partition pin unbuffered"
}

# Make the buffers of the listed ports delay cells
# These ports' data changes right after the clock edge that the registers
# behind them capture, so they need hold delay on every bit. As the port's
# own buffer, one delay cell gives it, where hold repair would string two or
# three more cells behind a plain buffer. The cells are kept from repair.
set delay_buffers {}
if {$::env(PORT_DELAY_PORTS) ne ""} {
  set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
  foreach port [get_ports $::env(PORT_DELAY_PORTS)] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster $delay_master
        lappend delay_buffers [$inst getName]
      }
    }
  }
  set_dont_touch [get_cells $delay_buffers]
  puts "Made the buffers of [llength $delay_buffers] ports $::env(PORT_DELAY_CELL) delay cells"
}
detailed_placement

# Time with the tree
# The constraints are read again so that the port budgets take the mean
# register clock arrival as their reference.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_clock_tree cts_built [lindex $::env(REPAIR_CORNERS) 0] $::env(REPORT_CLOCKS)

# Repair slew, setup and hold
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold

# Legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree cts [lindex $::env(REPAIR_CORNERS) 0] $::env(REPORT_CLOCKS)
report_corners cts
save_stage cts
