# Bit-sliced box datapath placement

# Slice registers, south to north: stage, name pattern (escapes removed), column and bit of each match.
# The columns are the box coordinates xmin, ymin, zmin, xmax, ymax and zmax, under their update_box pins.
set slice_stages {
    {read          {u_instance_store\.read_box\[(\d+)\]}                          {$m1 / 16}  {$m1 % 16}}
    {offset        {u_sweep\.g_slice\[(\d)\]\.u_quantizer\.offset\[(\d+)\]}        {$m1}       {$m2}}
    {product_low   {u_sweep\.g_slice\[(\d)\]\.u_quantizer\.product_low\[(\d+)\]}   {$m1}       {$m2}}
    {product_high  {u_sweep\.g_slice\[(\d)\]\.u_quantizer\.product_high\[(\d+)\]}  {$m1}       {$m2}}
    {request       {u_sweep\.request_qbox\[(\d+)\]}                               {$m1 / 8}   {$m1 % 8}}
    {merge         {u_sweep\.merge_qbox\[(\d+)\]}                                 {$m1 / 8}   {$m1 % 8}}
}

# Slot grid: register rows two or three rows apart, slots a flop and a site apart
# The register rows are packed under the bins at most three rows apart, so that the band keeps clear of the
# logic and spare clusters south of it however tall the free span is.
set slice_row_step 2
set slice_row_step_max 3
set slice_slot_pitch 1.404
set slice_tolerance 2.0

# Find the slice registers, the columns under their pins and the register rows that each stage needs
proc slice_layout {block} {
    global slice_stages slice_slot_pitch
    set dbu [$block getDbUnitsPerMicron]

    # Take each column's span from its update_box pins
    for {set column 0} {$column < 6} {incr column} {
        set first [[[$block findBTerm "update_box\[[expr {16 * $column}]\]"] getBBox] xMin]
        set last [[[$block findBTerm "update_box\[[expr {16 * $column + 15}]\]"] getBBox] xMax]
        set pitch [expr {($last - $first) / 15.0}]
        set column_x($column) [expr {$first - $pitch / 2}]
        set column_width($column) [expr {$last - $first + $pitch}]
    }
    set per_row [expr {int($column_width(0) / ($slice_slot_pitch * $dbu))}]

    # Sort the matches into stages
    set registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach stage $slice_stages {
            lassign $stage label pattern column_expression bit_expression
            if {[regexp $pattern $name -> m1 m2]} {
                set column [expr $column_expression]
                set bit [expr $bit_expression]
                dict lappend registers $label [list $inst $column $bit]
                break
            }
        }
    }

    # Count the rows that each stage needs
    set rows_needed {}
    set total_rows 0
    foreach stage $slice_stages {
        set label [lindex $stage 0]
        if {![dict exists $registers $label]} {
            error "slice: no register matches stage $label"
        }
        set bits 0
        foreach register [dict get $registers $label] {
            set bits [expr {max($bits, [lindex $register 2] + 1)}]
        }
        set rows [expr {($bits + $per_row - 1) / $per_row}]
        dict set rows_needed $label $rows
        incr total_rows $rows
    }

    return [list [array get column_x] [array get column_width] $per_row $registers $rows_needed $total_rows]
}

# Find the free rows under all six columns, between the south macros and the bins, and the packed band's rows
proc slice_rows {block total_rows column_x0 column_x1} {
    global slice_row_step slice_row_step_max
    set core [$block getCoreArea]
    set bottom [$core yMin]
    set top [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[string match fakeregfile* [[$inst getMaster] getName]]} {
            set top [expr {min($top, [$box yMin])}]
        } elseif {[$box yMin] == [$core yMin] && [$box xMin] < $column_x1 && [$box xMax] > $column_x0} {
            set bottom [expr {max($bottom, [$box yMax])}]
        }
    }
    set free_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $column_x0 && [$box xMax] >= $column_x1 && [$box yMin] >= $bottom && [$box yMax] <= $top} {
            lappend free_rows [list [$box yMin] [$row getOrient]]
        }
    }
    set free_rows [lsort -integer -index 0 -unique $free_rows]
    set available [llength $free_rows]
    if {$total_rows * $slice_row_step > $available} {
        error "slice: $total_rows register rows need [expr {$total_rows * $slice_row_step}] rows, only $available lie free"
    }
    set step [expr {min($available / $total_rows, $slice_row_step_max)}]
    set first [expr {$available - $total_rows * $step}]
    return [list [lrange $free_rows $first end] $step]
}

# Find the registers of each stage and their slots
proc slice_place_registers {block slots_file} {
    global slice_stages slice_slot_pitch
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]

    lassign [slice_layout $block] column_list width_list per_row registers rows_needed total_rows
    array set column_x $column_list
    array set column_width $width_list

    # Take the rows under the bins, packed at most three rows apart
    set span_x0 $column_x(0)
    set span_x1 [expr {$column_x(5) + $column_width(5)}]
    lassign [slice_rows $block $total_rows $span_x0 $span_x1] free_rows step

    # Note the fixed cells in those rows, the taps and end caps
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    # Give each register its slot: columns like the pins, bits from the west, stages from the south
    set wanted {}
    set row_index 0
    foreach stage $slice_stages {
        set label [lindex $stage 0]
        foreach register [dict get $registers $label] {
            lassign $register inst column bit
            set x [expr {$column_x($column) + ($bit % $per_row) * $slice_slot_pitch * $dbu}]
            set row [lindex $free_rows [expr {($row_index + $bit / $per_row) * $step}]]
            dict lappend wanted [lindex $row 0] [list $x $inst [lindex $row 1]]
        }
        puts "slice: stage $label, [llength [dict get $registers $label]] registers in [dict get $rows_needed $label] rows"
        incr row_index [dict get $rows_needed $label]
    }

    # Place them from the west in each row, stepping past taps and each other
    set slots [open $slots_file w]
    set placed 0
    dict for {y members} $wanted {
        set cursor [$core xMin]
        set blocked [expr {[dict exists $fixed $y] ? [lsort -integer -index 0 [dict get $fixed $y]] : {}}]
        foreach member [lsort -real -index 0 $members] {
            lassign $member x inst orient
            set width [[$inst getMaster] getWidth]
            set x [expr {max($x, $cursor)}]
            set x [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width}]
            foreach interval $blocked {
                lassign $interval x0 x1
                if {$x < $x1 && $x + $width > $x0} {
                    set x $x1
                }
            }
            # Fix the register at its slot
            # FIRM keeps every later legalization off it. Repair can't resize it either, since every scan flop is
            # barred, and any flop wider than SDFHx2 would overlap the next slot.
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            puts $slots [list [$inst getName] $x $y]
            set cursor [expr {$x + $width}]
            incr placed
        }
    }
    close $slots
    puts "slice: placed $placed registers, $per_row a row in each column, stages $step rows apart"
}

# Give the band of the slice rows: under all six columns, the packed register rows under the bins
proc slice_band {block} {
    lassign [slice_layout $block] column_list width_list per_row registers rows_needed total_rows
    array set column_x $column_list
    array set column_width $width_list
    set x0 [expr {round($column_x(0))}]
    set x1 [expr {round($column_x(5) + $column_width(5))}]
    lassign [slice_rows $block $total_rows $x0 $x1] rows step
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    return [list $x0 [lindex $rows 0 0] $x1 [expr {[lindex $rows end 0] + $height}]]
}

# Check that every slice register is still fixed within the tolerance of its slot
proc slice_check_slots {block slots_file} {
    global slice_tolerance
    set dbu [$block getDbUnitsPerMicron]
    set slots [open $slots_file]
    set checked 0
    set worst 0.0
    set failed 0
    set loose 0
    set missing 0
    while {[gets $slots line] >= 0} {
        lassign $line name x y
        set inst [$block findInst $name]
        if {$inst == "NULL"} {
            puts "slice: $name is gone"
            incr missing
            continue
        }
        if {![$inst isFixed]} {
            puts "slice: $name is [$inst getPlacementStatus], no longer fixed"
            incr loose
        }
        lassign [$inst getLocation] now_x now_y
        set distance [expr {hypot($now_x - $x, $now_y - $y) / $dbu}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $slice_tolerance} {
            puts [format "slice: %s lies %.3f um from its slot" $name $distance]
            incr failed
        }
        incr checked
    }
    close $slots
    puts [format "slice: %d registers checked, worst %.3f um from the slot, %d beyond %.1f um, %d not fixed, %d gone" \
              $checked $worst $failed $slice_tolerance $loose $missing]
    if {$failed > 0 || $loose > 0 || $missing > 0 || $checked == 0} {
        error "slice: slot check failed"
    }
}
