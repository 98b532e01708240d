include = "signoff/daleth_bvh_compact_1g2.limits.toml"
name = "daleth_bvh_compact_1g2"

# Release 4.1, the 1.2 GHz grade of the compact derivative: release 4.0's function, clocks, outline and pins, with an
# ECO on release 4.0's routed layout that gives command_valid the settling time of the specification. Its sources are
# the frozen ones of releases/4.1 (make release41).
design = "build/release41/design.json"

# The layout that a run reads, the final one unless -D layout=5_settle takes the one before the ECO's repair
[vars]
layout = "6_final"

# The netlist before the ECO is release 4.0's
[files]
synth = "build/release40/1_synth.v"
def = "build/release41/$layout.def"
gds = "build/release41/6_final.gds"

# The ECO starts from release 4.0's layout and keeps its outline, pins and their order along the edges
[frozen]
start = "build/release40/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["releases/4.1/constraints/func.sdc", "releases/4.1/constraints/settle.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/4.1/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["releases/4.1/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["releases/4.1/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["releases/4.1/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["releases/4.1/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by the layout scripts, after synthesis"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave never answers with an error, so hresp is always OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "registers are word-addressed and every access is taken as a word; htrans[1] alone tells an active transfer"

[[allow]]
what = "unread_input"
names = ["hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a field above bit 9"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_update_reset.stage", "u_hclk_engine_reset.stage"]
reason = "rst_n is an asynchronous input; it is released through a synchronizer in clk and one in hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_bus_reset.stage", "u_clk_bus_reset.stage"]
reason = "hresetn is an asynchronous input; it is released through a synchronizer in hclk and one in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.request_toggle", "u_completion_crossing.complete_toggle", "u_engine_control.engine_idle"]
reason = "command and completion toggles of the two handshakes, and the engine's idle level read by the status register"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.command", "u_ahb_registers.ratio", "u_ahb_registers.count"]
to = ["u_command_crossing.command", "u_command_crossing.ratio", "u_command_crossing.count"]
reason = "held in hclk while a command is pending and for two hclk edges into the bus reset, and taken in clk on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_completion_crossing.refused", "u_completion_crossing.tree_valid", "u_completion_crossing.rebuilt_count",
        "u_completion_crossing.large_rebuild"]
to = ["u_ahb_registers.refused", "u_ahb_registers.tree_valid", "u_ahb_registers.rebuilt_count",
      "u_ahb_registers.large_rebuild"]
reason = "held in clk until the next completion, and taken in hclk on the synchronized completion toggle"

# Power and drop

[power]
# Feed each rail as a flip-chip package would, from bumps on the M9 straps, not over every strap. Each rail's
# bumps stand on a 50 um grid, staggered against the other rail's by 25 um both ways, on the same grid from the
# block's origin as in the larger outline. A bump counts only where its whole 16 um pad lies on the die, which
# leaves VDD 12 bumps and VSS 6 in the smaller outline. A pad lands on every strap of its rail under it, given as
# three points on each over 12 um.
sources.VDD = [
    ["M9", 16.20, 2.78], ["M9", 16.20, 8.78], ["M9", 16.20, 14.78],
    ["M9", 22.68, 2.78], ["M9", 22.68, 8.78], ["M9", 22.68, 14.78],
    ["M9", 61.56, 2.78], ["M9", 61.56, 8.78], ["M9", 61.56, 14.78],
    ["M9", 68.04, 2.78], ["M9", 68.04, 8.78], ["M9", 68.04, 14.78],
    ["M9", 74.52, 2.78], ["M9", 74.52, 8.78], ["M9", 74.52, 14.78],
    ["M9", 113.40, 2.78], ["M9", 113.40, 8.78], ["M9", 113.40, 14.78],
    ["M9", 119.88, 2.78], ["M9", 119.88, 8.78], ["M9", 119.88, 14.78],
    ["M9", 165.24, 2.78], ["M9", 165.24, 8.78], ["M9", 165.24, 14.78],
    ["M9", 171.72, 2.78], ["M9", 171.72, 8.78], ["M9", 171.72, 14.78],
    ["M9", 16.20, 52.78], ["M9", 16.20, 58.78], ["M9", 16.20, 64.78],
    ["M9", 22.68, 52.78], ["M9", 22.68, 58.78], ["M9", 22.68, 64.78],
    ["M9", 61.56, 52.78], ["M9", 61.56, 58.78], ["M9", 61.56, 64.78],
    ["M9", 68.04, 52.78], ["M9", 68.04, 58.78], ["M9", 68.04, 64.78],
    ["M9", 74.52, 52.78], ["M9", 74.52, 58.78], ["M9", 74.52, 64.78],
    ["M9", 113.40, 52.78], ["M9", 113.40, 58.78], ["M9", 113.40, 64.78],
    ["M9", 119.88, 52.78], ["M9", 119.88, 58.78], ["M9", 119.88, 64.78],
    ["M9", 165.24, 52.78], ["M9", 165.24, 58.78], ["M9", 165.24, 64.78],
    ["M9", 171.72, 52.78], ["M9", 171.72, 58.78], ["M9", 171.72, 64.78],
    ["M9", 16.20, 102.78], ["M9", 16.20, 108.78], ["M9", 16.20, 114.78],
    ["M9", 22.68, 102.78], ["M9", 22.68, 108.78], ["M9", 22.68, 114.78],
    ["M9", 61.56, 102.78], ["M9", 61.56, 108.78], ["M9", 61.56, 114.78],
    ["M9", 68.04, 102.78], ["M9", 68.04, 108.78], ["M9", 68.04, 114.78],
    ["M9", 74.52, 102.78], ["M9", 74.52, 108.78], ["M9", 74.52, 114.78],
    ["M9", 113.40, 102.78], ["M9", 113.40, 108.78], ["M9", 113.40, 114.78],
    ["M9", 119.88, 102.78], ["M9", 119.88, 108.78], ["M9", 119.88, 114.78],
    ["M9", 165.24, 102.78], ["M9", 165.24, 108.78], ["M9", 165.24, 114.78],
    ["M9", 171.72, 102.78], ["M9", 171.72, 108.78], ["M9", 171.72, 114.78],
]
sources.VSS = [
    ["M9", 38.88, 27.78], ["M9", 38.88, 33.78], ["M9", 38.88, 39.78],
    ["M9", 45.36, 27.78], ["M9", 45.36, 33.78], ["M9", 45.36, 39.78],
    ["M9", 90.72, 27.78], ["M9", 90.72, 33.78], ["M9", 90.72, 39.78],
    ["M9", 97.20, 27.78], ["M9", 97.20, 33.78], ["M9", 97.20, 39.78],
    ["M9", 142.56, 27.78], ["M9", 142.56, 33.78], ["M9", 142.56, 39.78],
    ["M9", 149.04, 27.78], ["M9", 149.04, 33.78], ["M9", 149.04, 39.78],
    ["M9", 38.88, 77.78], ["M9", 38.88, 83.78], ["M9", 38.88, 89.78],
    ["M9", 45.36, 77.78], ["M9", 45.36, 83.78], ["M9", 45.36, 89.78],
    ["M9", 90.72, 77.78], ["M9", 90.72, 83.78], ["M9", 90.72, 89.78],
    ["M9", 97.20, 77.78], ["M9", 97.20, 83.78], ["M9", 97.20, 89.78],
    ["M9", 142.56, 77.78], ["M9", 142.56, 83.78], ["M9", 142.56, 89.78],
    ["M9", 149.04, 77.78], ["M9", 149.04, 83.78], ["M9", 149.04, 89.78],
]
