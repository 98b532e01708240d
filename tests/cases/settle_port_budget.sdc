# Settled port back at the master's own budget

# hrdata[0] keeps the output delay of func.sdc, so its register is left no settling time before the master's capture.
set_output_delay 2200 -clock [get_clocks {hclk}] -max \
    -reference_pin [get_pins {u_bvh.u_ahb_registers.bus_reset_seen$_SDFF_PP0_/CLK}] [get_ports {hrdata[0]}]
