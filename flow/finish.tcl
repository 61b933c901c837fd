# Final database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_repair_corners $::env(FINAL_SOURCE_STAGE)

# Check the routed layout once more
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults in the routed layout"
}
check_supplies

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $results/final.v

# Time the extracted layout
use_extraction_rules $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
add_repair_modes {extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing}
report_corners final
report_clock_tree final [lindex $::env(REPAIR_CORNERS) 0] $::env(REPORT_CLOCKS)
