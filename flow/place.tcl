# Placement

source $::env(FLOW_DIR)/common.tcl
load_stage scan_swap

# Keep cells sparse in front of each SRAM's pin edge
# Its inputs need hold buffers at every corner, which must find room next to
# the pins. The blockages steer global placement and are dropped before
# legalisation, whose check counts the taps under them as faults.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set room $::env(MACRO_PIN_ROOM)
set pin_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    set region [list [expr {$urx + $halo}] $lly [expr {$urx + $halo + $room}] $ury]
  } else {
    set region [list [expr {$llx - $halo - $room}] $lly [expr {$llx - $halo}] $ury]
  }
  lappend pin_blockages [create_blockage -region $region -max_density $::env(MACRO_PIN_DENSITY)]
}

# Pad the cells with the most pins
# Where the placer packs them, their pins need more horizontal tracks than a
# gcell has. The padding holds through every legalisation of this stage.
set padded [lsort -unique [lmap cell [get_lib_cells -quiet $::env(PLACE_PAD_MASTERS)] {get_name $cell}]]
if {[llength $padded] > 0} {
  set_placement_padding -masters $padded -left $::env(PLACE_PAD_SITES) -right $::env(PLACE_PAD_SITES)
}

# Place for wire length
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Stitch the scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair slew, load and fanout
# The scan enable and the test mode are held by case analysis in some modes,
# and -case_ports gives their nets a buffer tree all the same.
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -case_ports

# Spare cells, placed among the logic
# They are legalised at once and then held, so that the timing-driven
# placement spreads the logic round them rather than over them.
if {$::env(SPARE_CLUSTERS) > 0} {
  source $::env(FLOW_DIR)/spares.tcl
  legalise_spare_cells
}

# Place again for timing
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# Legalise
foreach blockage $pin_blockages {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check constraints, macros and supplies
check_constraints
check_macros
check_supplies

report_stage place
save_stage place
write_verilog $results/place.v
