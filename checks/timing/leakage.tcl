# Leakage of each instance of one routed netlist at one corner
# Reads the kit's libraries of the corner, the netlist that a sign-off run
# exported from the final layout, and the workload's activity of that run,
# which sets each pin's state probability that the libraries' state-dependent
# leakage reads. Leakage does not depend on the wires, so no parasitics are
# read. Environment: LEAKAGE_LIBS, LEAKAGE_NETLIST, LEAKAGE_TOP,
# LEAKAGE_ACTIVITY, LEAKAGE_OUT.
foreach lib $::env(LEAKAGE_LIBS) { read_liberty $lib }
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

# The activity file keeps its figures in an array of this namespace
namespace eval ::so {}
source $::env(LEAKAGE_ACTIVITY)

set table [open $::env(LEAKAGE_OUT).part w]
puts $table "instance\tcell\tleakage_w\tunannotated_inputs"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set unannotated 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
  }
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] [lindex $power 2] $unannotated] \t]
}
close $table
file rename -force $::env(LEAKAGE_OUT).part $::env(LEAKAGE_OUT)
puts "LEAKAGE WRITTEN $::env(LEAKAGE_OUT)"
