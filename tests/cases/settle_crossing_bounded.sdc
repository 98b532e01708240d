# Crossing path held to request_toggle's settling bound

# A bound from the register into clk outranks the hclk to clk crossing bound, which is from a clock, on the path to
# the toggle synchronizer's first stage, and times that path from the clock edges. This is the settling bound's form
# without its -to hclk.
set_max_delay 833 -from [get_cells {u_bvh.u_command_crossing.request_toggle$_DFFE_PP_}] -to [get_clocks clk] \
    -comment {settling time of a register whose input can change at any time}
