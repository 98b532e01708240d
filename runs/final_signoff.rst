Fourth whole sign-off
=====================

This run took commit 8444174 (RTL frozen at 3614b0b, core held at 208.17 x 138.78 um) through ``make final``,
the whole sign-off command with ``--record`` and ``make checks``. It is the first run to end ``SIGNOFF PASS`` on
the frozen RTL.

Cause and fix
-------------

The third run failed gatesim on the final netlist from two random starts, with ``hreadyout`` low on the second
hclk edge of the first ``hresetn``. The AHB slave's address-phase flops follow the bus reset one edge late by
design, so that a transfer on the first edge after release is kept. A start state that no reset has cleared yet
can therefore look like a held data phase for one more edge. The synthesized netlist passed only because its
random start differed. The bench judged the first reset from its second edge, earlier than the reset can act on
those flops, so the bench now judges hclk outputs from the third edge of the first reset. The RTL did not
change. A gatesim run alone then passed 25 of 25 items, and the pending row was removed.

Result
------

::

    PASS  gatesim      24 of 24 items passed, 260 s
    PASS  slack        39 of 39 items passed, 227 s
            note: paths that touch fakeram7_256x32, fakeram_256x128, fakeram_256x64 and 1 more are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 549 s
            note: compared only with scan_en = 0
    SIGNOFF PASS daleth_bvh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS   0.03434 ns, ...g_evaluator[0].u_evaluator.area_count[1] to ...g_evaluator[0]...
    hold/func/FF    0.00788 ns, u_rebuild_scheduler.u_sah_core.node_box[1] to ...node_box[52]/SI
    drop/VDD        1.3601 % (at most 2), 9.52 mV at the y-axis bin macro
    drop/VSS        1.5389 % (at most 2), 10.8 mV at the x-axis bin macro
    coverage        lines 99.873 %, branches 99.864 %; not rtl/engine_control.sv:100 (the default arm)
    mutants         29 of 30 caught, 20 of 20 in control logic

The project checks passed: all 8 chains shift (1,233 to 1,234 flops), no control output is unknown after reset in
the RTL or the synthesized netlist, SLVT is 3.1 % of 49,929 cells, the starting utilization is 54.01 %, and the
floorplan, pin order, chains and layers hold their targets.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup, func, SS / TT / FF          +34.3 / +281.3 / +344.3 ps
Hold, func, SS / TT / FF           +22.6 / +12.9 / +7.9 ps
Setup, shift, SS                   +886.4 ps
Clock skew, port skew              42.2 ps, 25.8 ps
Router violations, DRC markers     0, 0 (61,990 in stock rules)
Die, core                          212.49 x 143.10 um, 208.17 x 138.78 um
Placed cells, utilization          49,929, 55.0 %
Power (TT, workload)               61.4 mW, of it 46.2 mW in the SRAMs
IR drop VDD, VSS                   1.36 %, 1.54 %
=================================  ==========================================

Clean checkout
--------------

A fresh clone of commit d6f1a3f, whose build folder held only what CI makes (synthesis to placement), then ran
``make signoff``. It rebuilt the clock trees, routing and final views, and the whole sign-off run ended
``SIGNOFF PASS daleth_bvh: 29 passed``, the record check included, so its figures lay within 2 % of
``runs/signoff.csv``. The project checks passed with the same figures. The rebuild and run took 11.5 minutes.

Left unchecked
--------------

The DRC deck covered a sample of the die's windows, as the sign-off command does on a die of this size. The SRAM
timing and power figures are estimates, because their views are typical only. The refit clock gate's enable
stuck at 1 survives the mutants, since it changes only power and no port shows it. Equivalence with the RTL
rests partly on random simulation for compare points that the proof left open.
