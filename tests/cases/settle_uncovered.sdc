# Functional path of command_valid outside its settling bound

# A -to pin makes this exception more specific than the bound, so the timer takes its full clk period for the path
# to state[0] alone and leaves the other eighteen next stages to the bound of 403 ps.
set_max_delay 833 -from [get_cells {u_bvh.u_command_crossing.command_valid$_DFF_P_}] \
    -through [get_pins {_069666_/A3}] -to [get_pins {u_bvh.u_engine_control.state[0]$_DFF_P_/D}]
