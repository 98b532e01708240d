# Clock tree figures

# List the buffers and nets of the tree below a net, through clock gates if asked
proc clock_tree_walk {net through_gates} {
    set buffers {}
    set nets {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {$through_gates && [string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return [list $buffers $nets]
}

# Find the nets of the tree below a net that reach registers, without passing a clock gate
proc clock_tree_leaves {net} {
    set leaves {}
    foreach candidate [lindex [clock_tree_walk $net 0] 1] {
        foreach iterm [$candidate getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend leaves $candidate
                break
            }
        }
    }
    return $leaves
}

# Find the clock pins of the macros
proc clock_macro_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Return the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Return the middle arrival at each register clock pin of a clock, macros left out
proc clock_register_arrivals {clock corner} {
    set macro_masters {}
    foreach iterm [clock_macro_pins] {
        lappend macro_masters [[[$iterm getInst] getMaster] getName]
    }
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] in $macro_masters} continue
        set arrival [clock_arrival $pin $clock func_$corner]
        if {[llength $arrival] == 2} {
            lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        }
    }
    return $times
}

# Write insertion delay and skew of each clock at each corner, with the macros against their registers, and return
# the slowest clock-pin edge
proc clock_report {stage} {
    set report_file $::env(REPORTS_DIR)/${stage}_clocks.txt
    set report [open $report_file w]
    set block [ord::get_db_block]
    puts $report "Register clock pins, rising edge, functional mode; a pin's arrival is the middle of early and late."
    puts $report [format "%-6s %-6s %9s %8s %8s %8s %8s %8s" \
                      clock corner registers mean_ps min_ps max_ps skew_ps buffers]
    set means {}
    foreach clock {clk hclk} {
        set root [$block findNet $clock]
        set buffers [llength [lindex [clock_tree_walk $root 1] 0]]
        foreach corner $::layout_corners {
            set times [clock_register_arrivals $clock $corner]
            set count [llength $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set means $clock $corner $mean
            set line [format "%-6s %-6s %9d %8.1f %8.1f %8.1f %8.1f %8d" $clock $corner $count $mean $low $high \
                          [expr {$high - $low}] $buffers]
            puts $report $line
            puts "$stage: clock $line"
        }
    }

    puts $report "\nMacro clock pins against the mean of their clock's registers (negative: earlier)."
    puts $report [format "%-80s %-6s %9s %9s" pin corner late_ps offset_ps]
    foreach iterm [clock_macro_pins] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $name]
        foreach clock {clk hclk} {
            foreach corner $::layout_corners {
                set arrival [clock_arrival $pin $clock func_$corner]
                if {[llength $arrival] != 2} continue
                set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
                puts $report [format "%-80s %-6s %9.1f %9.1f" $name $corner [lindex $arrival 1] \
                                  [expr {$middle - [dict get $means $clock $corner]}]]
            }
        }
    }

    # Find the slowest edge at any register or macro clock pin
    set slowest 0.0
    set slowest_pin ""
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
    }
    puts $report [format "\nSlowest clock-pin edge over both corners: %.1f ps at %s" $slowest $slowest_pin]
    puts [format "%s: slowest clock-pin edge %.1f ps at %s" $stage $slowest $slowest_pin]

    puts $report "\nThe timer's skew between registers joined by a path, uncertainty and CRPR included:"
    foreach corner $::layout_corners {
        puts $report "\n$corner corner, setup"
        with_output_to_variable text [list report_clock_skew -scenes func_$corner -digits 1]
        puts $report $text
        puts $report "$corner corner, hold"
        with_output_to_variable text [list report_clock_skew -hold -scenes func_$corner -digits 1]
        puts $report $text
    }
    close $report
    puts "$stage: wrote $report_file"
    return $slowest
}
