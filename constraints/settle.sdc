# Daleth-BVH synchronizer settling time

# Functional mode only, read after func.sdc. Each register below takes an input that can change at any time against
# its clock, either as a synchronizer's first stage or behind a reset copy that asserts asynchronously, so it can go
# metastable. The paths from it must leave it the minimum settling time in ps of the specification (section
# Synchronizer settling time) before the next edge. The bound is the clock period less that time. The timer takes the
# setup uncertainty from it as well, so a met bound leaves the minimum plus the uncertainty by the settling report's
# measure. No bound exceeds one clk period, like every other bound of the functional mode, so the hclk registers take
# that tighter one.

# Bound the paths from one first stage
# The pattern is matched against register names without the escapes that a DEF puts before brackets, and one that
# matches no register, or more than one, stops the read, so that a renamed stage is never left free. Synthesis names
# a register's tie cells after it, so only registers count. Each pattern starts with a wildcard, so that it finds the
# stage under daleth_bvh and under daleth_bvh_large, whose names start with u_bvh.
proc settle_register {pattern} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [string map {\\ {}} [get_full_name $cell]]]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] != 1} {
        error "settle.sdc: $pattern matches [llength $cells] registers, one expected"
    }
    return $cells
}

proc settle_bound {clock pattern minimum} {
    set cells [settle_register $pattern]
    set period [get_property [get_clocks $clock] period]
    set_max_delay [expr {min($period - $minimum, [get_property [get_clocks clk] period])}] -from $cells

    # Leave out the scan path to the next scan flop's SI, or to the lockup latch that leads to one, through the
    # buffers, inverters and hold cells that the layout puts on it. Functional mode holds scan_en low, so that path
    # never takes the stage's value, and shift mode times it.
    set nets [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
    set scan_ends {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[get_property $pin lib_pin_name] eq "SI" || [string match {DLL*} $master]} {
                lappend scan_ends $pin
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend next_nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set nets $next_nets
    }
    if {[llength $scan_ends]} {
        set_false_path -setup -from $cells -to $scan_ends
    }
}

# First stages on clk
settle_bound clk {*u_command_crossing.command_valid*} 430
settle_bound clk {*u_command_crossing.u_toggle_sync.first_stage*} 530
settle_bound clk {*u_update_reset.stage\[0\]*} 430
settle_bound clk {*u_clk_bus_reset.stage\[0\]*} 580

# First stages on hclk
settle_bound hclk {*u_hclk_engine_reset.stage\[0\]*} 550
settle_bound hclk {*u_hclk_bus_reset.stage\[0\]*} 550
settle_bound hclk {*u_completion_crossing.u_toggle_sync.first_stage*} 510
settle_bound hclk {*u_idle_sync.first_stage*} 520

# AHB registers behind the hclk copy of hresetn
# Each is reset synchronously or not at all, so the copy's asynchronous fall reaches its data input, and some load
# goes on taking its value while the reset lasts.
settle_bound hclk {*u_hclk_reset.stage\[0\]*} 550
settle_bound hclk {*u_ahb_registers.bus_reset_seen$*} 550
settle_bound hclk {*u_ahb_registers.recorded_in_reset$*} 550
settle_bound hclk {*u_ahb_registers.hreadyout$*} 550
settle_bound hclk {*u_ahb_registers.phase_valid$*} 550
settle_bound hclk {*u_ahb_registers.phase_write$*} 550
settle_bound hclk {*u_ahb_registers.word_address\[0\]*} 550
settle_bound hclk {*u_ahb_registers.word_address\[1\]*} 550
settle_bound hclk {*u_ahb_registers.word_address\[2\]*} 550
settle_bound hclk {*u_ahb_registers.word_address\[3\]*} 550
settle_bound hclk {*u_ahb_registers.word_address\[4\]*} 550
settle_bound hclk {*u_ahb_registers.word_address\[5\]*} 550

# hreadyout also drives its port, whose budget belongs to the bus master: give that path back its own period.
set_max_delay [get_property [get_clocks hclk] period] -from [settle_register {*u_ahb_registers.hreadyout$*}] \
    -to [get_ports hreadyout]

# Registers behind either hclk reset copy
settle_bound hclk {*u_ahb_registers.pending$*} 550
settle_bound hclk {*u_ahb_registers.idle_seen$*} 550

# Registers behind the hclk copy of rst_n
settle_bound hclk {*u_ahb_registers.command\[0\]*} 550
settle_bound hclk {*u_ahb_registers.command\[1\]*} 550
settle_bound hclk {*u_ahb_registers.engine_reset$*} 550
settle_bound hclk {*u_ahb_registers.engine_was_in_reset$*} 550
settle_bound hclk {*u_ahb_registers.large_rebuild$*} 550
settle_bound hclk {*u_ahb_registers.refused$*} 550
settle_bound hclk {*u_ahb_registers.tree_valid$*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[0\]*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[1\]*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[2\]*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[3\]*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[4\]*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[5\]*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[6\]*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[7\]*} 550
settle_bound hclk {*u_ahb_registers.rebuilt_count\[8\]*} 550
settle_bound hclk {*u_command_crossing.request_toggle$*} 550
settle_bound hclk {*u_completion_crossing.completion_valid$*} 550
