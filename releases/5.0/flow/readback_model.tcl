# Daleth-BVH read-back, the timing model of one corner in a top

set handoff_dir $::env(HANDOFF_DIR)
set readback_dir $::env(READBACK_DIR)
set design $::env(DESIGN_TOP)
set corner $::env(READBACK_CORNER)
set start_time [clock seconds]

# Read this corner's cells, for the port drivers, and the block's model
foreach library [concat $::env([string toupper $corner]_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}
read_liberty $handoff_dir/${design}_$corner.lib
set model_cell [get_lib_cells ${design}_$corner/$design]
puts "readback: model $corner, ${design}_$corner.lib"

# Note the model's ports, bit by bit
set names {}
set declarations {}
set connections {}
set bits {}
set ports [$model_cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [get_name $port]
    set direction [get_property $port direction]
    set range ""
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            lappend bits [list [get_name $member] $direction]
            regexp {\[(\d+)\]$} [get_name $member] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    } else {
        lappend bits [list $name $direction]
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
$ports finish
set stream [open $readback_dir/ports_liberty_$corner.txt w]
puts $stream [join $bits \n]
close $stream

# Write a top with the block alone, its ports wired straight out
set top_file $readback_dir/top_$corner.v
set stream [open $top_file w]
puts $stream "module readback_top ("
puts $stream "  [join $names {, }]"
puts $stream ");"
puts $stream [join $declarations \n]
puts $stream "  $design u_block (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $top_file
link_design readback_top

# Read the flat figures of this corner
set flat [open $readback_dir/flat_$corner.txt]
while {[gets $flat line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
        lassign $line - clock side arrival
        set reference($clock,$side) $arrival
    }
}
close $flat

# Read the handed-off constraints, with the budgets counted from the block's reference register
# The top has no register to refer to, so each delay that names a reference pin is moved by that pin's arrival in
# the flat timing: inputs later by it, outputs earlier, late for -max and early for -min.
set stream [open $handoff_dir/${design}_func.sdc]
set text [string map {"\\\n" " "} [read $stream]]
close $stream
set moved 0
foreach command [split $text \n] {
    if {[regexp {^\s*(#|$)} $command] || [string match "current_design *" $command]} continue
    if {[regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $command \
             -> verb way delay options rest]} {
        regexp {\-clock \[get_clocks \{(\w+)\}\]} $options -> clock
        set side [expr {[string match "*-max*" $options] ? "max" : "min"}]
        if {![info exists reference($clock,$side)]} {
            error "readback: no reference arrival of $clock ($side) from the flat timing"
        }
        set shift [expr {$way eq "input" ? $reference($clock,$side) : -$reference($clock,$side)}]
        set command "$verb [expr {$delay + $shift}] $options$rest"
        incr moved
    }
    eval $command
}
if {$moved == 0} {
    error "readback: no port delay of ${design}_func.sdc names a reference pin"
}
puts "readback: $moved port delays moved to the reference arrivals"

# Time the clocks as built
set_propagated_clock [all_clocks]

# Write the worst slack through each port, setup and hold
set out [open $readback_dir/model_$corner.txt w]
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set way [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    foreach side {max min} {
        set path_end [find_timing_paths $way $port -path_delay $side]
        if {$path_end eq ""} {
            puts $out [list slack $name $side none]
            continue
        }
        puts $out [list slack $name $side [format %.2f [get_property $path_end slack]]]
        incr timed
    }
}
puts "readback: $timed port checks timed"

# Write the clock latencies: the top's wire to the pin and the model's own tree
foreach clock {clk hclk} {
    with_output_to_variable latency [list report_clock_latency -include_internal_latency -clock $clock]
    set at [string first "Clock $clock\n" $latency]
    if {$at < 0 || ![regexp -line {^ *(-?[0-9.]+) +(-?[0-9.]+) latency *$} [string range $latency $at end] -> early late]} {
        error "readback: no latency line for $clock in\n$latency"
    }
    puts $out [list latency $clock $early $late]
    puts "readback: $clock latency $early to $late ps, with the model's tree"
}
close $out
puts "readback: model $corner done in [expr {[clock seconds] - $start_time}] s"
