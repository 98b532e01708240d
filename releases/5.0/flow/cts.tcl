# Daleth-BVH clock trees

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
set start_time [clock seconds]
set_thread_count [expr {min(4, $::env(THREADS))}]
source $flow_dir/session.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/slice_place.tcl

# Read the placed design
layout_open $results_dir/3_place.odb
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate, about 51 ohm/um, is a thin lower layer's; the trunks route on M4 to M7, at 12 to
# 20 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the clock nets
# Each macro clock pin has a clock gate of its own, which opens only for the pin's accesses. The tree builder would
# give the gates a tree of their own, clocked apart from the registers that feed the macros. Each gate is hung on the
# register tree once that stands, beside its pin.
set macro_gates {}
foreach iterm [clock_macro_pins] {
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $iterm $gate [$gate_clock getNet]]
    $gate_clock disconnect
}
puts "cts: took [llength $macro_gates] SRAM clock gates off the tree"

# Build the trees
# The skew bound stops the builder from spending skew on timing, which would move the port registers off the mean
# clock arrival that the port budgets count from. The two clock gates stay where synthesis put them, at the root of
# clk, and the builder balances the branches behind them against the free ones.
set step_time [clock seconds]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -max_skew 30
report_cts -out_file $reports_dir/4_cts_tree.txt
puts "cts: trees built in [expr {[clock seconds] - $step_time}] s"

# Hang the SRAM clock gates on the register tree, ahead of their registers
# Every SRAM input asks 50 ps of hold, and every SRAM path has hundreds of picoseconds of setup slack. So each gate
# is placed beside its macro clock pin (a macro clock pin is 25 fF) and fed first from the net above the leaf nearest
# the macro. The feed then climbs that branch until the macro leads the registers' mean by the advance below at the
# slow corner, but never to a driver farther than the reach below, whose long wire would slow the registers under
# it, and never above the unit's own clock gate, which would otherwise stop the macro's clock. The macro row lies
# along the south edge, 100 to 200 um from the tree's third level, so a shorter reach left four macros within 12 ps
# of the registers, or behind them, and their write data took 300 hold cells.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_clock_advance 40
set sram_clock_reach 200
set dbu [$block getDbUnitsPerMicron]
set register_times [clock_register_arrivals clk slow]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set sram_gates {}
foreach entry $macro_gates {
    dict lappend sram_gates [[lindex $entry 0] getInst] $entry
}
dict for {macro entries} $sram_gates {
    lassign [lindex $entries 0] iterm gate root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 1e30
    foreach leaf [clock_tree_leaves $root] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set feed [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]

    # Place each gate with a strong buffer just outside the macro edge nearest its pin, and feed it
    # A gate alone would drive the pin with a slow edge (an ICGx1 into 25 fF, 310 ps at the slow corner), so it
    # drives a buffer beside the pin instead.
    set box [$macro getBBox]
    set clearance [expr {2 * $dbu}]
    set gate_clocks {}
    set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
    foreach entry $entries {
        lassign $entry gate_pin gate
        lassign [$gate_pin getAvgXY] found x y
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
                      [expr {[$box yMax] - $y}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set place_x [lindex [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] $x $x] $side]
        set place_y [lindex [list $y $y [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]] $side]
        set port [[$gate_pin getMTerm] getName]
        set location [list [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}]]
        set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
                        -load_pins [get_pins "[$macro getName]/$port"] -buffer_name clkbuf_sram_${name}_$port \
                        -net_name clknet_sram_${name}_$port -location $location]
        set_dont_touch $buffer
        $gate setLocation $place_x $place_y
        $gate setPlacementStatus PLACED
        set gate_clock [$gate findITerm CLK]
        $gate_clock connect $feed
        lappend gate_clocks $gate_clock
    }
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]

    # Climb the feed until the macro leads by the advance
    while {1} {
        estimate_parasitics -placement
        lassign [clock_arrival $pin clk func_slow] early late
        set ahead [expr {$register_mean - ($early + $late) / 2.0}]
        set driver [$feed getFirstOutput]
        if {$ahead >= $sram_clock_advance || $driver eq "NULL"} break
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set parent [[[$driver getInst] findITerm A] getNet]
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} break
        lassign [[$parent_driver getInst] getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $sram_clock_reach * $dbu} break
        set feed $parent
        foreach gate_clock $gate_clocks {
            $gate_clock disconnect
            $gate_clock connect $feed
        }
    }
    foreach gate_clock $gate_clocks {
        set_dont_touch [get_cells [[$gate_clock getInst] getName]]
    }
    puts [format "cts: %s clocked through %d gates from %s, %.1f ps ahead of the registers at the slow corner" \
              [$macro getName] [llength $gate_clocks] [$feed getName] $ahead]
}

# Read the constraints again behind the tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
layout_read_constraints
estimate_parasitics -placement
layout_report_slack 4_cts_before_repair

# Repair slew and load on the new nets
repair_design

# Repair setup, then hold, in both modes at both corners
set step_time [clock seconds]
repair_timing -setup
layout_repair_hold
puts "cts: timing repaired in [expr {[clock seconds] - $step_time}] s"

# Legalize
detailed_placement
check_placement -verbose
slice_check_slots $block $results_dir/3_place_slots.txt

# Report
estimate_parasitics -placement
layout_report_slack 4_cts
set slowest_clock_edge [clock_report 4_cts]

# Stop on a slow clock-pin edge
# Sign-off holds every clock pin's edge to 60 ps at the typical corner. A gate or buffer too weak for its load
# shows here first, at the slow corner, where the edge is slowest.
if {$slowest_clock_edge > 60.0} {
    error "cts: a clock-pin edge of [format %.1f $slowest_clock_edge] ps at the slow corner is over 60 ps"
}
report_design_area

# Write the clock tree stage
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
puts "cts: done in [expr {[clock seconds] - $start_time}] s"
