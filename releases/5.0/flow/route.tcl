# Daleth-BVH routing

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $reports_dir
set start_time [clock seconds]
# Detailed routing is most of this stage: eight threads, pinned, whatever THREADS the other stages take
set_thread_count 8
source $flow_dir/session.tcl
source $flow_dir/slice_place.tcl

# Read the global route stage
set ::clock_tree_built 1
layout_open $results_dir/5_1_global_route.odb
set block [ord::get_db_block]

# Set the routing layers
source $flow_dir/routing_layers.tcl

# Fill the free row space with decap cells, and the gaps too narrow for one with plain fillers
# The filler placer takes the widest cell that fits first, so plain fillers go only where no decap fits.
filler_placement -prefix FILL_ [concat $layout_decap_cells $layout_fill_cells]
global_connect

# Route in detail
set step_time [clock seconds]
set drc_file $reports_dir/5_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
puts "route: detailed route in [expr {[clock seconds] - $step_time}] s,\
      [layout_count_markers $drc_file] violations left in $drc_file"

# Check the placement
check_placement -verbose
slice_check_slots $block $results_dir/3_place_slots.txt

# Write the routed stage before extraction, which drops the router's patches
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

# Time the extracted routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
layout_report_slack 5_route
report_design_area
puts "route: done in [expr {[clock seconds] - $start_time}] s"
