# Abstract of the final layout

set folder $::env(RESULTS_DIR)/views
file mkdir $folder
read_db $::env(RESULTS_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN).lef
puts "Wrote $folder/$::env(DESIGN).lef"
