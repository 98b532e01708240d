# Daleth-BVH shift-mode crossing ends

set results_dir $::env(RESULTS_DIR)
set report_file $::env(CROSSING_REPORT)
set first_stages $::env(CROSSING_FIRST_STAGES)
set_thread_count [expr {min(4, $::env(THREADS))}]
source [file dirname [file normalize [info script]]]/session.tcl

# Read the final layout
layout_open $results_dir/6_final.odb

# List every D pin that a register of the other clock reaches in shift mode
# Shift mode gives these no hold check. Each must be a scan flop's D pin, which scan_en deselects, or the first
# stage of a synchronizer.
set stream [open $report_file w]
set faults 0
set total 0
foreach {launch capture} {hclk clk clk hclk} {
    set pins [get_pins -of_objects [all_registers -clock $capture -edge_triggered] -filter "lib_pin_name == D"]
    set paths [find_timing_paths -path_delay max -scenes shift_slow -from [all_registers -clock $launch] -to $pins \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match SDF* $master]} {
            set kind "scan flop"
        } elseif {[lsearch -exact $first_stages [regsub {\$.*$} $name ""]] >= 0} {
            set kind "first stage"
        } else {
            set kind "FAULT"
            incr faults
        }
        puts $stream [format "%-5s %-5s %-22s %-12s %s" $launch $capture $master $kind $name]
        incr total
    }
}
close $stream
if {!$total} {
    error "shift_crossings: no crossing found in shift mode"
}
if {$faults} {
    puts "shift_crossings: $faults of $total crossing ends are neither scan flops nor first stages FAIL"
    exit 1
}
puts "shift_crossings: $total crossing ends, each a scan flop's D pin or a synchronizer's first stage PASS"
