# Registers of the frozen layout

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Write each register's master and each scan flop's clock root
set stream [open $::env(ECO_DIR)/frozen_registers.tcl w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  puts $stream [list dict set ::frozen_masters [$inst getName] [$master getName]]
  incr count
}

# Write each spare and tie cell of the spare clusters with its connections
# The target netlist is synthesised from RTL and has none, so it takes them
# from here by name, and the changed layout keeps them where they are.
set spares 0
puts $stream "set ::frozen_spares {}"
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $stream [list lappend ::frozen_spares [list [$inst getName] [[$inst getMaster] getName] $pins]]
  incr spares
}
close $stream
puts "Wrote the masters of $count registers and $spares spare and tie cells"
if {$count == 0} {
  error "no register found in $::env(ECO_START_ODB)"
}
