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
close $stream
puts "Wrote the masters of $count registers"
if {$count == 0} {
  error "no register found in $::env(ECO_START_ODB)"
}
