# Daleth-BVH functional mode

source /opt/signoff/sdc.tcl

# Engine clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 3333 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays take twice the margin.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan_en low in this mode, so that no flop shifts and each clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_mode low in this mode, so that both reset synchronizers act.
set_case_analysis 0 [get_ports scan_mode]

# Port drive
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# North edge ports, on clk
set north_inputs [get_ports -filter "direction == input" {update_* node_*}]
set north_outputs [get_ports -filter "direction == output" {update_* node_*}]
set_load 4 $north_outputs

# AHB-Lite ports, on hclk
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_load 10 $ahb_outputs

# Scan ports, on clk
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set_load 10 $scan_outputs

# North budgets, the neighbour abutting
set clk_reference [at_mean_arrival clk]
set_input_delay {*}$clk_reference -max 400 $north_inputs
set_input_delay {*}$clk_reference -min 0 $north_inputs
set_output_delay {*}$clk_reference -max 400 $north_outputs
set_output_delay {*}$clk_reference -min 0 $north_outputs

# AHB budgets
set hclk_reference [at_mean_arrival hclk]
set_input_delay {*}$hclk_reference -max 2200 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 2200 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# Scan budgets, 40% of the clk period
set_input_delay {*}$clk_reference -max 333.2 $scan_inputs
set_input_delay {*}$clk_reference -min 0 $scan_inputs
set_output_delay {*}$clk_reference -max 333.2 $scan_outputs
set_output_delay {*}$clk_reference -min 0 $scan_outputs

# Resets
# Give each reset a zero delay on its own clock, so that the timer counts its paths as constrained. The bound below
# then sets their timing.
set reset_ports [get_ports {rst_n hresetn}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]

# rst_n and hresetn are asynchronous and reach only synchronizers: bound them to one clk period of wire and logic.
set_max_delay 833 -ignore_clock_latency -from $reset_ports

# A synchronizer resolves a reset edge that lands near a clock edge, so reset paths have no hold check.
set_false_path -hold -from $reset_ports

# Crossings between clk and hclk
# The clocks are asynchronous. Every path from clk to hclk ends on a synchronizer or on data that a handshake holds
# still: bound it to one clk period, so that held data settles before the handshake crosses. The bound also stays
# under one hclk period, so the idle level and the completion toggle reach their first stages at most one hclk edge
# apart, which the idle fix relies on.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Edges of asynchronous clocks have no fixed distance, so clk to hclk paths have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Every path from hclk to clk ends on a synchronizer or on held data: bound it to one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Edges of asynchronous clocks have no fixed distance, so hclk to clk paths have no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
