# Broken copies for the constraint check after placement
# The check exempts a spare flop's clock pin held by its own cluster's tie
# cell (flow/spares.tcl, spare_clock_pin). Each copy below breaks one thing
# on the placed database and must make the check fail; the stage fails if
# one passes.
source $::env(FLOW_DIR)/common.tcl
load_stage place
set block [ord::get_db_block]

# A real register and a spare flop of the first cluster
set real ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]] &&
      [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set real $inst
    break
  }
}
set spare [$block findInst spare_c00_flop_0]
set other_tie [$block findNet spare_c01_lo0]
if {$real eq "" || $spare eq "NULL" || $other_tie eq "NULL"} {
  error "constraint_check_bad: no real register, spare flop or second cluster in the placed database"
}
set own_tie [[$spare findITerm CLK] getNet]
set real_clock [[$real findITerm CLK] getNet]
# The spares' tie nets are dont_touch, which bars the edits below
$own_tie setDoNotTouch 0
$other_tie setDoNotTouch 0

proc expect_failure {label} {
  if {[catch {check_constraints} message]} {
    puts "rejected as it must: $label ($message)"
    return 0
  }
  puts "ACCEPTED, the check is broken: $label"
  return 1
}

set accepted 0
# 1. A real register whose clock pin is held by a spare tie cell
[$real findITerm CLK] disconnect
[$real findITerm CLK] connect $own_tie
incr accepted [expect_failure "real register [$real getName] with its clock on [$own_tie getName]"]
# 2. A real register with its clock pin open
[$real findITerm CLK] disconnect
incr accepted [expect_failure "real register [$real getName] with its clock pin open"]
[$real findITerm CLK] connect $real_clock
# 3. A spare flop held by another cluster's tie cell
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $other_tie
incr accepted [expect_failure "spare flop [$spare getName] with its clock on [$other_tie getName]"]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $own_tie
# The unbroken database passes
if {[catch {check_constraints} message]} {
  error "constraint_check_bad: the restored database fails: $message"
}
if {$accepted > 0} {
  error "constraint_check_bad: $accepted broken copies passed"
}
puts "constraint_check_bad: 3 of 3 broken copies rejected"
