# Stage slack from a stage database

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set stage $::env(SLACK_STAGE)
set database $::env(SLACK_DATABASE)
file mkdir $::env(REPORTS_DIR)
set_thread_count [expr {min(4, $::env(THREADS))}]
source $flow_dir/session.tcl

# Open the stage with the tree standing
set ::clock_tree_built 1
layout_open $database

# Time the wires as the stage that wrote the database did
# The routed stages give their own figures again. The estimates of the tree and global route stages can differ by a
# picosecond or so, since the database keeps their cells and routes but not the whole session that timed them.
puts "stage_slack: timing $database as stage $stage"
switch -glob -- $stage {
    4_cts* {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    5_1_global_route* {
        source $flow_dir/routing_layers.tcl
        estimate_parasitics -global_routing
    }
    5_route* - 5_eco* {
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    }
    6_final* {
        read_spef [file join [file dirname $database] 6_final_slow.spef]
    }
    default {
        error "stage_slack: no timing set for stage $stage"
    }
}

layout_report_slack $stage
puts "stage_slack: wrote $::env(REPORTS_DIR)/${stage}_slack.txt"
