# Synthesis libraries and rules

# Read the slow corner, macros last
foreach lib $::env(LIB_SS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB) {
  read_liberty $lib
}
foreach master $::env(PARTITION_MASTERS) {
  read_liberty $::env(PARTITION_VIEWS)/${master}_SS.lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach master $::env(PARTITION_MASTERS) {
  read_lef $::env(PARTITION_VIEWS)/$master.lef
}
flow_source $::env(SET_RC_TCL)

# Bar cells
set_dont_use $::env(DONT_USE_CELLS)

# Set register and polarity rules
# Registers stay as written so that the sign-off RTL check and the equivalence
# check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name tie cells
foreach tie $::env(TIE_CELLS) {
  lassign [split $tie /] cell pin
  if {[string match TIEHI* $cell]} {
    set_tie_cells -high [list $cell $pin]
  } else {
    set_tie_cells -low [list $cell $pin]
  }
}
set_layout_estimate -no_port_buffers
