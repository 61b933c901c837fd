# Layout picture

set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach master $::env(PARTITION_MASTERS) {
  read_lef $::env(PARTITION_VIEWS)/$master.lef
}
read_def $results/$stage.def

# Draw the layout
file delete $results/$stage.png
save_image -resolution 0.1 $results/$stage.png
if {![file exists $results/$stage.png]} {
  error "no picture was written"
}
puts "Wrote $results/$stage.png"
