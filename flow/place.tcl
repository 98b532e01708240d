# Daleth-BVH placement

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $reports_dir
set start_time [clock seconds]
set_thread_count [expr {min(4, $::env(THREADS))}]

# Read the libraries, the floorplan and the constraints
source $flow_dir/libraries.tcl
read_db $results_dir/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Bar the cells that synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* SDF* ICG*}

# Fix the slice registers at their slots
# Fix them before global placement, so that the placer packs their logic around them.
source $flow_dir/slice_place.tcl
slice_place_registers $block $results_dir/3_place_slots.txt

# Place globally
set step_time [clock seconds]
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
puts "place: global placement in [expr {[clock seconds] - $step_time}] s"

# Stitch the scan chains by location
source $flow_dir/scan.tcl
scan_stitch_chains $block $reports_dir/scan_chains.txt

# Connect the supplies of the lockup latches and scan output buffers
global_connect

# Legalize
set step_time [clock seconds]
detailed_placement
check_placement -verbose
puts "place: detailed placement in [expr {[clock seconds] - $step_time}] s"

# Check the slice registers
slice_check_slots $block $results_dir/3_place_slots.txt

# Report timing with placement parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {clk hclk} {
    report_checks -group_path_count 5 -path_group $clock > $reports_dir/3_place_$clock.txt
    set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + min(0.0, [get_property $path slack])}]
    }
    puts [format "place: %s worst slack %.1f ps, total negative slack %.1f ps over %d endpoints" \
              $clock [get_property [lindex $paths 0] slack] $total [llength $paths]]
}
report_design_area

# Write the placement
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
puts "place: done in [expr {[clock seconds] - $start_time}] s"
