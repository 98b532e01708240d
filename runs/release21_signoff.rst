Release 2.1 sign-off
====================

This run signed off release 2.1, the 1.1 GHz grade at lower power. The layout was built by ``make final`` from
commit 3a2f0a3, and ``signoff run signoff/daleth_bvh_1g1_lp.toml --release`` on it ended ``SIGNOFF PASS`` with
nothing open. ``power_mw`` is 41.1 against the limit of 56, and ``frozen`` held the ports, pins, pin order and
outline of release 2.0's final DEF with 0 changes each. The figures of ``runs/signoff.csv`` were recorded on the
same layout by the run ``release21_record`` (``--record``, ``SIGNOFF PASS``, 29 checks), and the release run's
``record`` check held this run to them. The basis of the release is ``release20_power.rst``.

The run took 12 minutes. Its summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  crossings    7 of 7 items passed, 129 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  macros       19 of 19 items passed, 162 s
    PASS  frozen       4 of 4 items passed, 179 s
    PASS  parasitics   3 of 3 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  electrical   13 of 13 items passed, 181 s
    PASS  slack        39 of 39 items passed, 187 s
    PASS  corners      11 of 11 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 237 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  routing      6 of 6 items passed, 457 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 507 s
    PASS  constrained  19 of 19 items passed, 507 s
    PASS  clocks       16 of 16 items passed, 507 s
    PASS  sdc          23 of 23 items passed, 507 s
    PASS  drc          3 of 3 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 617 s
    PASS  power        4 of 4 items passed, 636 s
    PASS  ir           2 of 2 items passed, 740 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh_1g1_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. figure:: ../doc/images/release21_layout.png
   :width: 100%

   The routed block of this run, from ``make final``. ``../doc/images/release21_congestion.png`` is its congestion
   map and ``../doc/images/release21_floorplan.png`` its floorplan with the spare cells.

Trials
------

Each trial ran the whole flow, because the tools take about four minutes from synthesis to GDS here and the
clock-tree stage is where the change acts.

*Placement.* With the gates in the RTL, synthesis kept 15 clock gates and placement reached +18.7 ps at SS with
ideal clocks (2.0's trial: -34.6 ps), within the 5% of the period that the plan asks at placement. The power was
to be estimated on the placed layout with ``-D layout=3_place``, but the sign-off command's power check stopped
with ``extraction found no routed net``, because it extracts parasitics from routed wires. The estimate at
placement was therefore not made, and the first power figure is the routed trial's below.

*Trial a, the gate alone at the pin.* The clock-tree stage first failed with ``ODB-0370``, since it marked each
gate dont_touch before the climb moved its clock pin. With that fixed, the stage hung each ICGx1 gate straight
onto its macro pin. The tree report showed the fault at once::

    4_cts: slowest clock-pin edge 236.1 ps at u_rebuild_scheduler.u_sah_core.u_sweep.g_axis[1].u_merge.u_bins.u_macro/rclk
    cts: u_instance_store.g_bank\[0\].u_sram.u_macro clocked through 1 gates from clknet_2_0_0_clk, -69.4 ps ahead

An ICGx1 into the pin's 25 fF gives a 310 ps edge and 160 ps of delay at SS, so the macros trailed their registers
by up to 89 ps and the hold repair placed 2,338 cells (finding H1 and H2 of *Daleth-BVH design review*).

*Trial b, a buffer behind each gate.* Each gate now drives a BUFx12 at its pin, as release 2.0's macro buffer did.
The slowest clock-pin edge fell to 32.9 ps, and the whole sign-off run passed 28 checks and failed two. ``record``
had no figures of the new configuration yet. ``electrical`` failed on one net::

    fail slew/func/SS: 7 pins over; worst rebuffer599/A 0.3979 ns (at most 0.32), _056345_/A1 0.3973 ns (at most 0.32)

The net is an INVx1's output from ``scan_mode`` with six loads across the die. Both modes hold ``scan_mode``
constant, and the timer gives a constant net no slew, so no repair of the flow had seen it. The power was
41.1 mW.

*Trial e, slew repair with the case values lifted.* The post-route ECO stage now repairs slew first
(``design 10`` in ``flow/eco_items.txt``), with the scan controls' case analysis lifted for the repair and put
back after it. The repair resized the inverter, and the whole run passed every check but ``record``. Trials c and
d were the same ECO item before the case values were lifted, which repaired nothing.

Worst paths
-----------

The setup path at SS in functional mode runs in an evaluator of the SAH core, from the count register of the area
product through the multiplier's adder chain, 0.796 ns of data path::

    Startpoint: u_rebuild_scheduler.u_sah_core.g_evaluator[1].u_evaluator.area_count[1]$_DFF_P_
    Endpoint: u_rebuild_scheduler.u_sah_core.g_evaluator[1].u_evaluator.product_low[22]$_DFF_P_
      0.2912 ^ .../area_count[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      0.4735 ^ _074058_/Y (OR2x2_ASAP7_75t_L)
      0.8301 v _074129_/CON (FAx1_ASAP7_75t_L)
      1.0867 ^ .../product_low[22]$_DFF_P_/D                data arrival time
      1.1349                                                data required time
      0.0482   slack (MET)

The hold path at FF is a bin write data bit into its macro, whose clock now passes the rebuild gate, the bin's
write gate and its buffer::

    Startpoint: u_rebuild_scheduler.u_sah_core.u_sweep.g_axis[1].u_merge.write_data[47]$_DFF_P_
    Endpoint: u_rebuild_scheduler.u_sah_core.u_sweep.g_axis[1].u_merge.u_bins.u_macro (wdata_in[47])
      0.1376 ^ .../u_bins.u_write_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
      0.1619 ^ .../u_bins.u_macro/wclk (fakeregfile_64x64)
      0.2058   data required time
      0.2145   data arrival time
      0.0087   slack (MET)

================  =========  ===============================================================
Check             Slack      Path
================  =========  ===============================================================
setup, func, SS   +48.2 ps   evaluator 1's area_count[1] to product_low[22]
setup, func, FF   +274.1 ps
hold, func, SS    +23.8 ps   ``u_refit_engine.result_count[0]`` to ``u_node_area.feed[0]``
hold, func, FF    +8.7 ps    bin write data of axis 1 to its macro's ``wdata_in[47]``
setup, shift, SS  +847.1 ps  ``rst_n`` to ``u_update_reset.stage[0]`` under the 909 ps bound
hold, shift, FF   +8.7 ps    the same bin write data path
bounded, SS       +195.7 ps  ``scan_in[6]`` to ``u_hclk_reset.stage[1]`` under the 909 ps bound
================  =========  ===============================================================

Power before and after
----------------------

``make report-power`` gives both runs' breakdown (``flow/power_breakdown.py``). Every figure rests on the SRAMs'
typical-only views and is an estimate, and the decaps are not counted.

=====================================  ====================  ====================
Group, TT, whole ``test=workload``     Release 2.0 (mW)      Release 2.1 (mW)
=====================================  ====================  ====================
total (``power_mw``)                   69.89                 41.13
SRAM macros, the sheet's figures       15.40                 15.40
SRAM macros, their views               36.72                 7.80
registers and latches                  10.55                 10.55
clock gates and clock buffers          4.81                  4.91
other logic cells                      2.41                  2.47
leakage, all cells                     1.38                  1.38
=====================================  ====================  ====================

==========================  ==================  ==================
Macro (views, mW)           Release 2.0         Release 2.1
==========================  ==================  ==================
instance store, bank 0      3.090               0.663
instance store, bank 1      3.089               0.746
leaf store                  3.099               0.935
link store, bank 0          3.088               0.312
link store, bank 1          3.088               0.310
node store, bank 0          3.088               0.260
node store, bank 1          3.087               0.254
bins, each axis             5.031               1.439
==========================  ==================  ==================

The gates saved 28.9 mW, as the plan expected from the access duties, which ``make report-duty`` reads again on
this RTL with the same counts. The clock cells drew 0.10 mW more, for the 13 gates and the buffers behind them, and
the registers and the other logic drew what they drew in release 2.0. The leakage is the macros' 1.29 mW and
0.09 mW of standard cells.

Figures
-------

==========================================  ============================  ============================
Figure                                      Release 2.1 (this run)        Release 2.0
==========================================  ============================  ============================
Power at TT on the workload                 41.1 mW, 23.2 mW in SRAMs     69.9 mW, 52.1 mW in SRAMs
Setup, func SS                              +48.2 ps                      +46.6 ps
Hold, SS and FF                             +23.8 ps, +8.7 ps             +24.8 ps, +8.6 ps
Clock skew, clk at SS                       38.2 ps                       30.5 ps
Port register skew, clk at SS               26.3 ps (at most 45.5)        19.9 ps
clk mean register arrival, SS and FF        279.6 ps, 162.7 ps            269.1 ps, 156.4 ps
hclk mean register arrival, SS and FF       145.4 ps, 83.7 ps             135.3 ps, 77.1 ps
SRAM clock pins, latest arrival at SS       240 to 305 ps                 218 to 267 ps
Clock gates                                 15 (13 on SRAM clock pins)    2
Synthesized cells                           44,152, 9,894 registers       43,973
Placed cells                                50,776, 7,782 um2             50,291, 7,741 um2
Spare cells                                 844, 90.0 um2, none used      844, none used
Utilization                                 53.58% core, 55% placed       53.57%, 55.2%
SLVT share                                  7.9% (``make checks``)        7.9%
Hold cells (count, area)                    1,968, 143.7 um2              1,718, 115.7 um2
Hold cells of the post-route pass           50                            41
IR drop VDD, VSS                            0.50%, 0.60%                  1.13%, 1.31%
Refit, rebuild64, build512 cycles           1,056, 2,007, 20,120          the same
Coverage lines, branches                    98.3%, 97.7%                  the same
Mutants all, control                        29 of 30, 20 of 20            the same
Gate-level bench                            24 of 24                      24 of 24
Routing                                     0 overflow, 0 violations      the same
==========================================  ============================  ============================

The hold cells come from ``make report-hold``. They rose by 250, because the gate and buffer add about 25 ps to
each macro clock path and the climb could not take it back for the instance store banks, whose macro clocks end
4.7 ps after the registers' mean instead of 39 ps before it, nor for the bins below the rebuild gate (finding H2).

Project checks
--------------

``make checks check-selftest`` passed on this layout: scan shift through all 8 chains (1,234 to 1,235 flops,
9,878 in all), the four-state reset check on the RTL, the synthesized and the final netlist (``scan_out``
reported, not judged, on the final one), the idle-fix simulation, the SRAM clock gates (13 pins, every access
clocked, no idle edge beyond the random start), SLVT share, slice registers (528 at 0.000 um), sweep latency (12
cycles), starting utilization, floorplan and pins, the spare rules (0 of 13 broken) and the decap fill (52,099
decaps, 94.5% of the free row space). The self-test saw every check fail on its bad input, the new gate check on a
gate closed for odd addresses and on one left open. ``make equiv`` proved the placed netlist, scan included, equal
to the RTL in 15 s. ``make readback`` found every port group of the timing models within the project's tolerance
of the flat block, and 0 failures.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit a38757a, with an empty build folder and an empty HOME, rebuilt
releases 1.1 and 1.2 from ``releases/1.2/`` and release 2.0 from ``releases/2.0/`` (DEF and GDS checksums OK) and
release 2.1, whose DEF (SHA-256 da9465d6) and GDS (044fa61a) equal this run's byte for byte. Its sign-off gave
``SIGNOFF PASS`` with all 102 figures equal but the simulator's own time, and the project checks passed, in
1,386 s. The lock check stood N/A there, since the clone lay away from the lock. CI (``bash .ci/run``) on another
fresh clone passed its 11 steps in 767 s at the same time.

Not checked
-----------

The power at placement was not estimated, for the reason above. The sign-off command left antenna rules out (the
kit has none). The reset guards' restart branches and the AHB slave's lines under a reset tail stay uncovered, as
in release 2.0. The surviving mutant is the refit clock gate's enable stuck at 1, which changes only power, as in
release 2.0. No mutant of the draw left an SRAM gate open, since the sign-off command sets aside mutants that
change only a RAM's idle pins. The gate check and the wrappers' assertions catch a gate left open or closed in
the RTL. The saving rests on the views' energy per clock edge. A compiled SRAM that gates its own clock inside
would save less.
