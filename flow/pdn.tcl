# Power grid

source $::env(FLOW_DIR)/common.tcl
load_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add north-south M7 straps at the top
# V6 vias are spread to 0.34 um by 0.08 um, because the default array breaks
# the via spacing rule between M6 and M7 straps.
if {$::env(PDN_TOP_LAYER) eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.128 \
    -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Join each SRAM's M4 supply bars to M5 straps over it
# The grid's halo is kept inside the rows' halo, so that the rails next to a
# macro still reach a strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTERS) \
  -halo [lrepeat 4 $::env(PDN_SRAM_HALO)]
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_SRAM_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_SRAM_PITCH) -offset $::env(PDN_SRAM_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join each partition's M6 supply pins to the M7 straps
if {[info exists ::env(PARTITION_MASTERS)] && $::env(PARTITION_MASTERS) ne ""} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::env(PARTITION_MASTERS)
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# Check that every supply shape is connected
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
