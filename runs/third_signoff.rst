Third whole sign-off
====================

This run took the work tree of commit 3614b0b, whose AHB slave keeps a transfer through the hresetn release tail,
with the layout scripts and sign-off configuration of the second run, through ``make final`` and the whole sign-off
command with ``--record``. It wrote the ``runs/signoff.csv`` that goes with that commit.

Result
------

::

    SIGNOFF FAIL daleth_bvh (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  gatesim      13 of 24 items passed, 336 s
            fail final/test=workload: fails from seed1, seed3: BENCH FAIL: workload, 1 errors, after: ERROR at 7.457 ns: hreadyout low on hclk edge 2 into hresetn

Every run passed on the synthesized netlist. On the final netlist, every run but ``reset_both`` failed from two of
the three random starts, at the same point near the start of the first hresetn. The equivalence checks passed on
the final netlist, so the layout did not change the logic. The likely cause, not yet traced in a waveform, is the start
state of ``bus_reset_seen`` and ``recorded_in_reset`` in ``ahb_registers``, which have no reset. With both set and
a data phase held, the slave keeps that phase through the first edge of hresetn and drives hreadyout low until
the second, where the bench wants it high. The miss stands in ``signoff/pending``, and a run of the gatesim
check alone then read::

    OPEN  gatesim      13 of 24 items passed, 137 s

With the record written and every other check passed, a whole run of this layout should end ``SIGNOFF OPEN``.
That whole run was not repeated.

The new netlist has 43,588 cells and 9,887 flops, so the floorplan, which is sized from the netlist, grew the core
to 208.17 x 138.78 um. The M9 straps keep their places from the core's corner, so the bump feed points still lie
on them.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup, func, SS / TT / FF          +34.3 / +281.3 / +344.3 ps
Hold, func, SS / TT / FF           +22.6 / +12.9 / +7.9 ps
Setup, shift, SS                   +886.4 ps
Hold, shift, FF                    +7.9 ps
Clock skew, port skew              42.2 ps, 25.8 ps
Clock latency, clk, SS             277.5 ps
Router violations, DRC markers     0, 0 (61,990 in stock rules)
Die, core                          212.49 x 143.10 um, 208.17 x 138.78 um
Placed cells, utilization          49,929, 55.0%
SLVT cells                         1,523 (3.1%)
Power (TT, workload)               61.4 mW, of it 46.2 mW in the SRAMs
IR drop VDD, VSS                   1.36%, 1.54%
=================================  ==========================================

The layout's own timing read +29.3 ps of setup on clk at SS and +8.1 ps of hold at FF, with no overflow at
global route and no marker from the detailed router. The tree has 528 buffers on clk (skew 44.2 ps at SS) and
19 on hclk.

Left unchecked
--------------

As in the second run, the deck covered 66 of 330 windows, the SRAM figures are estimates, and 701 compare
points rest on random simulation.
