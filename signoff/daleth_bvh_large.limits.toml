# Daleth-BVH large-scene derivative: release 4.1's function for scenes of up to 1,024 instances, with seventeen
# macros, in the 1.2 GHz grade (clk 1.2 GHz, hclk 300 MHz), a 3:2 outline of at most 42,000 um2 of die, at most
# 69 mW on the sustained workload at TT.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power is judged on the functional mode's sustained workload, whole, at the typical corner
[power]
mode = "func"
corner = "TT"
workload = "test=workload"

# The macros' power of the 1.0 GHz sheet, scaled with the clock to 1.2 GHz
[power.macro_mw]
fakeram_256x128 = 2.4
fakeram_256x64 = 1.2
fakeram7_256x32 = 1.2
fakeregfile_64x64 = 1.2

# Crossings and asynchronous inputs are bounded by one clk period
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.120]

# The abutting neighbor keeps its 400 ps of the north edge's cycle
[[timing.port]]
name = ["update_*", "node_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput in clk cycles: a full refit of 1,024 instances at the sheet's rate for 512, and the same
# 64-instance rebuild
[[goal]]
figure = "bench_max_refit_cycles"
max = 2200

[[goal]]
figure = "bench_max_rebuild64_cycles"
max = 4000

# Outline: seven more macros than the compact derivative, at about its density
[[goal]]
figure = "die_area_um2"
max = 42000

# Power: the 56 mW budget of the 1.2 GHz grade plus the sheet's figures for the seven added macros at 1.2 GHz
# (13.2 mW), rounded down
[[goal]]
figure = "power_mw"
max = 69.0
