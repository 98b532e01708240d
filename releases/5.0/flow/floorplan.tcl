# Daleth-BVH floorplan

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_TOP)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $reports_dir
set start_time [clock seconds]
set_thread_count [expr {min(4, $::env(THREADS))}]

# Read the libraries and the netlist
source $flow_dir/libraries.tcl
puts "floorplan: reading $results_dir/1_synth.v"
read_verilog $results_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops for scan flops
source $flow_dir/scan.tcl
scan_swap_flops $block $reports_dir/scan_swap.txt

# Measure the cells and macros
foreach lib [$db getLibs] {
    set found [$lib findSite asap7sc7p5t]
    if {$found != "NULL"} {
        set site $found
    }
}
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_distance 25
set cell_area 0
set cell_count 0
set scan_flops 0
set sram_inputs 0
set macro_area 0
set macro_records {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match SDF* [$master getName]]} {
            incr scan_flops
        }
        continue
    }
    set macro_area [expr {$macro_area + $area}]

    # Count the macro's signal pins and the inputs that a flop drives
    set inputs 0
    set outputs 0
    set pin_box {}
    set edge_clearance [$master getHeight]
    set wide_spacing 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] != "SIGNAL" || [string match *clk* [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]

        # Measure the pin's distance to the south or north edge, and the spacing its layer keeps from a wide shape
        set edge_clearance [expr {min($edge_clearance, [$box yMin], [$master getHeight] - [$box yMax])}]
        foreach mpin [$mterm getMPins] {
            foreach pin_shape [$mpin getGeometry] {
                set layer [$pin_shape getTechLayer]
                set wide_spacing [expr {max($wide_spacing, [$layer getSpacing [$master getWidth] 0])}]
            }
        }
        if {$pin_box == ""} {
            set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $pin_box x0 y0 x1 y1
            set pin_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                             [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        if {[$mterm getIoType] == "OUTPUT"} {
            incr outputs
            continue
        }
        incr inputs
        set source [scan_net_source [$iterm getNet]]
        if {[lindex $source 0] == "cell" && [scan_is_flop [lindex $source 1]]} {
            incr sram_inputs
        }
    }

    # Name the edge that carries the pins
    lassign $pin_box x0 y0 x1 y1
    set width [$master getWidth]
    set height [$master getHeight]
    if {$x1 <= $width / 10} {
        set pin_edge west
    } elseif {$x0 >= $width * 9 / 10} {
        set pin_edge east
    } elseif {$y1 <= $height / 10} {
        set pin_edge south
    } elseif {$y0 >= $height * 9 / 10} {
        set pin_edge north
    } else {
        set pin_edge several
    }
    lappend macro_records [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f, "inputs": %d, "outputs": %d, "pin_edge": "%s", "edge_clearance": %.3f, "wide_spacing": %.3f}} \
        [string map {\\ \\\\} [$inst getName]] [$master getName] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
        $inputs $outputs $pin_edge [expr {double($edge_clearance) / $dbu}] [expr {double($wide_spacing) / $dbu}]]
}
puts "floorplan: $cell_count cells, [llength $macro_records] macros, $sram_inputs SRAM inputs from flops"

# Write the figures for the sizing
set measure_file $results_dir/2_floorplan_measure.json
set measure [open $measure_file w]
puts $measure "{"
puts $measure [format {  "site_width": %.3f, "row_height": %.3f,} \
    [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
puts $measure [format {  "cell_area": %.3f, "cell_count": %d, "scan_flops": %d, "sram_inputs_from_flops": %d,} \
    $cell_area $cell_count $scan_flops $sram_inputs]
puts $measure [format {  "hold_buffer_area": %.5f, "hold_buffer_width": %.3f, "scan_flop_width": %.3f,} \
    [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}] \
    [expr {double([$hold_buffer getWidth]) / $dbu}] [expr {double([$scan_flop getWidth]) / $dbu}]]
puts $measure [format {  "tap_area": %.5f, "tap_distance": %.1f,} \
    [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}] $tap_distance]
puts $measure "  \"macros\": \[\n    [join $macro_records ",\n    "]\n  \],"
set port_names {}
foreach bterm [$block getBTerms] {
    lappend port_names "\"[$bterm getName]\""
}
puts $measure "  \"ports\": \[[join [lsort -dictionary $port_names] ", "]\]"
puts $measure "}"
close $measure

# Size the outline and arrange the macros
set geometry_file $results_dir/2_floorplan_geometry.tcl
puts [exec python3 $flow_dir/floorplan.py $measure_file --tcl $geometry_file]
source $geometry_file

# Make the outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the macros
foreach place $macro_places {
    lassign $place name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Block cells from the macro halos
foreach box $macro_blockages {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Place the pins
set pins_file $results_dir/2_floorplan_pins.tcl
lassign $die_area die_x0 die_y0 die_x1 die_y1
puts [exec python3 $flow_dir/pins.py --die $die_x1 $die_y1 --west-clearance $west_pin_clearance \
          --west-pitch $west_pin_pitch --measure $measure_file --output $pins_file]
source $pins_file

# Insert taps and end caps
# A distance of 25 um puts a tap every 50 um of a row, staggered by 25 um from row to row, well inside the
# kit's 30 um reach.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $flow_dir/pdn.tcl

# Keep the revision bits' tie cells
# Synthesis keeps them as instantiated cells; the layout must not merge or remove them either.
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match {*g_revision*u_cell} [string map {\\ ""} [$inst getName]]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}

# Add the spare cells
# The base clusters are fixed on their grid now, so that the placer packs the logic around them. The control
# clusters and the revision spares are placed after global placement, beside the logic that they serve.
source $flow_dir/slice_place.tcl
source $flow_dir/spares.tcl
spares_place_grid $block [slice_band $block]
spares_create_control $block
puts "floorplan: $revision_ties revision tie cells, [spares_create_revision $block] spare ties beside them"
global_connect

# Report the starting utilization, spares included
set taps 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] == $tap_master} {
        incr taps
    } elseif {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr spare_count
    }
}
set taps_area [expr {$taps * double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_box [$block getCoreArea]
set core_um2 [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $taps_area + $macro_area + $planned_hold_area) / $core_um2}]
puts [format "floorplan: %d spare cells, %.1f um2 (%.2f%% of the cell area)" \
          $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}]]
puts [format "floorplan: %d taps and end caps, %.1f um2; starting utilization %.2f%% with planned hold buffers" \
          $taps $taps_area $utilization]

# Write the floorplan
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
puts "floorplan: done in [expr {[clock seconds] - $start_time}] s"
