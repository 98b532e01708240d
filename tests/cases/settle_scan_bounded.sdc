# Scan path held to command_valid's settling bound

# Release 5.0's form of the bound names the register alone, so it also holds the path to the next scan flop's SI
# (u_engine_control.rebuild_tail[1]), which functional mode never takes.
set_max_delay 403 -from [get_cells {u_bvh.u_command_crossing.command_valid$_DFF_P_}] \
    -comment {settling time of a register whose input can change at any time}
