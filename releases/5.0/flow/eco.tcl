# Daleth-BVH layout ECO

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
set source_database $::env(ECO_SOURCE)
set items_file $::env(ECO_ITEMS)
set output $::env(ECO_OUTPUT)
file mkdir $results_dir $reports_dir
set start_time [clock seconds]
# Detailed routing is most of this stage: eight threads, pinned, whatever THREADS the other stages take
set_thread_count 8
source $flow_dir/session.tcl
source $flow_dir/slice_place.tcl

# Read the routed database that the ECO starts from
set ::clock_tree_built 1
layout_open $source_database
set block [ord::get_db_block]

# Read the parasitics
# The sign-off run's own SPEF is taken where it is given, so that the edits answer the figures it reported.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    puts "eco: reading $::env(ECO_SPEF)"
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
layout_report_slack ${output}_before

# Read the items
# One item a line: size INSTANCE CELL, buffer CELL LOAD_PIN..., reroute NET, design with an optional slew margin in
# percent, setup with an optional margin in ps, or hold. Three items move logic: move INSTANCE BESIDE puts a cell on
# another's place for the legalizer to settle, clock REGISTER REFERENCE hangs a register on another's clock net, and
# isolate CELL LOAD_PIN... buffers loads from beside their driver, so that the driver sees a short wire. Setup repair rebuilds no logic here, so that the patched netlist stays close to the routed one. Where
# detailed routing stops on a pin without access (DRT-1231) on a net that no edit touched, list that net under
# reroute and run the ECO again.
set items {}
set source [open $items_file]
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend items $line
}
close $source
puts "eco: [llength $items] items from $items_file"

# Note each cell's place and each net's pins, to find what the edits touch
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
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

# Note the decap cells, which go back where no edit needs their space
set decaps {}
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        lappend decaps [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    }
}

# Make the edits
remove_fillers
global_route -start_incremental
set reroute {}
set buffer_count 0
foreach item $items {
    set words [split [regsub -all {\s+} $item " "] " "]
    set kind [lindex $words 0]
    puts "eco: $item"
    switch -- $kind {
        size {
            lassign $words kind name cell
            replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        }
        buffer {
            set cell [lindex $words 1]
            set loads [get_pins [lrange $words 2 end]]
            insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name eco_buffer_$buffer_count \
                -net_name eco_net_$buffer_count
            incr buffer_count
        }
        reroute {
            lappend reroute [lindex $words 1]
        }
        move {
            lassign $words kind name beside
            set inst [$block findInst $name]
            set target [$block findInst $beside]
            if {$inst eq "NULL" || $target eq "NULL"} {
                puts "eco: FAIL no instance $name or $beside"
                exit 1
            }
            $inst setLocation {*}[$target getLocation]
        }
        clock {
            lassign $words kind name reference
            set pins {}
            foreach owner [list $name $reference] {
                set clock_pins {}
                set inst [$block findInst $owner]
                if {$inst ne "NULL"} {
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                            lappend clock_pins $iterm
                        }
                    }
                }
                if {[llength $clock_pins] != 1} {
                    puts "eco: FAIL $owner has no single clock pin"
                    exit 1
                }
                lappend pins [lindex $clock_pins 0]
            }
            lassign $pins pin source
            set sta_pin [get_pins [string map {[ \\[ ] \\]} "$name/[[$pin getMTerm] getName]"]]
            disconnect_pin [[$pin getNet] getName] $sta_pin
            connect_pin [[$source getNet] getName] $sta_pin
        }
        isolate {
            set cell [lindex $words 1]
            set loads [get_pins [lmap name [lrange $words 2 end] {string map {[ \\[ ] \\]} $name}]]
            set net [get_nets -of_objects [lindex $loads 0]]
            set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
            set location [[[sta::sta_to_db_pin $driver] getInst] getLocation]
            insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name eco_buffer_$buffer_count \
                -net_name eco_net_$buffer_count -location [lmap value $location {expr {$value / 1000.0}}]
            incr buffer_count
        }
        design {
            set margin [expr {[llength $words] > 1 ? [lindex $words 1] : 0}]
            layout_repair_design -slew_margin $margin
        }
        setup {
            set margin [expr {[llength $words] > 1 ? [lindex $words 1] : 0}]
            repair_timing -setup -skip_pin_swap -setup_margin $margin
        }
        hold {
            layout_repair_hold
        }
        default {
            puts "eco: FAIL unknown item '$item'"
            exit 1
        }
    }
}

# Legalize the new and resized cells alone
# Every cell that kept its place and size is locked meanwhile, so that the placer moves no neighbour.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    if {[dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Put the decap cells back where no new, moved or resized cell stands
# They were there when the routes were made, so only the edits' own routes must keep clear of them.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach decap $decaps {
    lassign $decap name master location orient
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $changed $y]} {
        foreach interval [dict get $changed $y] {
            lassign $interval a b
            if {$x < $b && $x1 > $a} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored of [llength $decaps] decap cells put back"

# Fill the gaps that the edits left, decap cells first, before the router runs
filler_placement -prefix FILL_ [concat $layout_decap_cells $layout_fill_cells]

# Put decap cells into plain filler runs that are wide enough for one
# The filler placer can leave a gap of four sites or more to plain fillers, where a decap is legal.
set filler_rows [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend filler_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
# An earlier ECO's decap cells keep their names, so new ones take the next free number
set fill_index 0
set narrowest_decap [[[ord::get_db] findMaster DECAPx1_ASAP7_75t_L] getWidth]
set swapped 0
dict for {y fillers} $filler_rows {
    set runs {}
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
        if {[llength $run] && [lindex $run end 1] != [lindex $filler 0]} {
            lappend runs $run
            set run {}
        }
        lappend run $filler
    }
    lappend runs $run
    foreach run $runs {
        set x [lindex $run 0 0]
        set x_end [lindex $run end 1]
        if {$x_end - $x < $narrowest_decap} continue
        set first [lindex $run 0 2]
        set orient [$first getOrient]
        regexp {_ASAP7_75t_(\w+)$} [[$first getMaster] getName] -> flavour
        foreach filler $run {
            odb::dbInst_destroy [lindex $filler 2]
        }
        foreach cell [concat [lmap size {10 6 4 2 1} {string cat DECAPx$size}] FILLER FILLERxp5] {
            set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
            while {$x + [$master getWidth] <= $x_end} {
                while {[$block findInst FILL_ECO_[incr fill_index]] ne "NULL"} {}
                set inst [odb::dbInst_create $block $master FILL_ECO_$fill_index]
                incr swapped
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
            }
        }
    }
}
puts "eco: $swapped cells put into plain filler runs wide enough for a decap"
check_placement
global_connect

# Take the wires off every net whose pins changed or moved, and off the nets named for rerouting
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
        dict set touched $name 1
    }
}
foreach name $reroute {
    dict set touched $name 1
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental
set step_time [clock seconds]
set drc_file $reports_dir/${output}_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
puts "eco: detailed route in [expr {[clock seconds] - $step_time}] s,\
      [layout_count_markers $drc_file] violations left in $drc_file"

# Check the placement
check_placement -verbose

# Check the slice registers against the slots of the source
# A copy of the slots goes beside the patched stage, where the final check looks for it.
set slots_file [file join [file dirname $source_database] 3_place_slots.txt]
slice_check_slots $block $slots_file
if {[file normalize $slots_file] ne [file normalize $results_dir/3_place_slots.txt]} {
    file copy -force $slots_file $results_dir/3_place_slots.txt
}

# Write the patched stage before extraction, which drops the router's patches
write_db $results_dir/$output.odb
write_def $results_dir/$output.def

# Time the patched routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
layout_report_slack $output
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
