# Daleth-BVH layout picture

set picture [file normalize $::env(PICTURE_PNG)]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}]
set groups [expr {[info exists ::env(PICTURE_GROUPS)] ? $::env(PICTURE_GROUPS) : {}}]

# Read the views and the placed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
puts "picture: reading $::env(PICTURE_DEF)"
read_def $::env(PICTURE_DEF)

# Route globally for a congestion map, with the flow's own layers and derating
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)}]
if {$congestion} {
    source [file dirname [file normalize [info script]]]/routing_layers.tcl
    global_route -allow_congestion
}

# Draw in the layout viewer, which renders only from within its own event loop
set drawing {
    # Show cells, macros, pins and blockages, without the supply nets
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # Highlight groups of cells by name, one colour a pattern
    set group 0
    foreach pattern $groups {
        select -type Inst -name $pattern -highlight $group
        incr group
    }

    # Lay the congestion heat map over the cells
    if {$congestion} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
    }

    save_image -width $width $picture
}
gui::show $drawing false
puts "picture: wrote $picture"
