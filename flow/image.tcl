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
set picture [expr {[info exists ::env(IMAGE_FILE)] && $::env(IMAGE_FILE) ne "" ? $::env(IMAGE_FILE) : "$results/$stage.png"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] && $::env(IMAGE_RESOLUTION) ne "" ? $::env(IMAGE_RESOLUTION) : 0.1}]
file delete $picture
save_image -resolution $resolution $picture
if {![file exists $picture]} {
  error "no picture was written"
}
puts "Wrote $picture"
