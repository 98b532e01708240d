# Daleth-BVH synchronizer settling time

set results_dir $::env(SETTLE_RESULTS)
set config_file $::env(SETTLE_CONFIG)
set report_file $::env(SETTLE_REPORT)
set corners {slow fast}
set_thread_count [expr {min(4, $::env(THREADS))}]
set start_time [clock seconds]

# Read each first stage's minimum settling time from the settling bounds
set stream [open $::env(SETTLE_BOUNDS)]
set minima {}
set bound_clocks {}
set port_budgets {}
foreach line [split [read $stream] \n] {
    if {[regexp {^settle_bound\s+(\w+)\s+\{([^\}]+)\}\s+(\d+)\s*$} $line -> clock pattern minimum]} {
        lappend minima $pattern $minimum
        dict set bound_clocks $pattern $clock
    } elseif {[regexp {^settle_ports\s+(\w+)\s+\{([^\}]+)\}\s+(\d+)\s+(\d+)\s*$} $line -> clock ports budget \
                   minimum]} {
        lappend port_budgets $clock $ports $budget $minimum
    }
}
close $stream
if {![llength $minima]} {
    error "settle: no settle_bound in $::env(SETTLE_BOUNDS)"
}

# Read both corners' cells and the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(SLOW_LIBRARIES) $::env(FAST_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}
puts "settle: reading $results_dir/6_final.odb with 6_final_func.sdc"
read_db $results_dir/6_final.odb
read_sdc -mode func $results_dir/6_final_func.sdc

# Read a bad input's constraints after the release's own, where one is given
if {[info exists ::env(SETTLE_APPEND_SDC)] && $::env(SETTLE_APPEND_SDC) ne ""} {
    puts "settle: reading $::env(SETTLE_APPEND_SDC) after 6_final_func.sdc"
    read_sdc -mode func $::env(SETTLE_APPEND_SDC)
}

# Time the functional mode at each corner with that corner's parasitics
foreach corner $corners {
    set libraries [concat $::env([string toupper $corner]_LIBRARIES) $::env(MACRO_LIBRARIES)]
    define_scene $corner -mode func -liberty $libraries
}
foreach corner $corners {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}

# Check that every driver with a load has parasitics
# Tie cells and outputs that nothing reads have none, and need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {![string match TIE* $cell] && [llength $loads]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "settle: [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
puts "settle: every loaded driver has parasitics"

# Read the crossings of the sign-off configuration
# A reset entry names the stage vectors of its synchronizers and a synchronizer entry the registers that cross, so
# the data synchronizers' first stages are found from their sources below.
set stream [open $config_file]
set config [read $stream]
close $stream
set reset_vectors {}
set crossing_sources {}
foreach entry [lrange [split [string map {"\[\[crossing\]\]" \x01} $config] \x01] 1 end] {
    set entry [lindex [split [string map {"\n\[" \x02} $entry] \x02] 0]
    if {![regexp {scheme\s*=\s*"(\w+)"} $entry -> scheme]} {
        error "settle: a crossing without a scheme in $config_file"
    }
    if {$scheme eq "reset" && [regexp {\nto\s*=\s*\[([^\]]*)\]} $entry -> names]} {
        lappend reset_vectors {*}[regsub -all {"} [regexp -all -inline {"[^"]+"} $names] ""]
    } elseif {$scheme eq "synchroniser" && [regexp {\nfrom\s*=\s*\[([^\]]*)\]} $entry -> names]} {
        lappend crossing_sources {*}[regsub -all {"} [regexp -all -inline {"[^"]+"} $names] ""]
    }
}
if {![llength $reset_vectors] || ![llength $crossing_sources]} {
    error "settle: no reset or synchronizer crossings in $config_file"
}
puts "settle: [llength $reset_vectors] reset synchronizers and [llength $crossing_sources] crossing registers in\
      $config_file"

# Find the registers of an RTL name, which synthesis gives a type suffix
set register_names {}
foreach cell [all_registers -cells] {
    lappend register_names [get_full_name $cell]
}

proc settle_registers {name} {
    set pattern "^[string map {. \\. [ \\[ ] \\] $ \\$} $name](\\\[\\d+\\\])?\\$"
    return [lsort [lsearch -all -inline -regexp $::register_names $pattern]]
}

# Quote the brackets of a name for the object finders
proc settle_cells {names} {
    return [get_cells [lmap name $names {string map {[ \\[ ] \\]} $name}]]
}

# Leave out the scan inputs, which functional mode never takes, and the lockup latch that leads to one
proc settle_functional_end {pin} {
    set cell [get_cells -of_objects $pin]
    return [expr {[get_property $pin lib_pin_name] ne "SI" && ![string match {DLL*} [get_property $cell ref_name]]}]
}

# Take the stage of each reset synchronizer whose data input no other stage drives
set first_stages {}
foreach vector $reset_vectors {
    set stages [settle_registers $vector]
    if {[llength $stages] < 2} {
        error "settle: $vector matches [llength $stages] registers, a synchronizer needs two stages or more"
    }
    set firsts {}
    foreach stage $stages {
        set others [settle_cells [lsearch -all -inline -exact -not $stages $stage]]
        if {![llength [find_timing_paths -path_delay max -from $others -to [settle_cells $stage]]]} {
            lappend firsts $stage
        }
    }
    if {[llength $firsts] != 1} {
        error "settle: $vector has [llength $firsts] stages that no other stage drives"
    }
    lappend first_stages [lindex $firsts 0] $vector
}

# Take the register in the other clock that each crossing register reaches
foreach source $crossing_sources {
    set registers [settle_registers $source]
    if {[llength $registers] != 1} {
        error "settle: $source matches [llength $registers] registers"
    }
    set firsts {}
    foreach path [find_timing_paths -path_delay max -from [settle_cells $registers] -group_path_count 10000 \
                      -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set launch [get_name [get_property $path startpoint_clock]]
        set capture [get_name [get_property $path endpoint_clock]]
        if {$launch ne $capture && [settle_functional_end $end]} {
            lappend firsts [get_full_name [get_cells -of_objects $end]]
        }
    }
    set firsts [lsort -unique $firsts]
    if {[llength $firsts] != 1} {
        error "settle: $source reaches [llength $firsts] registers in the other clock: $firsts"
    }
    lappend first_stages [lindex $firsts 0] "synchronizer of $source"
}

# Add command_valid, whose input the clk copy of hresetn closes at any time against clk
# A wrapper top puts the block's instance name in front of it, and synthesis a type suffix after it.
set command_valid [lsearch -all -inline -regexp $register_names {(^|\.)u_command_crossing\.command_valid(\[\d+\])?\$}]
if {[llength $command_valid] != 1} {
    error "settle: u_command_crossing.command_valid matches [llength $command_valid] registers"
}
lappend first_stages [lindex $command_valid 0] "held off by the clk copy of hresetn"

# Add every other register that the settling bounds name, those behind the reset copies
foreach {pattern minimum} $minima {
    set matches [lsearch -all -inline -glob [lmap name $register_names {string map {\\ {}} $name}] $pattern]
    if {[llength $matches] != 1} {
        error "settle: $pattern matches [llength $matches] registers, one expected"
    }
    if {[lsearch -exact $first_stages [lindex $matches 0]] < 0} {
        lappend first_stages [lindex $matches 0] "behind a reset copy"
    }
}
foreach {stage role} $first_stages {
    puts "settle: $stage ($role)"
}

# Split a report of full paths into the figures of each path, in ps
# A stage has the clock period to settle, plus the clock skew with the pessimism removed, less the path from its
# clock pin and the next stage's setup time. That is the slack with the setup uncertainty added back, and with the
# period less the settling bound where a bound sets the capture edge, which is checked for each path.
proc settle_paths {text clock} {
    set paths {}
    foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
        if {![regexp {^(\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]} {
            error "settle: unreadable path: [string range $block 0 200]"
        }
        if {[regexp {output external delay} $block]} {
            lappend ::settle_port_ends $end
            continue
        }

        # Leave out the ends that the other clock captures, which the crossing bounds time without clock edges
        if {![regexp {Endpoint: \S+\s+\([^)]*clocked by (\S+)\)} $block -> end_clock]} {
            error "settle: no capture clock in the path from $start to $end"
        }
        if {$end_clock ne $clock} {
            lappend ::settle_other_clock_ends $end \
                [regexp -line {^\s*-?[\d.]+\s+-?[\d.]+\s+clock \S+ \((rise|fall) edge\)} $block]
            continue
        }

        # Count a lockup latch as a scan end, bounded where a maximum delay sets its required time
        if {[string match {DLL*} [get_property [get_cells [string map {[ \\[ ] \\]} $end]] ref_name]]} {
            lappend ::settle_latch_ends $end [regexp -line {^\s*-?[\d.]+\s+-?[\d.]+\s+max_delay\s*$} $block]
            continue
        }
        set figures [dict create start $start end $end pessimism 0.0]
        set side launch
        set last_pin ""
        foreach line [split $block \n] {
            if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
                dict set figures ${side}_edge $time
                dict set figures ${side}_clock $clock
            } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
                set owner [expr {$side eq "launch" ? $start : $end}]
                if {[string first "$owner/" $pin] == 0 && ![dict exists $figures ${side}_pin]} {
                    dict set figures ${side}_pin $time
                }
                set last_pin $pin
            } elseif {$side eq "launch" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
                dict set figures arrival $time
                dict set figures end_pin $last_pin
                set side capture
            } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay]} {
                dict set figures uncertainty [expr {-$delay}]
            } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
                dict set figures pessimism $delay
            } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> delay]} {
                dict set figures setup [expr {-$delay}]
            } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
                dict set figures slack $slack
            }
        }
        foreach key {launch_edge launch_pin arrival end_pin capture_edge capture_pin uncertainty setup slack} {
            if {![dict exists $figures $key]} {
                error "settle: no $key in the path from $start to $end"
            }
        }
        dict with figures {
            set bound [expr {$capture_edge - $launch_edge}]
            set period [get_property [get_clocks $launch_clock] period]
            set path [expr {$arrival - $launch_pin}]
            set skew [expr {$capture_pin - $capture_edge + $pessimism - ($launch_pin - $launch_edge)}]
            set settle [expr {$period + $skew - $path - $setup}]
            if {abs($settle - ($period - $bound) - $slack - $uncertainty) > 0.01} {
                error "settle: $start to $end_pin settles in $settle ps, not the slack $slack ps, the\
                       uncertainty $uncertainty ps and the period $period ps less the bound $bound ps"
            }
        }
        dict set figures period $period
        dict set figures path $path
        dict set figures skew $skew
        dict set figures settle $settle
        lappend paths $figures
    }
    return [lsort -command {apply {{first second} {
        expr {[dict get $first settle] - [dict get $second settle] < 0 ? -1 : 1}
    }}} $paths]
}

# Split a report of one path to a settled port into its figures, in ps
# The neighbor takes the port one clock period after the launch, and needs its own budget before that edge. The rest
# is the register's to settle: the slack with the setup uncertainty and the minimum that raised the budget added back.
proc settle_port_path {text clock budget minimum} {
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> port]} {
        error "settle: unreadable port path: [string range $text 0 200]"
    }
    set figures [dict create start $start port $port pessimism 0.0]
    set side launch
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time]} {
            dict set figures ${side}_edge $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
            if {$side eq "launch" && [string first "$start/" $pin] == 0 && ![dict exists $figures launch_pin]} {
                dict set figures launch_pin $time
            } elseif {$side eq "capture"} {
                dict set figures capture_pin $time
            }
        } elseif {$side eq "launch" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
            dict set figures arrival $time
            set side capture
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay]} {
            dict set figures uncertainty [expr {-$delay}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set figures pessimism $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay} $line -> delay]} {
            dict set figures external [expr {-$delay}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set figures slack $slack
        }
    }
    foreach key {launch_edge launch_pin arrival capture_edge capture_pin uncertainty external slack} {
        if {![dict exists $figures $key]} {
            error "settle: no $key in the path from $start to $port"
        }
    }
    dict with figures {
        set period [get_property [get_clocks $clock] period]
        set path [expr {$arrival - $launch_pin}]
        set skew [expr {$capture_pin - $capture_edge + $pessimism - ($launch_pin - $launch_edge)}]
        set settle [expr {$period + $skew - $path - $budget}]
        set expected [expr {$slack + $uncertainty + $external - $budget + $period - ($capture_edge - $launch_edge)}]
        if {abs($settle - $expected) > 0.01} {
            error "settle: $start to $port settles in $settle ps, not the slack $slack ps with the uncertainty\
                   $uncertainty ps and the output delay $external ps less the budget $budget ps"
        }
    }
    dict set figures period $period
    dict set figures path $path
    dict set figures skew $skew
    dict set figures settle $settle
    return $figures
}

# Time every functional path from each stage at each corner
set short {}
set uncovered {}
set bounded_scan {}
set bounded_crossings {}
set ports_unsettled {}
set report [open $report_file w]
puts $report "# Time in ps that each synchronizer's first stage and command_valid have to settle before their next"
puts $report "# stage: the clock period and skew less the path and the setup time, which is the slack without the"
puts $report "# setup uncertainty. Functional mode, $results_dir/6_final.odb with each corner's parasitics."
set row_format "%-6s %-56s %-5s %7s  %-54s %6s %6s %6s %5s %8s %8s"
foreach corner $corners {
    puts $report ""
    puts $report [format $row_format corner "first stage" clock period "next stage" path setup skew unc slack settle]
    foreach {stage role} $first_stages {
        with_output_to_variable text {
            report_checks -scenes $corner -path_delay max -from [settle_cells $stage] -group_path_count 10000 \
                -endpoint_path_count 1 -format full_clock -digits 3
        }
        set minimum ""
        foreach {pattern value} $minima {
            if {[string match $pattern [string map {\\ {}} $stage]]} {
                set minimum $value
                set bound_clock [dict get $bound_clocks $pattern]
            }
        }
        if {$minimum eq ""} {
            error "settle: no settling bound names $stage"
        }
        set bound [expr {min([get_property [get_clocks $bound_clock] period] - $minimum, \
                             [get_property [get_clocks clk] period])}]

        # Split the paths into functional ones and scan ones, which the bound must leave out
        set paths {}
        set scan_ends 0
        set scan_bounded 0
        set ::settle_port_ends {}
        set ::settle_other_clock_ends {}
        set ::settle_latch_ends {}
        foreach figures [settle_paths $text $bound_clock] {
            if {[settle_functional_end [get_pins [string map {[ \\[ ] \\]} [dict get $figures end_pin]]]]} {
                lappend paths $figures
            } else {
                incr scan_ends
                if {abs([dict get $figures capture_edge] - [dict get $figures launch_edge] - $bound) <= 0.5} {
                    incr scan_bounded
                    lappend bounded_scan [format "%s %s to %s is held to the settling bound" $corner $stage \
                                              [dict get $figures end_pin]]
                }
            }
        }
        foreach {end held} $::settle_latch_ends {
            incr scan_ends
            if {$held} {
                incr scan_bounded
                lappend bounded_scan [format "%s %s to %s is held to the settling bound" $corner $stage $end]
            }
        }
        if {![llength $paths]} {
            error "settle: $stage reaches no register at the $corner corner"
        }
        foreach figures $paths {
            dict with figures {
                puts $report [format $row_format $corner $stage $launch_clock [format %.1f $period] $end_pin \
                                  [format %.1f $path] [format %.1f $setup] [format %.1f $skew] \
                                  [format %.0f $uncertainty] [format %.1f $slack] [format %.1f $settle]]
            }
        }
        set worst [lindex $paths 0]
        puts [format "settle: %-4s %-56s %7.1f ps, least of %d next stages (%s), %d scan inputs (%d bounded),\
                      %d ports or internal ends and %d ends in the other clock left out" $corner $stage \
                  [dict get $worst settle] [llength $paths] [dict get $worst end_pin] $scan_ends $scan_bounded \
                  [llength $::settle_port_ends] [expr {[llength $::settle_other_clock_ends] / 2}]]
        if {[llength $::settle_port_ends]} {
            puts "settle: $corner $stage reaches the ports or internal ends [lsort -unique $::settle_port_ends]"
        }
        foreach {end edges} $::settle_other_clock_ends {
            puts "settle: $corner $stage reaches $end in the other clock"
            if {$edges} {
                lappend bounded_crossings "$corner $stage to $end is timed from clock edges, not by the crossing bound"
            }
        }

        # Check that the bound sets the capture edge of every functional path
        set free 0
        foreach figures $paths {
            set edges [expr {[dict get $figures capture_edge] - [dict get $figures launch_edge]}]
            if {abs($edges - $bound) > 0.5} {
                incr free
                lappend uncovered [format "%s %s to %s has %.1f ps between its edges, not the bound of %.1f ps" \
                                       $corner $stage [dict get $figures end_pin] $edges $bound]
            }
        }
        puts [format "settle: %-4s %-56s bound %.1f ps covers %d of %d functional paths" $corner $stage $bound \
                  [expr {[llength $paths] - $free}] [llength $paths]]
        if {[dict get $worst settle] < $minimum} {
            lappend short [format "%s %s %.1f ps, under the minimum of %s ps" $corner $stage [dict get $worst settle] \
                               $minimum]
        }
    }

    # Time every register that drives a settled port, against the neighbor's own budget
    foreach {clock ports budget minimum} $port_budgets {
        set port_objects [get_ports -quiet $ports]
        if {![llength $port_objects]} {
            error "settle: $ports names no port"
        }
        set port_paths {}
        foreach port $port_objects {
            set starts {}
            foreach path [find_timing_paths -scenes $corner -path_delay max -to $port -group_path_count 1000 \
                              -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                set start [get_property $path startpoint]
                if {[get_property $start is_port] || ![get_property [get_cells -of_objects $start] is_sequential]} {
                    error "settle: [get_full_name $port] is reached from [get_full_name $start], not a register"
                }
                lappend starts [get_full_name [get_cells -of_objects $start]]
            }
            if {![llength $starts]} {
                error "settle: no path reaches [get_full_name $port] at the $corner corner"
            }
            foreach start [lsort -unique $starts] {
                with_output_to_variable text {
                    report_checks -scenes $corner -path_delay max -from [settle_cells $start] -to $port \
                        -format full_clock -digits 3
                }
                dict lappend port_paths $start [settle_port_path $text $clock $budget $minimum]
            }
        }
        foreach start [lsort -dictionary [dict keys $port_paths]] {
            set paths [dict get $port_paths $start]
            set paths [lsort -real -index end [lmap figures $paths {list $figures [dict get $figures settle]}]]
            set paths [lmap item $paths {lindex $item 0}]
            foreach figures $paths {
                dict with figures {
                    puts $report [format $row_format $corner $start $clock [format %.1f $period] $port \
                                      [format %.1f $path] [format %.1f $budget] [format %.1f $skew] \
                                      [format %.0f $uncertainty] [format %.1f $slack] [format %.1f $settle]]
                }
            }
            set worst [lindex $paths 0]
            puts [format "settle: %-4s %-56s %7.1f ps, least of %d ports (%s)" $corner $start [dict get $worst settle] \
                      [llength $paths] [dict get $worst port]]

            # Check that the raised budget sets the required time of every port path
            set free 0
            foreach figures $paths {
                if {abs([dict get $figures external] - $budget - $minimum) > 0.5 || \
                        abs([dict get $figures capture_edge] - [dict get $figures launch_edge] - \
                            [dict get $figures period]) > 0.5} {
                    incr free
                    lappend ports_unsettled [format "%s %s to %s has %.1f ps of output delay, not the budget of %d\
                                                     ps and the minimum of %d ps" $corner $start \
                                                 [dict get $figures port] [dict get $figures external] $budget \
                                                 $minimum]
                }
            }
            puts [format "settle: %-4s %-56s output delay %d ps covers %d of %d port paths" $corner $start \
                      [expr {$budget + $minimum}] [expr {[llength $paths] - $free}] [llength $paths]]
            if {[dict get $worst settle] < $minimum} {
                lappend short [format "%s %s to %s %.1f ps, under the minimum of %s ps" $corner $start \
                                   [dict get $worst port] [dict get $worst settle] $minimum]
            }
        }
    }
}
puts $report ""
foreach {pattern value} $minima {
    puts $report [format "minimum %-52s %5s ps" $pattern $value]
}
puts $report "short [llength $short]"
puts $report "uncovered [llength $uncovered]"
puts $report "scan bounded [llength $bounded_scan]"
puts $report "crossings bounded [llength $bounded_crossings]"
puts $report "ports unsettled [llength $ports_unsettled]"
close $report
puts "settle: wrote $report_file in [expr {[clock seconds] - $start_time}] s"

# Fail on any scan path that a bound still holds, since functional mode never takes it
if {[llength $bounded_scan]} {
    foreach line $bounded_scan {
        puts "settle: $line"
    }
    puts "settle: [llength $bounded_scan] scan paths held to a settling bound FAIL"
    exit 1
}

# Fail on any path into the other clock that a settling bound takes from the crossing bound
if {[llength $bounded_crossings]} {
    foreach line $bounded_crossings {
        puts "settle: $line"
    }
    puts "settle: [llength $bounded_crossings] crossing paths outside the crossing bound FAIL"
    exit 1
}

# Fail on any functional path that the bound of its stage does not cover
if {[llength $uncovered]} {
    foreach line $uncovered {
        puts "settle: $line"
    }
    puts "settle: [llength $uncovered] functional paths outside their settling bound FAIL"
    exit 1
}

# Fail on any port path whose output delay leaves its register no settling time
if {[llength $ports_unsettled]} {
    foreach line $ports_unsettled {
        puts "settle: $line"
    }
    puts "settle: [llength $ports_unsettled] port paths without their settling time FAIL"
    exit 1
}

# Fail on any first stage that has less than its minimum to settle
if {[llength $short]} {
    foreach line $short {
        puts "settle: $line"
    }
    puts "settle: [llength $short] first stages short of their minimum FAIL"
    exit 1
}
puts "settle: every first stage and every register at a settled port has its minimum or more to settle at both\
      corners"
