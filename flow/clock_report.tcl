# Clock tree report for one mode

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set mode $::env(CLOCK_REPORT_MODE)
set corner [lindex $::env(REPAIR_CORNERS) 0]

# Read the final layout at the slow corner
define_corners $corner
read_libraries $corner
read_db $results/final.odb
apply_tool_settings
set ::clock_tree_built 1
read_sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
use_extraction_rules $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Report insertion and skew from the partition pins
report_clock_tree final_$mode $corner $::env(REPORT_CLOCKS)
