# Layout sessions after placement

set layout_modes {func shift}
set layout_corners {slow fast}
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* SDF* ICG*}

# Read both modes' constraints, with port budgets behind the tree once it stands
proc layout_read_constraints {} {
    foreach mode $::layout_modes {
        set sdc $::env([string toupper $mode]_SDC)
        puts "session: reading $sdc as mode $mode"
        read_sdc -mode $mode $sdc
    }
}

# Open a stage's database, timed in each mode at the slow and the fast corner
proc layout_open {database} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }

    # Read both corners' cells; each scene below picks its own
    foreach library [concat $::env(SLOW_LIBRARIES) $::env(FAST_LIBRARIES) $::env(MACRO_LIBRARIES)] {
        read_liberty $library
    }

    puts "session: reading $database"
    read_db $database
    layout_read_constraints

    # Define the scenes
    # The SRAMs have one typical view, which serves both corners under the constraints' own derate.
    foreach mode $::layout_modes {
        foreach corner $::layout_corners {
            set libraries [concat $::env([string toupper $corner]_LIBRARIES) $::env(MACRO_LIBRARIES)]
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::layout_dont_use
}

# Print setup and hold WNS and TNS of each clock in each scene
proc layout_report_slack {stage} {
    set report [open $::env(REPORTS_DIR)/${stage}_slack.txt w]
    puts $report [format "%-12s %-6s %10s %12s %10s %12s" scene clock setup_wns setup_tns hold_wns hold_tns]
    foreach mode $::layout_modes {
        foreach corner $::layout_corners {
            set scene ${mode}_$corner
            foreach clock {clk hclk} {
                set figures {}
                foreach side {max min} {
                    set worst 0.0
                    set total 0.0
                    with_output_to_variable ends [list report_checks -scenes $scene -path_delay $side -path_group $clock \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end]
                    foreach line [split $ends \n] {
                        if {[regexp {\s(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
                            set worst [expr {min($worst, $slack)}]
                            set total [expr {$total + $slack}]
                        }
                    }
                    lappend figures $worst $total
                }
                set line [format "%-12s %-6s %10.1f %12.1f %10.1f %12.1f" $scene $clock {*}$figures]
                puts $report $line
                puts "$stage: $line"
            }
        }
    }
    close $report
}
