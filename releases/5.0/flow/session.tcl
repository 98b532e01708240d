# Layout sessions after placement

# Time both modes at both corners
set layout_modes {func shift}
set layout_corners {slow fast}

# Bar the cells that synthesis bars, but free the delay cells for hold repair
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* SDF* ICG*}
set layout_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill the rows with decap cells before detailed routing, and the gaps left with plain fillers
# Decap cells bring M1 shapes that can break spacing to wires already routed, so they go in while the router can
# still see them. Both flavours that the rows hold are given. Every decap spans an even number of sites, four at
# least, so plain fillers take what is left.
set layout_decap_cells {}
foreach size {10 6 4 2 1} {
    lappend layout_decap_cells DECAPx${size}_ASAP7_75t_L DECAPx${size}_ASAP7_75t_SL
}
set layout_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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

# Repair slew, load and fanout with the scan controls free
# Both modes hold scan_en and scan_mode constant, and the timer gives a net that is constant in every mode no slew,
# so the repair would never see the scan controls' fan-out, whose slew sign-off limits too. Each mode's case
# values are put back after the repair.
proc layout_repair_design {args} {
    set held {}
    foreach mode $::layout_modes {
        set_mode $mode
        foreach port {scan_en scan_mode} {
            with_output_to_variable text [list report_constant [get_ports $port]]
            if {[regexp {case=([01])} $text -> value]} {
                lappend held [list $mode $port $value]
                unset_case_analysis [get_ports $port]
            }
        }
    }
    puts "session: repairing with [llength $held] case values lifted"
    repair_design {*}$args
    foreach entry $held {
        lassign $entry mode port value
        set_mode $mode
        set_case_analysis $value [get_ports $port]
    }
}

# Repair hold in every scene, with the kit's delay cells freed
# The delay cells are barred with the other narrow cells, but a hold pad needs delay, not drive: at the fast corner
# an HB4xp67 gives nearly three times the delay of a BUFx2 for 40% more width. The 10 ps margin covers the gap
# between these estimates and the sign-off extraction (1.2 ps on the hwrite input path), and the 4 to 6 ps by
# which flat timing at the top can read hold worse than the block alone. Only ends under the margin are padded,
# since by default the repair also pads ends a few picoseconds above it.
proc layout_repair_hold {} {
    unset_dont_use $::layout_hold_cells
    repair_timing -hold -hold_margin 10 -hold_missed_only
    set_dont_use $::layout_dont_use
}

# Count the markers in a router's report; a report that was not written has none
proc layout_count_markers {report_file} {
    set count 0
    if {[file exists $report_file]} {
        set report [open $report_file]
        while {[gets $report line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $report
    }
    return $count
}

# Read the slack of each ending path from a report in end format
proc layout_end_slacks {arguments} {
    with_output_to_variable ends [concat report_checks $arguments -endpoint_path_count 1 -format end]
    set slacks {}
    foreach line [split $ends \n] {
        if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

# Write the worst setup and hold slack, failing endpoints and TNS of each clock in each scene
proc layout_report_slack {stage} {
    set report [open $::env(REPORTS_DIR)/${stage}_slack.txt w]
    set header [format "%-11s %-5s %9s %7s %10s %9s %7s %10s" \
                    scene clock setup_ws fails setup_tns hold_ws fails hold_tns]
    puts $report $header
    puts "$stage: $header"
    foreach mode $::layout_modes {
        foreach corner $::layout_corners {
            set scene ${mode}_$corner
            foreach clock {clk hclk} {
                set figures {}
                foreach side {max min} {
                    set worst [lindex [layout_end_slacks [list -scenes $scene -path_delay $side -path_group $clock \
                                                              -group_path_count 1]] 0]
                    set failing {}
                    if {$worst ne "" && $worst < 0} {
                        set failing [layout_end_slacks [list -scenes $scene -path_delay $side -path_group $clock \
                                                            -group_path_count 100000 -slack_max 0]]
                    }
                    set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
                    lappend figures [expr {$worst eq "" ? "-" : $worst}] [llength $failing] $total
                }
                set line [format "%-11s %-5s %9s %7d %10.1f %9s %7d %10.1f" $scene $clock {*}$figures]
                puts $report $line
                puts "$stage: $line"
            }
        }
    }
    close $report
}
