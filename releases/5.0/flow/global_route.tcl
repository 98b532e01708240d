# Daleth-BVH global routing

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
set start_time [clock seconds]
set_thread_count [expr {min(4, $::env(THREADS))}]
source $flow_dir/session.tcl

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
set congestion_file $reports_dir/5_1_global_route_congestion.rpt
file delete $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
    write_db $results_dir/5_1_global_route_congested.odb
    write_def $results_dir/5_1_global_route_congested.def
    puts "global route: FAIL overflow ($message), listed in $congestion_file"
    exit 1
}
puts "global route: routed in [expr {[clock seconds] - $step_time}] s, no overflow,\
      [layout_count_markers $congestion_file] gcell edges into the detailed router's reserve"

# Time the global routes
estimate_parasitics -global_routing
layout_report_slack 5_1_global_route_before_repair

# Repair what the routes cost
global_route -start_incremental
repair_design
repair_timing -setup
layout_repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_global_route_congestion_repaired.rpt
puts "global route: [layout_count_markers $reports_dir/5_1_global_route_congestion_repaired.rpt] gcell edges into the\
      reserve after the repair's incremental routing"

# Check antennas
# The kit's technology LEF states no antenna rules and it has no diode cell, so the check is expected to find
# nothing; bridges on metal need no diode.
set antennas [check_antennas -report_file $reports_dir/5_1_global_route_antennas.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Check the placement
check_placement -verbose
source $flow_dir/slice_place.tcl
slice_check_slots $block $results_dir/3_place_slots.txt

# Report
estimate_parasitics -global_routing
layout_report_slack 5_1_global_route
report_design_area

# Write the global route stage
write_db $results_dir/5_1_global_route.odb
write_def $results_dir/5_1_global_route.def
puts "global route: done in [expr {[clock seconds] - $start_time}] s"
