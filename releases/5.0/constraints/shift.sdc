# Daleth-BVH scan shift mode

source /opt/signoff/sdc.tcl

# Tester clocks
# The tester drives clk and hclk in phase from one source, so paths between them are timed as within one clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays take twice the margin.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan_en high in this mode: every scan flop takes its scan input and the two unit clock gates are open.
# The SRAM clock gates follow their enables, since no scan flop sits behind them.
set_case_analysis 1 [get_ports scan_en]

# Hold scan_mode high in this mode: both synchronized resets stay inactive while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# North edge and scan ports, on clk
set clk_inputs [get_ports -filter "direction == input" {update_* node_* scan_in* scan_en scan_mode}]
set clk_outputs [get_ports -filter "direction == output" {update_* node_* scan_out*}]

# AHB-Lite ports, on hclk
set hclk_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set hclk_outputs [get_ports {hreadyout hresp hrdata*}]

# Budgets on clk, 40% of the period
set clk_reference [at_mean_arrival clk]
set_input_delay {*}$clk_reference -max 4000 $clk_inputs
set_input_delay {*}$clk_reference -min 0 $clk_inputs
set_output_delay {*}$clk_reference -max 4000 $clk_outputs
set_output_delay {*}$clk_reference -min 0 $clk_outputs

# Budgets on hclk, 40% of the period
set hclk_reference [at_mean_arrival hclk]
set_input_delay {*}$hclk_reference -max 4000 $hclk_inputs
set_input_delay {*}$hclk_reference -min 0 $hclk_inputs
set_output_delay {*}$hclk_reference -max 4000 $hclk_outputs
set_output_delay {*}$hclk_reference -min 0 $hclk_outputs

# Resets
# Give each reset a zero delay on its own clock, so that the timer counts its paths as constrained. The bound below
# then sets their timing.
set reset_ports [get_ports {rst_n hresetn}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]

# rst_n and hresetn are asynchronous and reach only synchronizers: bound them to one functional clk period, as in
# functional mode.
set_max_delay 833 -ignore_clock_latency -from $reset_ports

# A synchronizer resolves a reset edge that lands near a clock edge, so reset paths have no hold check.
set_false_path -hold -from $reset_ports

# Crossings between clk and hclk
# Shift data passes between the clocks only from a lockup latch into a scan input, which keeps its hold check. Every
# other crossing ends on a register's D pin: a scan flop's, which scan_en deselects, or a synchronizer's first stage.
# Give those no hold check, as in functional mode, so that hold repair puts no delay into the crossings that the
# functional mode bounds to one clk period.
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set hclk_data_pins [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks hclk] -to $clk_data_pins
set_false_path -hold -from [get_clocks clk] -to $hclk_data_pins
