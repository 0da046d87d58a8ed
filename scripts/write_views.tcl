# Hand-off timing view of one mode and corner

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)
puts "Writing the $mode view at the $corner corner"

# Read the routed block with one corner's Liberty
# With several corners loaded, a timing model takes the slow corner's clock-to-output at the fast one
# too, so each corner is written in a session of its own.
read_db $results/6_final.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# Read the parasitics and the mode's constraints with the tree built
read_spef $results/6_final.spef
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the Liberty model
set name vostok_dcv_${mode}_${corner}
write_timing_model -library_name $name -cell_name vostok_dcv $views/$name.lib
puts "Wrote $views/$name.lib"
