# Daleth-BVH slack of the paths that a metal-only ECO changed

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set changes_file $::env(ECO_CHANGES)
set report_file $::env(ECO_PATHS_REPORT)
set_thread_count [expr {min(4, $::env(THREADS))}]
source $flow_dir/session.tcl

# Read the final layout with its parasitics
set ::clock_tree_built 1
layout_open $results_dir/6_final.odb
read_spef $results_dir/6_final_slow.spef

# Collect the nets that the change list names, new nets and the nets that pins move to, and the moved pins
set nets {}
set moved {}
set source [open $changes_file]
while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words] == 0} continue
    if {[lindex $words 0] eq "move"} {
        lappend nets [lindex $words 2]
        lappend moved [lindex $words 1]
        continue
    }
    foreach word [lrange $words 2 end] {
        set net [lindex [split $word =] end]
        if {[string match eco_* $net]} {
            lappend nets $net
        }
    }
}
close $source
set nets [lsort -unique $nets]
puts "eco_paths: [llength $nets] nets and [llength $moved] moved pins from $changes_file"

# Worst slack through each net and into each moved pin, in every scene
proc eco_paths_worst {scene side arguments} {
    set slack [lindex [layout_end_slacks [concat -scenes $scene -path_delay $side $arguments -group_path_count 1]] 0]
    if {$slack eq ""} {
        return "untimed"
    }
    return $slack
}

set report [open $report_file w]
set header [format "%-48s %-11s %9s %9s" path scene setup_ps hold_ps]
puts $report "# Slack in ps of the paths through each net of the change list and into each moved pin"
puts $report $header
foreach mode $layout_modes {
    foreach corner $layout_corners {
        set scene ${mode}_$corner
        foreach net $nets {
            set through [list -through [get_nets $net]]
            puts $report [format "%-48s %-11s %9s %9s" $net $scene [eco_paths_worst $scene max $through] \
                              [eco_paths_worst $scene min $through]]
        }
        foreach reference $moved {
            set through [list -through [get_pins [string map {[ \\[ ] \\]} $reference]]]
            puts $report [format "%-48s %-11s %9s %9s" $reference $scene [eco_paths_worst $scene max $through] \
                              [eco_paths_worst $scene min $through]]
        }
    }
}
close $report
puts "eco_paths: wrote $report_file"
