Second whole sign-off
=====================

These two runs took the denser top grid, the new bump map and the kept port buffers through the whole sign-off
command. The first wrote a ``runs/signoff.csv``, and the second gave ``SIGNOFF PASS``. Both were made from a
clean export of commit 1ca2655 with the layout scripts and the sign-off configuration of this record on top, so
that RTL and bench edits in progress in the work tree stayed out of them.

Changes before the run
----------------------

A whole run on the work tree had failed the electrical check on three ports::

    FAIL  electrical   12 of 13 items passed, 180 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: node_ready, scan_in[4], scan_in[5]

The placer's timing-driven repair, which runs inside global placement, had replaced the port buffers of
``node_ready`` and of some ``update_box`` bits with inverters and hung logic on the port net, and later repair
had taken away buffers that were put in by hand. Placement now sets dont_touch on every port net and its buffer,
once after the port buffering and once after the scan stitching adds the ``scan_in`` and ``scan_out`` buffers. The
clock ports and the buffer of the constant ``hresp`` are left out. All 310 switching ports then keep their
buffers.

That run also read a GDS older than its DEF, since a rebuild of the netlist from the edited RTL had renewed the
DEF alone, and its ``lvs`` and ``gatesim`` failures belong to that mix and to the RTL edits, not to the layout.

Result
------

::

    SIGNOFF FAIL daleth_bvh (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  crossings    5 of 7 items passed, 118 s
            fail reset/hresetn: u_hclk_bus_reset.stage: matches no crossing that an earlier entry has not taken

The configuration in the work tree had meanwhile renamed the hclk reset synchronizer to ``u_hclk_bus_reset``, to
follow the RTL edits that later landed as 3614b0b, while commit 1ca2655 still calls it ``u_hclk_reset``. With the
entry naming the instance of 1ca2655, the crossings check passed alone, and a second whole run on the same
layout passed every check and held its figures to the new record::

    PASS  crossings    7 of 7 items passed, 129 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS daleth_bvh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of that layout:

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup, func, SS / TT / FF          +39.1 / +281.2 / +342.8 ps
Hold, func, SS / TT / FF           +22.5 / +12.9 / +7.5 ps
Setup, shift, SS                   +824.7 ps
Hold, shift, SS / TT / FF          +22.5 / +12.9 / +7.5 ps
Clock skew, port skew              35.7 ps, 25.4 ps
Clock latency, clk, SS             274.8 ps
Clock slew                         27.8 ps
Router violations, opens, shorts   0, 0, 0
DRC markers beyond stock rules     0 (61,499 in stock rules)
Die, core                          211.68 x 142.56 um, 207.36 x 138.24 um
Placed cells, utilization          50,283, 55.3%
Power (TT, workload)               61.3 mW, of it 46.2 mW in the SRAMs
IR drop VDD, VSS                   1.37%, 1.53%
=================================  ==========================================

The layout's own timing read +31.0 ps of setup on clk and +5.2 ps of hold at FF. The tree has 494 buffers
on clk (skew 37.2 ps at SS) and 10 on hclk. Of the 50,283 cells, 2,650 (5.3%) are SLVT, and about 3,040 are
hold buffers.

The stock-rule markers rose from 38,814 to 61,499 with the denser M8 and M9 straps. Those rules are not judged,
and no other rule has a marker.

Left unchecked
--------------

The deck ran on 66 of the die's 330 windows. Timing, power and drop that involve the SRAMs rest on their
typical-only views and are estimates. The equivalence of the layout with the RTL left 701 of 31,076 compare
points to random simulation.
