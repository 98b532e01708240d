# Daleth-BVH read-back, flat timing of one corner

set handoff_dir $::env(HANDOFF_DIR)
set readback_dir $::env(READBACK_DIR)
set design $::env(DESIGN_TOP)
set corner $::env(READBACK_CORNER)
file mkdir $readback_dir
set start_time [clock seconds]

# Read this corner's cells and the SRAM views
foreach library [concat $::env([string toupper $corner]_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}

# Read the netlist, its parasitics and the functional constraints, as handed off
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_$corner.spef
read_sdc $handoff_dir/${design}_func.sdc
puts "readback: flat $corner, $design.v with ${design}_$corner.spef and ${design}_func.sdc"

# Check the annotation
# Tie cells and SRAM outputs that nothing reads have no parasitics, and need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {![string match TIE* $cell] && [llength $loads]} {
        lappend unannotated $name
    }
}
set out [open $readback_dir/flat_$corner.txt w]
puts $out [list annotation unread_drivers [llength $unannotated] [lrange $unannotated 0 4]]
puts "readback: [llength $unannotated] loaded nets without parasitics"

# Write the port names and directions
if {$corner eq "slow"} {
    set ports [open $readback_dir/ports_netlist.txt w]
    foreach port [get_ports *] {
        puts $ports [list [get_full_name $port] [get_property $port direction]]
    }
    close $ports
}

# Write the worst slack through each port, setup and hold
# An output's required time carries the arrival at the register pin that the budgets count from, late for setup and
# early for hold. Inputs count from the same pin, so each clock's two arrivals are noted for the top.
set timed 0
set arrivals {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set output [expr {[get_property $port direction] eq "output"}]
    foreach side {max min} {
        set path_end [find_timing_paths [expr {$output ? "-to" : "-from"}] $port -path_delay $side]
        if {$path_end eq ""} {
            puts $out [list slack $name $side none]
            continue
        }
        set kind [expr {[$path_end is_path_delay] ? "bound" : "check"}]
        puts $out [list slack $name $side [format %.2f [get_property $path_end slack]] $kind]
        incr timed
        if {$output} {
            dict lappend arrivals [list [get_name [$path_end target_clk]] $side] \
                [format %.2f [sta::time_sta_ui [$path_end target_clk_delay]]]
        }
    }
}
puts "readback: $timed port checks timed"

# Write each clock's reference arrival
foreach clock {clk hclk} {
    foreach side {max min} {
        if {![dict exists $arrivals [list $clock $side]]} {
            error "readback: no output of $clock is timed ($side)"
        }
        set found [lsort -unique -real [dict get $arrivals [list $clock $side]]]
        if {[llength $found] != 1} {
            error "readback: $clock outputs count from [llength $found] reference arrivals ($side): $found"
        }
        puts $out [list reference $clock $side [lindex $found 0]]
        puts "readback: $clock reference arrival, $side, [lindex $found 0] ps"
    }
}

# Write the clock latencies without derates
# The model's clock tree figures carry no derate, so they are compared with the nominal latencies.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock {clk hclk} {
    with_output_to_variable latency [list report_clock_latency -clock $clock]
    set at [string first "Clock $clock\n" $latency]
    if {$at < 0 || ![regexp -line {^ *(-?[0-9.]+) +(-?[0-9.]+) latency *$} [string range $latency $at end] -> early late]} {
        error "readback: no latency line for $clock in\n$latency"
    }
    puts $out [list latency $clock $early $late]
    puts "readback: $clock latency $early to $late ps, nominal"
}
close $out
puts "readback: flat $corner done in [expr {[clock seconds] - $start_time}] s"
