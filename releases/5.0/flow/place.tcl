# Daleth-BVH placement

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $reports_dir
set start_time [clock seconds]
set_thread_count [expr {min(4, $::env(THREADS))}]

# Read the libraries, the floorplan and the constraints
source $flow_dir/libraries.tcl
read_db $results_dir/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Bar the cells that synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* SDF* ICG*}

# Fix the slice registers at their slots
# Fix them before global placement, so that the placer packs their logic around them.
source $flow_dir/slice_place.tcl
slice_place_registers $block $results_dir/3_place_slots.txt

# Buffer the ports
buffer_ports -inputs -outputs

# Buffer the scan controls by hand
# buffer_ports leaves out ports under case analysis, and both modes hold scan_en and scan_mode constant.
source $flow_dir/scan.tcl
set scan_port_buffers {}
foreach port {scan_en scan_mode} {
    lappend scan_port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_port_buffer \
                                   -net_name ${port}_buffered]
}

# Keep every port on its own buffer
# Repair steps, the placer's own among them, can hang logic on a port's net or take away a buffer that was put in
# by hand, so each port net and its buffer get dont_touch. The clock ports are left to the tree builder.
proc place_keep_port_buffers {block} {
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue

        # Leave out a buffer of a tie cell, whose port the scan stitching drives later
        set tied 0
        foreach driver [[[$buffer findITerm A] getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue

        $net setDoNotTouch 1
        $buffer setDoNotTouch 1
        incr kept
    }
    return $kept
}
puts "place: [place_keep_port_buffers $block] ports kept on their buffers"

# Place globally
set step_time [clock seconds]
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
puts "place: global placement in [expr {[clock seconds] - $step_time}] s"

# Keep each synchronizer's stages together
# The placer pulls a first stage toward its source in the other clock, up to 30 um from the second stage, which
# takes resolution time from the synchronizer and can leave the stage beyond reach of the hclk spare flops. Each
# first stage goes onto its second stage's spot, and detailed placement sets it beside it.
set synchronizers [scan_synchronizers $block $scan_asynchronous_inputs $scan_static_inputs]
set joined 0
dict for {first stage} $synchronizers {
    if {$stage ne "first"} continue

    # Follow the first stage's output through buffers and inverters to the next synchronizer stage
    set nets {}
    foreach iterm [$first getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
        }
    }
    set second ""
    for {set depth 0} {$depth < 3 && $second eq ""} {incr depth} {
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isOutputSignal] || $inst eq $first} continue
                if {[dict exists $synchronizers $inst] && [dict get $synchronizers $inst] eq "later"} {
                    set second $inst
                } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    if {$second ne ""} {
        $first setLocation {*}[$second getLocation]
        incr joined
    }
}
puts "place: $joined synchronizer first stages set onto their second stages"

# Place the control clusters and the revision spares
# The control clusters go to the centers of the registers that they serve, as global placement put them, and the
# spare revision ties beside the revision bits' own ties at the AHB read mux.
source $flow_dir/spares.tcl
spares_place_control $block [slice_band $block]
puts "place: [spares_place_revision $block] spare revision ties beside their bits"

# Move the input port buffers to their pins
# The placer pulls a port buffer toward its loads, up to 110 um from the pin. A timing model gives that net to the
# top as one lumped load, so the top's driver reads slower into it and hold at the pin up to 8 ps better than flat.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![$buffer isDoNotTouch] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr moved
}
puts "place: $moved input port buffers moved to their pins"

# Stitch the scan chains by location
scan_stitch_chains $block $reports_dir/scan_chains.txt

# Build the scan enable tree by location
# Keep the tree and the scan port buffers with dont_touch, since the later repair steps would otherwise remove
# or rebuild buffers that were put in by hand.
set scan_enable_root [[[$block findInst [get_full_name [lindex $scan_port_buffers 0]]] findITerm Y] getNet]
set scan_enable_buffers [scan_buffer_enable $block $scan_enable_root BUFx8_ASAP7_75t_L 48]
set_dont_touch [concat $scan_port_buffers $scan_enable_buffers]

# Keep the scan ports on their buffers
puts "place: [place_keep_port_buffers $block] ports kept on their buffers"

# Connect the supplies of the lockup latches and scan output buffers
global_connect

# Legalize
set step_time [clock seconds]
detailed_placement
check_placement -verbose
puts "place: detailed placement in [expr {[clock seconds] - $step_time}] s"

# Fix the revision ties and their spares where they stand
spares_fix_revision $block

# Check the slice registers
slice_check_slots $block $results_dir/3_place_slots.txt

# Report timing with placement parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {clk hclk} {
    report_checks -group_path_count 5 -path_group $clock > $reports_dir/3_place_$clock.txt
    set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + min(0.0, [get_property $path slack])}]
    }
    puts [format "place: %s worst slack %.1f ps, total negative slack %.1f ps over %d endpoints" \
              $clock [get_property [lindex $paths 0] slack] $total [llength $paths]]
}
report_design_area

# Write the placement
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
puts "place: done in [expr {[clock seconds] - $start_time}] s"
