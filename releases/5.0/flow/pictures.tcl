# Daleth-BVH layout pictures

set results_dir $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/slice_place.tcl
set width 1200
set_thread_count [expr {min(4, $::env(THREADS))}]

# Read the views and the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
puts "pictures: reading $results_dir/6_final.def"
read_def $results_dir/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spares that a metal-only ECO uses, from the first word of each spare line of its change list
set used_spares {}
set used_marks {}
if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
    set changes [open $::env(ECO_CHANGES)]
    while {[gets $changes line] >= 0} {
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
        if {[llength $words] == 0 || [lindex $words 0] in {move disconnect}} continue
        set inst [$block findInst [lindex $words 0]]
        if {$inst eq "NULL"} {
            error "pictures: $::env(ECO_CHANGES) uses [lindex $words 0], which the layout lacks"
        }
        lappend used_spares [$inst getName]
        set box [$inst getBBox]
        lappend used_marks [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    close $changes
    puts "pictures: [llength $used_spares] spares used by $::env(ECO_CHANGES)"
}

# Draw the layout, without fill and tap cells and without the supply grid, which would hide the rest
# The viewer renders only from within its own event loop. A used spare is a pixel or two wide at this size, so a
# ring is drawn over each one, in white because the lower metals are green, and the picture takes in a legend below
# the die.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set layout_picture {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[llength $used_spares] == 0} {
        save_image -width $width $results_dir/6_final.png
        save_image -width 600 $results_dir/6_final_small.png
    } else {
        gui::set_display_controls "Misc/Labels" visible true
        foreach name $used_spares {
            gui::highlight_inst $name 0
        }
        foreach mark $used_marks {
            lassign $mark x y
            gui::add_label $x $y "O" center white 20
        }
        gui::add_label 0 -5 "O  [llength $used_spares] spares used by the ECO" "left center" white 14
        set area [list -2 -10 [expr {$die_width + 2}] [expr {$die_height + 2}]]
        save_image -area $area -width $width $results_dir/6_final.png
        save_image -area $area -width 600 $results_dir/6_final_small.png
        gui::clear_highlights -1
        gui::clear_labels
    }
}
gui::show $layout_picture false
puts "pictures: wrote $results_dir/6_final.png"

# Take the wires off and route globally again, for the congestion map
# This session's global router sees the final placement with the flow's own layers and derating.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
source $flow_dir/routing_layers.tcl
global_route -allow_congestion

# Draw the congestion map over the cells
set congestion_picture {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width $width $results_dir/6_final_congestion.png
    save_image -width 600 $results_dir/6_final_congestion_small.png
}
gui::show $congestion_picture false
puts "pictures: wrote $results_dir/6_final_congestion.png"

# Sort the cells for the floorplan picture
# Slice registers are found by the placement's own name patterns, and each macro's role by its instance name.
set slice_registers {}
set spare_cells {}
set other_cells {}
set macro_labels {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[regexp {^(?:u_bvh\.)?u_(\w+)_store\.(?:g_bank\[(\d)\]\.)?} $name -> role bank]} {
            if {$bank eq ""} {
                set bank 0
            }
            lappend macro_labels [list $x $y $role store $bank]
        } elseif {[regexp {g_axis\[(\d)\]\..*u_bins} $name -> axis]} {
            lappend macro_labels [list $x $y bins [lindex {x y z} $axis]]
        } else {
            lappend macro_labels [list $x $y [$master getName]]
        }
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} continue
    set slice 0
    foreach stage $slice_stages {
        if {[regexp [lindex $stage 1] $name]} {
            set slice 1
            break
        }
    }
    if {$slice} {
        lappend slice_registers [$inst getName]
    } elseif {[$inst getName] in $used_spares} {
        continue
    } elseif {[string match spare_* $name]} {
        lappend spare_cells [$inst getName]
    } else {
        lappend other_cells [$inst getName]
    }
}
puts "pictures: [llength $macro_labels] macros, [llength $slice_registers] slice registers,\
      [llength $spare_cells] spare cells, [llength $other_cells] other cells"

# Find the span of each port group along its edge
# The west rulers stand apart, so that the short groups' labels miss each other.
set port_groups {
    north {update in}       {^update_}                    0
    north {node out}        {^node_}                      0
    west  AHB               {^h(?!clk$|resetn$)}          0
    west  scan              {^scan_}                      9
    west  {clocks, resets}  {^(clk|hclk|rst_n|hresetn)$}  18
}
set port_marks {}
foreach {side label pattern offset} $port_groups {
    set low 1e30
    set high -1e30
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp $pattern $name]} continue
        set box [$bterm getBBox]
        if {$side eq "north"} {
            set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set low [expr {min($low, $position)}]
        set high [expr {max($high, $position)}]
    }
    if {$low > $high} {
        error "pictures: no port matches the group $label"
    }
    lappend port_marks [list $side $label $low $high $offset]
}

# Set the legend, with the used spares apart from the free ones after an ECO
if {[llength $used_spares] == 0} {
    set legend {
        0 "standard cells" "#5070ff" 45 "slice registers" yellow 90 "spare cells" red
        125 "port groups, span in um" cyan
    }
} else {
    set legend [list 0 "standard cells" "#5070ff" 38 "slice registers" yellow 75 "free spares" red \
        107 "[llength $used_spares] used by the ECO" "#00ff00" 156 "port groups, span in um" cyan]
}

# Draw the floorplan without wires
# Macros keep their outline and get their role as a label. The viewer draws no cell that is smaller than a pixel
# unless it is highlighted, so the other cells are highlighted too, in a colour of their own. Rulers outside the
# die mark each port group, with its span in um.
set floorplan_picture {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Rulers" visible true
    gui::set_display_controls "Misc/Labels" visible true
    foreach name $other_cells {
        gui::highlight_inst $name 7
    }
    foreach name $slice_registers {
        gui::highlight_inst $name 1
    }
    foreach name $spare_cells {
        gui::highlight_inst $name 4
    }
    foreach name $used_spares {
        gui::highlight_inst $name 0
    }
    foreach mark $used_marks {
        lassign $mark x y
        gui::add_label $x $y "O" center "#00ff00" 12
    }
    foreach label $macro_labels {
        set lines [lassign $label x y]
        set y [expr {$y + 2.0 * ([llength $lines] - 1)}]
        foreach line $lines {
            gui::add_label $x $y $line center white 10
            set y [expr {$y - 4.0}]
        }
    }
    foreach mark $port_marks {
        lassign $mark side label low high offset
        if {$side eq "north"} {
            set y [expr {$die_height + 4 + $offset}]
            gui::add_ruler $low $y $high $y $label
        } else {
            set x [expr {-4 - $offset}]
            gui::add_ruler $x $low $x $high $label
        }
    }
    foreach {x text colour} $legend {
        gui::add_label $x -6 $text "left center" $colour 11
    }
    save_image -area [list -36 -11 [expr {$die_width + 4}] [expr {$die_height + 16}]] -width 800 \
        $results_dir/6_final_floorplan.png
}
gui::show $floorplan_picture false
puts "pictures: wrote $results_dir/6_final_floorplan.png"
