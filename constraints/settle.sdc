# Daleth-BVH synchronizer settling time

# Functional mode only, read after func.sdc. Each register below takes an input that can change at any time against
# its clock, either as a synchronizer's first stage or behind a reset copy that asserts asynchronously, so it can go
# metastable. The paths from it must leave it the minimum settling time in ps of the specification (section
# Synchronizer settling time) before the next edge. The bound is the clock period less that time. The timer takes the
# setup uncertainty from it as well, so a met bound leaves the minimum plus the uncertainty by the settling report's
# measure. No bound exceeds one clk period, like every other bound of the functional mode, so the hclk registers take
# that tighter one.

# Find the one register of a pattern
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

# Find the functional inputs that a register drives, where it also drives a scan path or a port
# Walk through the buffers, inverters and hold cells on its output to the first other cells. A scan flop's SI and the
# lockup latch that leads to one are left out: functional mode holds scan_en low, so they never take the register's
# value, and shift mode times that path. So is a port reached through buffers alone, which the port's own budget
# times. Where nothing is left out, as before the chains are stitched, the list is empty and the bound takes every
# path from the register.
proc settle_loads {cells} {
    set nets [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
    set loads {}
    set left_out 0
    while {[llength $nets]} {
        if {[llength [get_ports -quiet -of_objects $nets]]} {
            set left_out 1
        }
        set next_nets {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend next_nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] \
                                                                -filter "direction == output"]]
            } elseif {[get_property $pin lib_pin_name] eq "SI" || [string match {DLL*} $master]} {
                set left_out 1
            } else {
                lappend loads $pin
            }
        }
        set nets $next_nets
    }
    if {!$left_out} {
        return {}
    }
    if {![llength $loads]} {
        error "settle.sdc: [get_full_name $cells] drives no functional input"
    }
    return $loads
}

# Bound the functional paths from one register
# The bound ends at the register's own clock. A bound from a cell outranks the crossing bounds of func.sdc, which
# are from a clock, so without -to it would take the register's paths into the other clock away from the crossing
# budget and time them with the clock latencies. Those paths end on a synchronizer or on data that a handshake holds.
proc settle_bound {clock pattern minimum} {
    set cells [settle_register $pattern]
    set period [get_property [get_clocks $clock] period]
    set bound [expr {min($period - $minimum, [get_property [get_clocks clk] period])}]
    set reason "settling time of a register whose input can change at any time"
    set loads [settle_loads $cells]
    if {[llength $loads]} {
        set_max_delay $bound -from $cells -through $loads -to [get_clocks $clock] -comment $reason
    } else {
        set_max_delay $bound -from $cells -to [get_clocks $clock] -comment $reason
    }
}

# Give the outputs of registers behind a reset copy the same settling time before the neighbor samples them
# A master outside the reset can sample these ports while the reset is low, so the register that drives one can be
# metastable. Its output budget grows by the minimum, which the neighbor's own capture then leaves to the register.
proc settle_ports {clock ports budget minimum} {
    set_output_delay {*}[at_mean_arrival $clock] -max [expr {$budget + $minimum}] [get_ports $ports]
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

# AHB outputs behind the hclk copy of hresetn
# hreadyout and hrdata can go metastable when hresetn falls, and a master outside hresetn may read them then. hresp
# is tied low and needs no settling time.
settle_ports hclk {hreadyout hrdata*} 2200 550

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
