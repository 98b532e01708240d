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

# Take the SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked apart from the registers that feed them. Each
# pin is hung on the register tree once that stands.
set macro_clocks {}
foreach iterm [clock_macro_pins] {
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "cts: took [llength $macro_clocks] SRAM clock pins off the tree"

# Build the trees
# The skew bound stops the builder from spending skew on timing, which would move the port registers off the mean
# clock arrival that the port budgets count from. The two clock gates stay where synthesis put them, at the root of
# clk, and the builder balances the branches behind them against the free ones.
set step_time [clock seconds]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -max_skew 30
report_cts -out_file $reports_dir/4_cts_tree.txt
puts "cts: trees built in [expr {[clock seconds] - $step_time}] s"

# Hang the SRAMs on the register tree, ahead of their registers
# Every SRAM input asks 50 ps of hold, and every SRAM path has hundreds of picoseconds of setup slack. So each macro
# gets a strong clock buffer of its own beside its clock pins (a macro clock pin is 25 fF), fed first from the net
# above its nearest leaf. The feed then climbs that branch until the macro leads the registers' mean by the advance
# below at the slow corner, but never to a driver farther than the reach below, whose long wire would slow the
# registers under it, and never above the pin's own clock gate, which would otherwise stop the macro's clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_clock_advance 40
set sram_clock_reach 80
set dbu [$block getDbUnitsPerMicron]
set register_times [clock_register_arrivals clk slow]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set sram_clocks {}
foreach pair $macro_clocks {
    lassign $pair iterm root
    dict lappend sram_clocks [$iterm getInst] [list $iterm $root]
}
dict for {macro pairs} $sram_clocks {
    lassign [lindex $pairs 0] iterm root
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

    # Place the buffer just outside the macro edge nearest the pin
    set box [$macro getBBox]
    set gaps [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] \
                  [expr {[$box yMax] - $pin_y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set clearance [expr {2 * $dbu}]
    set place_x [lindex [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] $pin_x $pin_x] $side]
    set place_y [lindex [list $pin_y $pin_y [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]] $side]

    # Insert the buffer
    set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
    set pins {}
    foreach pair $pairs {
        [lindex $pair 0] connect $feed
        lappend pins [get_pins "[$macro getName]/[[[lindex $pair 0] getMTerm] getName]"]
    }
    set location [list [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -buffer_name clkbuf_sram_$name \
                    -net_name clknet_sram_$name -location $location]
    set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]

    # Climb the feed until the macro leads by the advance
    while {1} {
        estimate_parasitics -placement
        lassign [clock_arrival [lindex $pins 0] clk func_slow] early late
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
        $buffer_input disconnect
        $buffer_input connect $feed
    }
    set_dont_touch $buffer
    puts [format "cts: %s clocked from %s, %.1f ps ahead of the registers at the slow corner" [$macro getName] \
              [$feed getName] $ahead]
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
clock_report 4_cts
report_design_area

# Write the clock tree stage
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
puts "cts: done in [expr {[clock seconds] - $start_time}] s"
