# Spare cells for metal-only ECOs

# Cluster mix, in LVT like most of the block
# The kit has no MUX2 cell, so an AO22 with one of the inverters on its select serves as the spare multiplexer.
set spare_gates {
    inv    INVx1_ASAP7_75t_L    2
    nand2  NAND2x1_ASAP7_75t_L  2
    nor2   NOR2x1_ASAP7_75t_L   2
    aoi21  AOI21x1_ASAP7_75t_L  1
    oai21  OAI21x1_ASAP7_75t_L  1
    ao22   AO22x1_ASAP7_75t_L   1
    xor2   XOR2x1_ASAP7_75t_L   1
    buf    BUFx2_ASAP7_75t_L    1
}
set spare_flop_master DFFHQNx1_ASAP7_75t_L
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_revision_masters {0 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L}

# Grid of the base clusters, one set of gates and one flop each
# Eight rows of ten clusters over the core, about 24.5 um by 20.5 um apart, keep every point of the open
# standard-cell area within about 16 um of a spare flop. A grid point on a macro or the slice rows takes the
# nearest free spot within the search radius, or failing that within three times it.
set spare_columns 10
set spare_lines 8
set spare_search_radius 13.0

# Control clusters, two sets of gates and two flops each
# Six follow the narrow clk registers (states, counts, slots and flags) and three the AHB slave, whose flops are
# clocked by hclk. A fourth hclk cluster goes to the hclk register farthest from those three, since the
# synchronizers of the engine's idle level and the completion sit with the engine, away from the slave.
set spare_control_clusters 6
set spare_bus_clusters 4
set spare_bus_centers 3
set spare_control_widest 12
set spare_bus_pattern {*u_ahb_registers.*}

# Widest row of a cluster, in um
set spare_row_width 2.8

# List a cluster's members, kind and master, with copies of the gate set and as many flops
proc spare_members {copies} {
    global spare_gates spare_flop_master
    set members {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        foreach {kind master count} $spare_gates {
            for {set index 0} {$index < $count} {incr index} {
                lappend members [list ${kind}_[expr {$copy * $count + $index}] $master]
            }
        }
        lappend members [list flop_$copy $spare_flop_master]
    }
    return $members
}

# Create a cluster's cells, every input but the clock on the cluster's own tie cell
proc spare_create {block name copies clock_net} {
    global spare_tie_master
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set cells [list $tie]
    foreach member [spare_members $copies] {
        lassign $member kind master
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                if {$clock_net ne ""} {
                    $iterm connect $clock_net
                }
            } else {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        lappend cells $inst
    }
    $tie_net setDoNotTouch 1
    return $cells
}

# Split a cluster's cells into rows no wider than the row width
proc spare_rows {cells} {
    global spare_row_width
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {round($spare_row_width * $dbu)}]
    set rows {}
    set row {}
    set width 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$row ne {} && $width + $cell_width > $limit} {
            lappend rows $row
            set row {}
            set width 0
        }
        lappend row $inst
        incr width $cell_width
    }
    if {$row ne {}} {
        lappend rows $row
    }
    return $rows
}

# Note what a spare may not overlap: fixed cells, macros, blockages and the slice band, row by row
proc spare_occupied {block band} {
    # Join the row segments that macros split, one row a height
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {[dict exists $spans $y]} {
            lassign [dict get $spans $y] y1 x0 x1 orient
            dict set spans $y [list $y1 [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] $orient]
        } else {
            dict set spans $y [list [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
        }
    }
    set rows {}
    foreach y [lsort -integer [dict keys $spans]] {
        lappend rows [concat $y [dict get $spans $y]]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend boxes $band
    set occupied {}
    set index 0
    foreach row $rows {
        lassign $row y0 y1
        set intervals {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by0 < $y1 && $by1 > $y0} {
                lappend intervals [list $bx0 $bx1]
            }
        }
        dict set occupied $index $intervals
        incr index
    }
    return [list $rows $occupied]
}

# See whether an interval of a row is free
proc spare_free {occupied index x0 x1} {
    foreach interval [dict get $occupied $index] {
        lassign $interval a b
        if {$x0 < $b && $x1 > $a} {
            return 0
        }
    }
    return 1
}

# Find the free spot nearest a point for rows of the given widths, and claim it
proc spare_find_spot {site_width layout widths x y radius} {
    upvar $layout state
    lassign $state rows occupied
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set radius_dbu [expr {$radius * $dbu}]
    set row_count [llength $rows]
    set height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set span [llength $widths]
    set widest [tcl::mathfunc::max {*}$widths]
    set best ""
    set best_distance inf
    set center_row [expr {int(($y - [lindex $rows 0 0]) / $height)}]
    set reach [expr {int(ceil($radius_dbu / $height))}]
    for {set first [expr {max(0, $center_row - $reach)}]} \
        {$first <= min($row_count - $span, $center_row + $reach)} {incr first} {
        set row_y [expr {[lindex $rows $first 0] + $span * $height / 2}]
        set dy [expr {$row_y - $y}]
        if {abs($dy) > $radius_dbu} continue
        set row_x0 [lindex $rows $first 2]
        set row_x1 [lindex $rows $first 3]
        set step [expr {10 * $site_width}]
        set start [expr {$row_x0 + max(0, int(($x - $radius_dbu - $widest / 2 - $row_x0) / $site_width)) * $site_width}]
        for {set cx $start} {$cx + $widest <= $row_x1 && $cx <= $x + $radius_dbu} {incr cx $step} {
            set dx [expr {$cx + $widest / 2 - $x}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= $best_distance || $distance > $radius_dbu} continue
            set free 1
            for {set offset 0} {$offset < $span} {incr offset} {
                if {![spare_free $occupied [expr {$first + $offset}] $cx [expr {$cx + [lindex $widths $offset]}]]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $first $cx]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        return ""
    }

    # Claim the spot
    lassign $best first cx
    for {set offset 0} {$offset < $span} {incr offset} {
        set intervals [dict get $occupied [expr {$first + $offset}]]
        lappend intervals [list [expr {$cx - $site_width}] [expr {$cx + [lindex $widths $offset] + $site_width}]]
        dict set occupied [expr {$first + $offset}] $intervals
    }
    set state [list $rows $occupied]
    return $best
}

# Place a cluster's rows at a spot, abutted from the west, and fix them
proc spare_place {layout cells spot} {
    upvar $layout state
    set rows [lindex $state 0]
    lassign $spot first x
    set offset 0
    foreach row_cells [spare_rows $cells] {
        lassign [lindex $rows [expr {$first + $offset}]] y0 y1 row_x0 row_x1 orient
        set cursor $x
        foreach inst $row_cells {
            $inst setOrient $orient
            $inst setLocation $cursor $y0
            $inst setPlacementStatus FIRM
            incr cursor [[$inst getMaster] getWidth]
        }
        incr offset
    }
}

# Measure the rows that a cluster of these copies takes
proc spare_widths {block copies} {
    global spare_tie_master
    set db [ord::get_db]
    set widths {}
    set width 0
    set limit [expr {round($::spare_row_width * [$block getDbUnitsPerMicron])}]
    set masters [list $spare_tie_master]
    foreach member [spare_members $copies] {
        lappend masters [lindex $member 1]
    }
    foreach master $masters {
        set cell_width [[$db findMaster $master] getWidth]
        if {$width > 0 && $width + $cell_width > $limit} {
            lappend widths $width
            set width 0
        }
        incr width $cell_width
    }
    lappend widths $width
    return $widths
}

# Lay the base clusters on their grid, before placement
proc spares_place_grid {block band} {
    global spare_columns spare_lines spare_search_radius
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    set layout [spare_occupied $block $band]
    set widths [spare_widths $block 1]
    set clock_net [$block findNet clk]
    set columns $spare_columns
    set lines $spare_lines
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $lines}]
    set placed 0
    set dropped 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
            set spot [spare_find_spot $site_width layout $widths $x $y $spare_search_radius]
            if {$spot eq ""} {
                set spot [spare_find_spot $site_width layout $widths $x $y [expr {3 * $spare_search_radius}]]
            }
            if {$spot eq ""} {
                incr dropped
                continue
            }
            set name [format spare_g%d%d $line $column]
            spare_place layout [spare_create $block $name 1 $clock_net] $spot
            incr placed
        }
    }
    puts "spares: $placed base clusters on a $columns by $lines grid, $dropped grid points on macros or the slice band"
    return $placed
}

# Create the control clusters, placed later near the logic they serve
proc spares_create_control {block} {
    global spare_control_clusters spare_bus_clusters
    for {set index 0} {$index < $spare_control_clusters} {incr index} {
        spare_create $block spare_c$index 2 [$block findNet clk]
    }
    for {set index 0} {$index < $spare_bus_clusters} {incr index} {
        spare_create $block spare_b$index 2 [$block findNet hclk]
    }
}

# Put a spare tie of the other value beside each revision bit's own tie cell
proc spares_create_revision {block} {
    global spare_revision_masters
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {g_revision\[(\d+)\]\.u_tie\.(?:g_cell\.)?u_cell$} $name -> bit]} continue
        set value [string match TIEHI* [[$inst getMaster] getName]]
        set spare [odb::dbInst_create $block [$db findMaster [dict get $spare_revision_masters $value]] \
                       spare_revision_$bit]
        $spare setDoNotTouch 1
        incr count
    }
    return $count
}

# Group points around k centers, starting from points spread along the list
proc spare_centers {points count} {
    set total [llength $points]
    set centers {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centers [lindex $points [expr {($index * $total) / $count + $total / (2 * $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums {}
        foreach point $points {
            lassign $point px py
            set nearest 0
            set best inf
            set index 0
            foreach center $centers {
                lassign $center cx cy
                set distance [expr {hypot($px - $cx, $py - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            dict lappend sums $nearest $point
        }
        set moved {}
        for {set index 0} {$index < $count} {incr index} {
            if {![dict exists $sums $index]} {
                lappend moved [lindex $centers $index]
                continue
            }
            set members [dict get $sums $index]
            set sx 0.0
            set sy 0.0
            foreach point $members {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            lappend moved [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        }
        set centers $moved
    }
    return $centers
}

# Trace a clock pin's net through buffers and clock gates to its port
proc spare_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Place the control clusters at the centers of the registers they serve, after global placement
proc spares_place_control {block band} {
    global spare_control_clusters spare_bus_clusters spare_bus_centers spare_control_widest spare_bus_pattern \
        spare_search_radius
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    # Measure each register bus, to tell narrow control registers from the datapath
    set widths {}
    set registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match spare_* $name] || ![string match SDF* [[$inst getMaster] getName]]} continue
        regsub {\$_.*$} $name "" base
        regsub -all {\[\d+\]} $base "" bus
        dict incr widths $bus
        lappend registers [list $inst $bus $name]
    }
    set control {}
    set bus_points {}
    set hclk_points {}
    foreach register $registers {
        lassign $register inst bus name
        lassign [$inst getLocation] x y
        if {[string match $spare_bus_pattern $name]} {
            lappend bus_points [list $x $y]
        } elseif {[dict get $widths $bus] <= $spare_control_widest} {
            lappend control [list $x $y]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        if {[spare_clock_port [$inst findITerm CLK]] eq "hclk"} {
            lappend hclk_points [$inst getLocation]
        }
    }
    puts "spares: [llength $control] narrow clk registers, [llength $bus_points] AHB slave registers and\
          [llength $hclk_points] hclk registers to serve"

    if {![llength $hclk_points]} {
        error "spares: no register traced to hclk"
    }

    # Centre the AHB clusters on the slave, and the last hclk cluster on the hclk register farthest from them
    set bus_centers [spare_centers [lsort -real -index 0 $bus_points] $spare_bus_centers]
    set farthest ""
    set farthest_distance -1
    foreach point $hclk_points {
        lassign $point px py
        set nearest inf
        foreach center $bus_centers {
            lassign $center cx cy
            set nearest [expr {min($nearest, hypot($px - $cx, $py - $cy))}]
        }
        if {$nearest > $farthest_distance} {
            set farthest $point
            set farthest_distance $nearest
        }
    }
    for {set index $spare_bus_centers} {$index < $spare_bus_clusters} {incr index} {
        lappend bus_centers $farthest
    }
    puts [format "spares: farthest hclk register %.1f um from the AHB clusters" \
              [expr {$farthest_distance / [$block getDbUnitsPerMicron]}]]

    # Place each cluster at the nearest free spot to its center
    set layout [spare_occupied $block $band]
    set widths [spare_widths $block 2]
    set groups [list spare_c [spare_centers [lsort -real -index 0 $control] $spare_control_clusters] spare_b $bus_centers]
    foreach {prefix centers} $groups {
        set index 0
        foreach center $centers {
            lassign $center x y
            set spot [spare_find_spot $site_width layout $widths $x $y [expr {3 * $spare_search_radius}]]
            if {$spot eq ""} {
                error "spares: no free spot near [format {%.1f %.1f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]"
            }
            set cells {}
            foreach inst [$block getInsts] {
                if {[string match ${prefix}${index}_* [$inst getName]]} {
                    lappend cells $inst
                }
            }
            set cells [lsort -command spare_order $cells]
            spare_place layout $cells $spot
            incr index
        }
    }
}

# Order a cluster's cells as they were created: the tie cell first, then the members
proc spare_order {a b} {
    return [expr {[$a getId] - [$b getId]}]
}

# Place the spare revision ties beside the revision bits' own tie cells, after placement
proc spares_place_revision {block} {
    set own {}
    set spares {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {g_revision\[(\d+)\]\.u_tie\.(?:g_cell\.)?u_cell$} $name -> bit]} {
            dict set own $bit $inst
        } elseif {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
            dict set spares $bit $inst
        }
    }
    set placed 0
    dict for {bit inst} $spares {
        set tie [dict get $own $bit]
        lassign [$tie getLocation] x y
        $inst setOrient [$tie getOrient]
        $inst setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
        $inst setPlacementStatus PLACED
        incr placed
    }
    return $placed
}

# Fix the revision ties and their spares after legalization, so that later steps keep each pair together
proc spares_fix_revision {block} {
    set fixed 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^spare_revision_\d+$} $name] || [string match {*g_revision*u_cell} $name]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "spares: $fixed revision ties fixed"
}
