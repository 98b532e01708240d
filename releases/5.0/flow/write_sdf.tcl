# Daleth-BVH delays of one corner

set results_dir $::env(RESULTS_DIR)
set corner $::env(SDF_CORNER)
set sdf_file $::env(SDF_FILE)
set_thread_count [expr {min(4, $::env(THREADS))}]

# Read this corner's cells alone, so that every delay and check comes from its library
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env([string toupper $corner]_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}

# Read the final layout, its functional constraints and the corner's parasitics
puts "sdf: $corner corner of $results_dir/6_final.odb"
read_db $results_dir/6_final.odb
read_sdc $results_dir/6_final_func.sdc
read_spef $results_dir/6_final_$corner.spef

# Write the cell and wire delays with the timing checks
# The timer leaves out the clear-to-output arcs by default, so the reset synchronizers' rows would hold 0, and the
# simulator needs their real values.
set sta_preset_clear_arcs_enabled 1
file mkdir [file dirname $sdf_file]
write_sdf -divider / -digits 3 $sdf_file
puts "sdf: wrote $sdf_file"

# Time the paths of the reset race without derates or exceptions
# The delays then match the file's rows. The hold side is timed across the clocks and from the reset pin.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_ports hresetn]

set clk_bus_reset [get_pins {*u_clk_bus_reset.stage\[1\]*/QN}]
set hclk_bus_reset [get_pins {*u_hclk_bus_reset.stage\[1\]*/QN}]
set valid_d [get_pins {*u_command_crossing.command_valid*/D}]
set field_names {command ratio count}
set clk_field_d {}
set hclk_field_d {}
set hclk_field_clk {}
foreach name $field_names {
    lappend clk_field_d {*}[get_pins "*u_command_crossing.$name\\\[*/D"]
    lappend hclk_field_d {*}[get_pins "*u_ahb_registers.$name\\\[*/D"]
    lappend hclk_field_clk {*}[get_pins "*u_ahb_registers.$name\\\[*/CLK"]
}
puts "sdf: [llength $clk_field_d] field registers in clk and [llength $hclk_field_d] in hclk"

# Report the earliest and latest arrival over the ends, from the first point of each path and at a pin on the way
proc report_race_delay {report name from through to} {
    foreach side {min max} {
        set through_option [expr {$through eq "" ? {} : [list -through $through]}]
        set paths [find_timing_paths -path_delay $side -from $from {*}$through_option -to $to \
                       -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set ends {}
        set stops {}
        foreach path $paths {
            set points [get_property $path points]
            set start [get_property [lindex $points 0] arrival]
            lappend ends [expr {[get_property $path arrival] - $start}]
            foreach point $points {
                if {$through ne "" && [get_full_name [get_property $point pin]] eq [get_full_name $through]} {
                    lappend stops [expr {[get_property $point arrival] - $start}]
                }
            }
        }
        if {[llength $ends] == 0} {
            puts $report "delay $name $side none"
            continue
        }
        set line [format "delay %s %s %d %.1f %.1f" $name $side [llength $ends] \
                      [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
        if {[llength $stops]} {
            append line [format " through %.1f %.1f" [tcl::mathfunc::min {*}$stops] [tcl::mathfunc::max {*}$stops]]
        }
        puts $report $line
    }
}

set report [open $::env(SDF_REPORT) w]
report_race_delay $report hresetn_to_valid_d [get_ports hresetn] $clk_bus_reset $valid_d
report_race_delay $report hresetn_to_clk_field_d [get_ports hresetn] $clk_bus_reset $clk_field_d
report_race_delay $report hresetn_to_hclk_field_d [get_ports hresetn] $hclk_bus_reset $hclk_field_d
report_race_delay $report hclk_field_to_clk_field_d $hclk_field_clk {} $clk_field_d
close $report
puts "sdf: wrote $::env(SDF_REPORT)"
