# Scan insertion by database edits

# Scan settings
# A flop fed from rst_n or hresetn is a synchronizer, and scan_mode is constant in function.
set scan_asynchronous_inputs {rst_n hresetn}
set scan_static_inputs {scan_mode}
set scan_chain_count 8
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_output_buffer_master BUFx2_ASAP7_75t_L

# Follow a net back through buffers, inverters and clock gates to a port or a cell output
proc scan_net_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net == "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver == ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return ""
}

proc scan_is_flop {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# Name the clock port that reaches a flop's clock pin
proc scan_clock_domain {inst} {
    set source [scan_net_source [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] == "port"} {
        return [lindex $source 1]
    }
    return "unknown"
}

# Gather the ports, flops and tie cells that feed a net within a few cells
proc scan_cone_sources {net depth} {
    set source [scan_net_source $net]
    if {$source == "" || [lindex $source 0] == "port"} {
        return [list $source]
    }
    set inst [lindex $source 1]
    if {[scan_is_flop $inst]} {
        return [list $source]
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        return [list tie]
    }
    if {$depth == 0} {
        return [list deep]
    }
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sources {*}[scan_cone_sources [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $sources
}

# Find the synchronizer flops: those fed only from another clock, an asynchronous input or an earlier
# synchronizer stage, besides static inputs and constants
# A data synchronizer holds two stages. A flop after its second stage, such as an edge detector or the idle
# level's extra hclk stage, is ordinary state and goes on a chain. A reset synchronizer keeps its whole chain.
proc scan_synchronizers {block asynchronous_inputs static_inputs} {
    set domain [dict create]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_is_flop $inst]} {
            lappend flops $inst
            dict set domain $inst [scan_clock_domain $inst]
        }
    }
    set found [dict create]
    set reset_chain [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set added 0
        foreach inst $flops {
            if {[dict exists $found $inst]} {
                continue
            }
            set crossing 0
            set follows 0
            set reset 0
            set other 0
            foreach source [scan_cone_sources [[$inst findITerm D] getNet] 3] {
                lassign $source kind origin
                if {$kind == "port" && $origin in $asynchronous_inputs} {
                    set crossing 1
                    set reset 1
                } elseif {$kind == "port" && $origin in $static_inputs} {
                } elseif {$kind == "tie"} {
                } elseif {$kind == "cell" && [dict get $domain $origin] != [dict get $domain $inst]} {
                    set crossing 1
                } elseif {$kind == "cell" && [dict exists $reset_chain $origin]} {
                    set follows 1
                    set reset 1
                } elseif {$kind == "cell" && [dict exists $found $origin] && [dict get $found $origin] == "first"} {
                    set follows 1
                } else {
                    set other 1
                }
            }
            if {!$other && ($crossing || $follows)} {
                dict set found $inst [expr {$crossing ? "first" : "later"}]
                if {$reset} {
                    dict set reset_chain $inst 1
                }
                incr added
            }
        }
        if {$added == 0} {
            break
        }
    }
    return $found
}

# Swap every plain flop for its scan twin, outside the synchronizers
proc scan_swap_flops {block report_file} {
    global scan_asynchronous_inputs scan_static_inputs
    set db [ord::get_db]
    set synchronizers [scan_synchronizers $block $scan_asynchronous_inputs $scan_static_inputs]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set report [open $report_file w]

    set swapped 0
    set kept 0
    set unscannable 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {^DFF([HL])QN(x[0-9]+)_} $master {SDF\1\2_} twin]} {
            if {[string match DFF* $master]} {
                puts $report "no scan twin: [$inst getName] $master"
                incr unscannable
            }
            continue
        }
        if {[dict exists $synchronizers $inst]} {
            puts $report "synchronizer, [dict get $synchronizers $inst] stage: [$inst getName]"
            incr kept
            continue
        }
        set twin_master [$db findMaster $twin]
        if {$twin_master == "NULL"} {
            error "scan: no master $twin for [$inst getName]"
        }

        # Rebuild the flop on its twin, keeping its name and nets
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && [lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin_master $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    close $report
    puts "scan: swapped $swapped flops, kept $kept synchronizer flops, $unscannable flops without a scan twin"
}

# Order the flops of one band as a loop from the west edge: east along its lower half, back west along
# its upper half
proc scan_band_order {members} {
    set sorted [lsort -real -index 2 $members]
    set half [expr {[llength $sorted] / 2}]
    set lower [lsort -real -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $sorted $half end]]
    return [concat $lower $upper]
}

# Name the clock gate that a flop's clock passes, through buffers, or free for the clock itself
proc scan_clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver getInst] getName]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return free
}

# Stitch balanced chains by location, from scan_in[k] to scan_out[k]
proc scan_stitch_chains {block report_file} {
    global scan_chain_count scan_lockup_master scan_output_buffer_master
    set db [ord::get_db]
    set lockup_master [$db findMaster $scan_lockup_master]
    set buffer_master [$db findMaster $scan_output_buffer_master]

    # Gather the scan flops with their centres and clocks
    set flops {}
    set domain_sizes [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set domain [scan_clock_domain $inst]
        lappend flops [list $inst $x $y $domain [scan_clock_branch $inst]]
        dict incr domain_sizes $domain
    }
    set total [llength $flops]
    if {$total < $scan_chain_count} {
        error "scan: only $total scan flops for $scan_chain_count chains"
    }

    # Cut the flops into bands of equal count, south to north
    set flops [lsort -real -index 2 $flops]
    set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes] 0]
    set report [open $report_file w]
    set start 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
        set members [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        # Put the other clocks' flops at the start of the chain, so it changes clock once at most
        # The main clock's flops follow in one loop for each clock gate's branch, because the tree balances the
        # gated branches against the free one only coarsely, and every hop between branches would take hold
        # buffers in shift.
        set other {}
        set branches [dict create]
        foreach member $members {
            if {[lindex $member 3] == $main_domain} {
                dict lappend branches [lindex $member 4] $member
            } else {
                lappend other $member
            }
        }
        set order [lsort -index 3 [scan_band_order $other]]
        foreach branch [lsort [dict keys $branches]] {
            set order [concat $order [scan_band_order [dict get $branches $branch]]]
        }

        # Take scan_in through a buffer of its own, beside the pin
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set in_net [$scan_in getNet]
        if {$in_net == "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $in_net
        }
        set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        set pin_box [$scan_in getBBox]
        $in_buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
        $in_buffer setPlacementStatus PLACED
        [$in_buffer findITerm A] connect $in_net
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$in_buffer findITerm Y] connect $net

        # Link the buffered scan_in, the flops and any lockup latches
        set previous_domain ""
        set previous_clock_net ""
        set lockups 0
        foreach member $order {
            lassign $member inst x y domain branch
            if {$previous_domain != "" && $domain != $previous_domain} {
                # Hold the data for half a cycle of the launching clock, so the other clock's edge can't race it.
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                $latch setLocation [expr {int($x)}] [expr {int($y)}]
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect $previous_clock_net
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
                [$latch findITerm Q] connect $net
                puts $report "chain $chain: lockup latch [$latch getName] from $previous_domain to $domain"
                incr lockups
            }
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net == "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                [$inst findITerm QN] connect $net
            }
            set previous_domain $domain
            set previous_clock_net [[$inst findITerm CLK] getNet]
            puts $report "chain $chain: [$inst getName] $domain"
        }

        # Drive scan_out from the last flop through a buffer beside the flop and one beside the pin
        # The port net and its buffer are kept from repair, so a single buffer at the last flop would leave the whole
        # run to the west edge, up to 230 um, unbuffered. With two, the run lies between them, where repair buffers
        # it, and the flop's own output sees one small load.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                set loaded 0
                foreach other_iterm [$driver getITerms] {
                    if {[$other_iterm isOutputSignal] && [$other_iterm getNet] != "NULL"} {
                        set loaded 1
                    }
                }
                if {!$loaded} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        set source [odb::dbInst_create $block $buffer_master "scan_out_source_$chain"]
        lassign [lindex $order end] last_inst last_x last_y
        $source setLocation [expr {int($last_x)}] [expr {int($last_y)}]
        $source setPlacementStatus PLACED
        [$source findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_run_$chain"]
        [$source findITerm Y] connect $net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        set pin_box [$scan_out getBBox]
        $buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        puts "scan: chain $chain has [llength $order] flops and $lockups lockup latches"
    }
    close $report
}

# Build a buffer tree by location under the scan enable, one level at a time
# Every level groups the net's loads into tiles of about group_size by rows of tiles south to north, and puts one
# buffer at the centre of each tile, until the root drives group_size loads or fewer.
proc scan_buffer_enable {block root_net buffer_master group_size} {
    set dbu [$block getDbUnitsPerMicron]

    # Remove the buffers that placement's own repair hung under the net, a chain of splits
    set found {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend found [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found]} {
        remove_buffers [get_cells $found]
    }
    puts "scan: removed [llength $found] buffers under the scan enable"

    # Build the levels
    set buffers {}
    set level 0
    while {1} {
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] located x y
                lappend loads [list $iterm $x $y]
            }
        }
        set count [llength $loads]
        if {$count <= $group_size} {
            break
        }

        # Cut the loads into rows of tiles
        set tiles [expr {int(ceil(double($count) / $group_size))}]
        set rows [expr {max(1, int(round(sqrt($tiles))))}]
        set loads [lsort -real -index 2 $loads]
        set per_row [expr {int(ceil(double($count) / $rows))}]
        set index 0
        for {set row 0} {$row < $rows} {incr row} {
            set members [lsort -real -index 1 [lrange $loads [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
            for {set first 0} {$first < [llength $members]} {incr first $group_size} {
                set tile [lrange $members $first [expr {$first + $group_size - 1}]]
                set pins {}
                set sum_x 0.0
                set sum_y 0.0
                foreach member $tile {
                    lassign $member iterm x y
                    lappend pins [sta::db_to_sta_pin $iterm]
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set location [list [expr {$sum_x / [llength $tile] / $dbu}] [expr {$sum_y / [llength $tile] / $dbu}]]
                set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pins -location $location \
                                -buffer_name scan_enable_buffer_${level}_$index -net_name scan_enable_net_${level}_$index]
                lappend buffers $buffer
                incr index
            }
        }
        puts "scan: enable tree level $level has $index buffers over $count loads"
        incr level
    }
    return $buffers
}
