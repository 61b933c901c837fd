# Parasitics of one corner

set corner $::env(VIEWS_CORNER)
set folder $::env(RESULTS_DIR)/views

# Read the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach master $::env(PARTITION_MASTERS) {
  read_lef $::env(PARTITION_VIEWS)/$master.lef
}
read_def $::env(RESULTS_DIR)/final.def

# Give the cut layers the platform's via resistances
# The technology LEF gives the cuts no resistance, and extraction would take
# every via as a short. The values are the ones that the platform's wire
# settings give its estimates, in kilohms a cut.
set tech [ord::get_db_tech]
set source [open $::env(SET_RC_TCL)]
set settings [read $source]
close $source
set cuts 0
foreach {line via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL"} {
    error "$::env(SET_RC_TCL) names the unknown cut layer $via"
  }
  $layer setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "$::env(SET_RC_TCL) gives no via resistance"
}
puts "Set the resistance of $cuts cut layers"

# Extract the layout with couplings
# The kit's rule file holds a single model, so each corner takes model 0.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/$::env(DESIGN)_$corner.spef
puts "Wrote $folder/$::env(DESIGN)_$corner.spef"
