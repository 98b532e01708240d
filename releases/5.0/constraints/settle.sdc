# Daleth-BVH synchronizer settling time

# Functional mode only, read after func.sdc. Each first stage below can go metastable, so the paths from it must leave
# it the minimum settling time in ps of the specification (section Synchronizer settling time) before the next edge.
# The bound is the clock period less that time. The timer takes the setup uncertainty from it as well, so a met bound
# leaves the minimum plus the uncertainty by the settling report's measure. No bound exceeds one clk period, like
# every other bound of the functional mode, so the hclk stages take that tighter one.

# Bound the paths from one first stage
# The pattern is matched against register names without the escapes that a DEF puts before brackets, and one that
# matches no register, or more than one, stops the read, so that a renamed stage is never left free. Synthesis names
# a register's tie cells after it, so only registers count. Each pattern starts with a wildcard, so that it finds the
# stage under daleth_bvh and under daleth_bvh_large, whose names start with u_bvh.
proc settle_bound {clock pattern minimum} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [string map {\\ {}} [get_full_name $cell]]]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] != 1} {
        error "settle.sdc: $pattern matches [llength $cells] registers, one expected"
    }
    set period [get_property [get_clocks $clock] period]
    set_max_delay [expr {min($period - $minimum, [get_property [get_clocks clk] period])}] -from $cells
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
