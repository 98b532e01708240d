First route
===========

This was the first run of the whole layout flow, from the netlist of the trial placement through clock trees,
routing and the final views. It met setup and hold in the layout's own timing and left one router marker. The
sign-off timing, clock, constraint, placement, grid, macro, DRC and LVS groups passed on it.

Clock trees
-----------

====================  ======================================
Clock                 Tree
====================  ======================================
clk                   494 buffers, skew 22.2 ps, insertion 275.6 ps at SS
hclk                  17 buffers
====================  ======================================

Timing after routing
--------------------

===============================  ==============  ===============
Check                            Layout timing   Sign-off timing
===============================  ==============  ===============
clk setup, SS                    +28.9 ps        +38.4 ps
clk hold, SS                     +24.4 ps
clk hold, FF                     +8.0 ps
hclk hold, FF                    +4.6 ps
Worst hold, any corner                           +2.4 ps
===============================  ==============  ===============

Global routing ended with no overflow. The layout holds 49,865 standard cells at 55% utilization, 6.7% of
them SLVT, and 3,407 hold buffers.

Router marker
-------------

The detailed router left one marker::

    violation type: Metal Spacing
        srcs: net:_010492_ inst:u_link_store.g_bank\[0\].u_sram.u_macro
        bbox = (107.6400, 44.1600) - (107.6640, 44.2080) on Layer M4

The two link banks stood stacked in one column with no gap, so the lower bank's M4 obstruction met the upper
bank's south edge. The upper bank's lowest pin lies 0.048 um above that edge, and a wire on it must keep the
0.072 um that M4 asks beside a wide shape. The floorplan now measures the pins' distance to the south and north
edges and the pin layer's wide spacing, and leaves the shortfall between stacked banks, rounded up to the
2.16 um macro grid. The halos of the two banks cover the gap, so no cell is placed in it.

Other findings
--------------

- 15 input ports went straight into logic (``haddr[2]`` to ``haddr[7]`` among them), which the sign-off check
  for a buffer at each switching port failed. Placement now buffers every input and output port before global
  placement, and gives ``scan_en`` and ``scan_mode`` buffers of their own, since the port buffering leaves out
  ports under case analysis.
- The scan lockup latches' nets had names that the parasitics check could not match. They are now named
  ``scan_lockup_net_*``.
