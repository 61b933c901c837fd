# Target netlist of the change, with the frozen layout's scan chains

source $::env(FLOW_DIR)/common.tcl
set folder $::env(ECO_DIR)
read_physical
read_libraries SS
read_verilog $folder/synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
source $folder/frozen_registers.tcl

# Name the scan twin of each flop
set twins [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] flop twin
  dict set twins $flop $twin
}

# Give every register the master that it has in the frozen layout
# A register that the change adds takes the scan twin of its flop.
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set added {}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $::frozen_masters $name]} {
    set wanted [dict get $::frozen_masters $name]
  } elseif {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[RLS]+)$} [$master getName] -> kind suffix] &&
            [dict exists $twins $kind]} {
    set wanted "[dict get $twins $kind]_$suffix"
    lappend added $name
  } else {
    error "the new register $name ([$master getName]) has no scan twin"
  }
  if {$wanted eq [$master getName]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block [$db findMaster $wanted] $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if {[$new findITerm SE] ne "NULL"} {
    [$new findITerm SE] connect $scan_enable
  }
  incr swapped
}
puts "Gave $swapped registers their layout masters; the change adds [llength $added]"

# Connect a pin's output net, creating it where the pin is open
set new_nets 0
proc output_net {inst pin} {
  global block new_nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_eco_[incr new_nets]"]
    $iterm connect $net
  }
  return $net
}

# Read the frozen chains
set chain_file [open $::env(ECO_CHAINS)]
set links [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {$line ne ""} {
    lassign [split $line "\t"] chain group name
    dict lappend links $chain [list $group $name]
  }
}
close $chain_file

# Stitch each chain in the frozen order
# The added registers go to the end of the first chain that ends in their
# clock tree, so that no other link moves.
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set unplaced $added
file mkdir $folder/scan
set report [open $folder/scan/chains.txt w]
dict for {chain entries} $links {
  set link [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
  set last_inst ""
  set length 0
  foreach entry $entries {
    lassign $entry group name
    if {$group eq "lockup"} {
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      set link [output_net $latch Q]
      puts $report "$chain\tlockup\t$name"
      continue
    }
    if {$group eq "out"} {
      set last_group [clock_source [[$last_inst findITerm CLK] getNet]]
      foreach register [lsort $unplaced] {
        set inst [$block findInst $register]
        if {[clock_source [[$inst findITerm CLK] getNet]] eq $last_group} {
          [$inst findITerm SI] connect $link
          set link [output_net $inst QN]
          set last_inst $inst
          incr length
          set unplaced [lsearch -all -inline -not -exact $unplaced $register]
          puts $report "$chain\t$last_group\t$register"
          puts "Chain $chain takes the added register $register"
        }
      }
      set out_term [$block findBTerm $name]
      if {$out_term eq "NULL"} {
        error "no port $name"
      }
      set tied [$out_term getNet]
      if {$tied ne "NULL"} {
        $out_term disconnect
        foreach iterm [$tied getITerms] {
          if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[$block findNet [$tied getName]] ne "NULL" && [llength [$tied getITerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
      $out_term connect $link
      puts $report "$chain\tout\t$name"
      puts "Scan chain $chain: $length flops"
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      error "the chain register $name is not a scan flop of the new netlist"
    }
    [$inst findITerm SI] connect $link
    set link [output_net $inst QN]
    set last_inst $inst
    incr length
    puts $report "$chain\t$group\t$name"
  }
}
close $report
if {[llength $unplaced] > 0} {
  error "no chain ends in the clock tree of [join $unplaced {, }]"
}

# Carry the start layout's spare and tie cells by name, with their tie nets
foreach spare $::frozen_spares {
  lassign $spare name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "the new netlist already has a cell named $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "Carried [llength $::frozen_spares] spare and tie cells"

# Write the target netlist
write_verilog $folder/target.v
puts "Wrote $folder/target.v"
