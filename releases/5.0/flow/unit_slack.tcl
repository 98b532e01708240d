# Worst slack by unit

set results_dir $::env(RESULTS_DIR)
set stage $::env(UNIT_STAGE)
set report $::env(UNIT_REPORT)
set platform_dir $::env(PLATFORM_DIR)

# Read the slow corner and the stage's database
foreach library [concat $::env(SLOW_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}
read_db $results_dir/$stage.odb
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
if {[string match 3_* $stage]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Name the unit of a register by its first two levels, or one outside the two engines, below the wrapper's own
# instance of the block
proc unit_of {pin_name} {
    set levels [split [regsub -all {\\\.} $pin_name @] .]
    if {[lindex $levels 0] eq "u_bvh"} {
        set levels [lrange $levels 1 end]
    }
    set first [lindex $levels 0]
    if {[llength $levels] < 3 || $first ni {u_rebuild_scheduler u_refit_engine}} {
        return [regsub {\[.*} $first {}]
    }
    return "$first.[regsub {\[.*} [lindex $levels 1] {}]"
}

# Keep the worst endpoint of each unit
array set worst {}
set count 0
foreach clock {clk hclk} {
    foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
                      -sort_by_slack] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set unit [unit_of $endpoint]
        incr count
        if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
            set worst($unit) [list $slack $clock [get_full_name [get_property $path startpoint]] $endpoint]
        }
    }
}

# Write the table, worst unit first
set rows {}
foreach unit [array names worst] {
    lappend rows [concat [list $unit] $worst($unit)]
}
set stream [open $report w]
puts $stream [format "%-36s %-5s %9s  %s" unit clock "slack ps" "worst path, start -> end"]
foreach row [lsort -real -index 1 $rows] {
    lassign $row unit slack clock start end
    puts $stream [format "%-36s %-5s %9.1f  %s -> %s" $unit $clock $slack $start $end]
}
close $stream
puts "unit slack: $count endpoints in [llength $rows] units, worst [format %.1f [lindex [lsort -real -index 1 $rows] 0 1]] ps,\
      table in $report"
