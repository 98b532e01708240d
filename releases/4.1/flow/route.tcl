# Daleth-BVH routing

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $reports_dir
set start_time [clock seconds]
set_thread_count [expr {min(4, $::env(THREADS))}]
source $flow_dir/session.tcl
source $flow_dir/slice_place.tcl

# Read the clock tree stage
set ::clock_tree_built 1
layout_open $results_dir/4_cts.odb
set block [ord::get_db_block]

# Set the routing layers
source $flow_dir/routing_layers.tcl

# Route globally
# The router fails on any gcell edge beyond its tracks; the stage then writes the database out with the congestion
# report and stops. Edges that only eat into the fifth held back are counted and left to the detailed router.
set step_time [clock seconds]
set congestion_file $reports_dir/5_route_congestion.rpt
file delete $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
    write_db $results_dir/5_route_congested.odb
    write_def $results_dir/5_route_congested.def
    puts "route: FAIL overflow ($message), listed in $congestion_file"
    exit 1
}
puts "route: global route in [expr {[clock seconds] - $step_time}] s, no overflow,\
      [layout_count_markers $congestion_file] gcell edges into the detailed router's reserve"

# Time the global routes
estimate_parasitics -global_routing
layout_report_slack 5_route_global

# Repair what the routes cost
global_route -start_incremental
repair_design
repair_timing -setup
layout_repair_hold
detailed_placement
global_route -end_incremental

# Check antennas
# The kit's technology LEF states no antenna rules and it has no diode cell, so the check is expected to find
# nothing; bridges on metal need no diode.
set antennas [check_antennas -report_file $reports_dir/5_route_antennas.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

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
