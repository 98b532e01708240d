# Daleth-BVH metal-only ECO

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
set source_database $::env(ECO_SOURCE)
set changes_file $::env(ECO_CHANGES)
set output $::env(ECO_OUTPUT)
file mkdir $results_dir $reports_dir
set start_time [clock seconds]
set_thread_count [expr {min(4, $::env(THREADS))}]
source $flow_dir/session.tcl
source $flow_dir/slice_place.tcl

# Read the routed release that the change goes onto
set ::clock_tree_built 1
layout_open $source_database
set block [ord::get_db_block]

# Read the change list
# Each spare line names a spare cell, its function and every pin that changes, as PIN=NET. A net is named as in the
# start database, as @INSTANCE/PIN for the net on that pin, or eco_* for a new one. A move line takes a load pin to
# another net, and a disconnect line frees the output of a driver that a spare replaces.
set functions {
    inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
    flop DFFHQNx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L
}
set lines {}
set source [open $changes_file]
while {[gets $source line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} {
        lappend lines [regexp -all -inline {\S+} $line]
    }
}
close $source
puts "eco: [llength $lines] changes from $changes_file"

proc eco_fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

# Find a cell by the name that the netlist prints, whose brackets the database escapes
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc eco_iterm {reference} {
    set slash [string last / $reference]
    set inst [eco_inst [string range $reference 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        eco_fail "no instance in $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        eco_fail "no pin in $reference"
    }
    return $iterm
}

proc eco_net {reference} {
    if {[string index $reference 0] eq "@"} {
        set net [[eco_iterm [string range $reference 1 end]] getNet]
    } else {
        set net [$::block findNet $reference]
        if {$net eq "NULL" && [string match eco_* $reference]} {
            set net [odb::dbNet_create $::block $reference]
        }
    }
    if {$net eq "NULL"} {
        eco_fail "no net $reference"
    }
    return $net
}

# Note each net's pins, to find the nets that the changes touch
# Move a pin to another net, through the dont_touch that spares and their tie nets carry
proc eco_connect {iterm net} {
    set nets {}
    foreach candidate [list $net [$iterm getNet]] {
        if {$candidate ne "NULL"} {
            lappend nets $candidate
        }
    }
    set held {}
    foreach held_net $nets {
        if {[$held_net isDoNotTouch]} {
            $held_net setDoNotTouch 0
            lappend held $held_net
        }
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach held_net $held {
        $held_net setDoNotTouch 1
    }
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set net_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_pins [$net getName] [eco_net_pins $net]
    }
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Resolve every net before the first edit, so that an @ reference reads the start database
set resolved {}
foreach words $lines {
    set kind [lindex $words 0]
    if {$kind eq "disconnect"} {
        lappend resolved {}
        continue
    }
    set nets {}
    foreach word [lrange $words 2 end] {
        set net_name [lindex [split $word =] end]
        dict set nets $word [eco_net $net_name]
    }
    lappend resolved $nets
}

# Make the edits
global_route -start_incremental
set used {}
foreach words $lines nets $resolved {
    set kind [lindex $words 0]
    puts "eco: [join $words { }]"
    switch -- $kind {
        move {
            eco_connect [eco_iterm [lindex $words 1]] [dict get $nets [lindex $words 2]]
        }
        disconnect {
            set iterm [eco_iterm [lindex $words 1]]
            set inst [$iterm getInst]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            eco_connect $iterm NULL
            $inst setDoNotTouch $touch
        }
        default {
            set inst [eco_inst $kind]
            if {$inst eq "NULL" || ![string match spare_* $kind]} {
                eco_fail "$kind is not a spare cell"
            }
            set function [lindex $words 1]
            if {![dict exists $functions $function] || [[$inst getMaster] getName] ne [dict get $functions $function]} {
                eco_fail "$kind is a [[$inst getMaster] getName], not a $function"
            }
            if {[dict exists $used $kind]} {
                eco_fail "$kind is used twice"
            }
            dict set used $kind $function
            $inst setDoNotTouch 0
            foreach word [lrange $words 2 end] {
                set pin [lindex [split $word =] 0]
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    eco_fail "$kind has no pin $pin"
                }
                set net [dict get $nets $word]
                if {[$iterm isOutputSignal]} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            eco_fail "[$net getName] already has a driver, [[$other getInst] getName]"
                        }
                    }
                }
                eco_connect $iterm $net
            }
            $inst setDoNotTouch 1
        }
    }
}
puts "eco: [dict size $used] spare cells used"

# Check that no pin was left floating on a used spare, and that every net has one driver
foreach name [dict keys $used] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
            eco_fail "$name/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
        dict set touched $name 1
        set drivers 0
        foreach iterm [$net getITerms] {
            incr drivers [$iterm isOutputSignal]
        }
        if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
            eco_fail "net $name has $drivers drivers after the changes"
        }
    }
}

# Check that the changes moved, resized or replaced no cell
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] ||
        [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        eco_fail "cell $name was added, moved or changed"
    }
}
if {[dict size $places] != [llength [$block getInsts]]} {
    eco_fail "cells were removed"
}

# Route the touched nets alone
# Their old wires go, since they would join pins that now sit on other nets. Every other wire stays.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
set step_time [clock seconds]
set drc_file $reports_dir/${output}_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
puts "eco: detailed route in [expr {[clock seconds] - $step_time}] s,\
      [layout_count_markers $drc_file] violations left in $drc_file"
global_connect

# Check the placement and the slice registers against the slots of the start
check_placement -verbose
set slots_file [file join [file dirname $source_database] 3_place_slots.txt]
slice_check_slots $block $slots_file
file copy -force $slots_file $results_dir/3_place_slots.txt

# Write the changed stage
write_db $results_dir/$output.odb
write_def $results_dir/$output.def

# Time the changed routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
layout_report_slack $output

# Report the worst setup and hold slack through each new gate and each moved pin, in every scene
set report_pins {}
foreach name [lsort [dict keys $used]] {
    if {[dict get $used $name] in {tielo tiehi}} continue
    foreach iterm [[eco_inst $name] getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || ([dict get $used $name] eq "flop" && $pin_name eq "D")} {
            lappend report_pins [list $name $pin_name]
        }
    }
}
foreach words $lines {
    if {[lindex $words 0] eq "move"} {
        set reference [lindex $words 1]
        set slash [string last / $reference]
        lappend report_pins [list [string range $reference 0 [expr {$slash - 1}]] \
                                 [string range $reference [expr {$slash + 1}] end]]
    }
}
set report [open $reports_dir/${output}_new_paths.txt w]
set header [format "%-48s %-7s %-11s %9s %9s" cell pin scene setup_ws hold_ws]
puts $report $header
foreach entry $report_pins {
    lassign $entry name pin_name
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/$pin_name]
    foreach mode $layout_modes {
        foreach corner $layout_corners {
            set scene ${mode}_$corner
            set slacks {}
            foreach side {max min} {
                set slack [lindex [layout_end_slacks [list -scenes $scene -path_delay $side -through $pin \
                                                          -group_path_count 1]] 0]
                lappend slacks [expr {$slack eq "" ? "untimed" : $slack}]
            }
            puts $report [format "%-48s %-7s %-11s %9s %9s" $name $pin_name $scene {*}$slacks]
        }
    }
}
close $report
puts "eco: slacks of the new paths in $reports_dir/${output}_new_paths.txt"
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
