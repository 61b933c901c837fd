# Scan flop swap

source $::env(FLOW_DIR)/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/scan

# Name the scan twin of each flop
set twins [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] flop twin
  dict set twins $flop $twin
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set excluded {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
      [string match ICG* $master]} {
    continue
  }
  set name [$inst getName]

  # Keep flops without a scan twin, those on a kept-off clock and listed ones
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[RLS]+)$} $master -> kind suffix] ||
      ![dict exists $twins $kind]} {
    lappend excluded [list $name $master "asynchronous reset or no scan twin"]
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock in $::env(SCAN_EXCLUDE_CLOCKS)} {
    lappend excluded [list $name $master "clocked by $clock"]
    continue
  }
  set listed 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      set listed 1
    }
  }
  if {$listed} {
    lappend excluded [list $name $master "listed in SCAN_EXCLUDE"]
    continue
  }

  # Replace the flop by its twin under the same name
  set twin [$db findMaster "[dict get $twins $kind]_$suffix"]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# List the flops that stay off the chains
set report [open $results/scan/excluded.txt w]
foreach entry $excluded {
  puts $report [join $entry "\t"]
}
close $report
puts "Swapped $swapped flops for scan flops; [llength $excluded] stay off the chains (scan/excluded.txt)"
if {$swapped == 0} {
  error "no flop was swapped"
}

save_stage scan_swap
