# Daleth-BVH layout pictures

set results_dir $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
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

# Draw the layout, without fill and tap cells and without the supply grid, which would hide the rest
# The viewer renders only from within its own event loop.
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
    save_image -width $width $results_dir/6_final.png
    save_image -width 600 $results_dir/6_final_small.png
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
