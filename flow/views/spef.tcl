# Parasitics of one corner

set corner $::env(VIEWS_CORNER)
set folder $::env(RESULTS_DIR)/views

# Extract the final layout with couplings
# The kit's rule file holds a single model, so each corner takes model 0.
read_db $::env(RESULTS_DIR)/final.odb
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/$::env(DESIGN)_$corner.spef
puts "Wrote $folder/$::env(DESIGN)_$corner.spef"
