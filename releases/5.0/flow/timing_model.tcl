# Daleth-BVH timing model of one corner

set results_dir $::env(RESULTS_DIR)
set design $::env(DESIGN_TOP)
set corner $::env(MODEL_CORNER)
set_thread_count [expr {min(4, $::env(THREADS))}]

# Read this corner's cells alone
# With both corners loaded, the fast model takes the slow clock-to-output and hides hold misses at the top.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env([string toupper $corner]_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}

# Read the final layout and its parasitics
puts "timing model: $corner corner of $results_dir/6_final.odb"
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $results_dir/6_final_model.sdc
read_spef $results_dir/6_final_$corner.spef

# Apply the router's own settings for the model
# The make include names the file, which keeps every arc timed as flat timing and sign-off time the block.
source $::env(MODEL_SETTINGS)

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/6_final_$corner.lib
puts "timing model: wrote $results_dir/6_final_$corner.lib"
