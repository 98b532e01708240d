Release 2.0 sign-off
====================

This run signed off release 2.0, the 1.1 GHz grade. The layout was built by ``make final`` from commit 4569a26
(clk 0.909 ns, hclk 3.636 ns), and ``signoff run signoff/daleth_bvh_1g1.toml --release`` on it ended
``SIGNOFF PASS`` with nothing open: 30 checks passed, and antenna, rebuilt, levels and faults had nothing to judge.
The run took 9 minutes. ``frozen`` held the ports, pins, pin order and outline of release 1.2's final DEF with 0
changes each. The placement that led here is recorded in ``trial_1g1_placement.rst``. The run's summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  crossings    7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  electrical   13 of 13 items passed, 155 s
    PASS  frozen       4 of 4 items passed, 158 s
    PASS  slack        39 of 39 items passed, 159 s
    PASS  corners      11 of 11 items passed, 161 s
    PASS  macros       19 of 19 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 209 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 358 s
    PASS  exceptions   3 of 3 items passed, 383 s
    PASS  constrained  19 of 19 items passed, 384 s
    PASS  clocks       16 of 16 items passed, 384 s
    PASS  sdc          23 of 23 items passed, 384 s
    PASS  routing      6 of 6 items passed, 391 s
    PASS  power        4 of 4 items passed, 432 s
    PASS  drc          3 of 3 items passed, 437 s
    PASS  ir           2 of 2 items passed, 514 s
    PASS  rtl          7 of 7 items passed, 542 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults


.. figure:: ../doc/images/release20_layout.png
   :width: 100%

   The routed block of this run, from ``make final``. ``../doc/images/release20_congestion.png`` is its congestion
   map and ``../doc/images/release20_floorplan.png`` its floorplan with the spare cells.

Closure
-------

The flow closed the grade without an RTL change, a macro move or an SLVT target. After the clock trees the
repair's setup pass took the SAH core from -34.6 ps at placement to +20.3 ps with the flow's own estimates, by
sizing (5,576 cells resized, 3,667 of them to another threshold) and pin swaps, and the post-route ECO stage brought the functional clk
to +39.9 ps. SLVT ended at 7.9% of the cells, a quarter of what the leakage budget allows.

Three changes to the flow came from reading the layout, not from sweeping settings. The M5 and M6 straps were
halved in pitch at placement, from the drop estimate of the trial. Hold repair now pads only the ends under the
10 ps margin (finding E9 of *Daleth-BVH design review*). Each synchronizer's first stage is set onto its second
stage after global placement, because the idle synchronizer's first stage had been placed 41 um from the nearest
hclk spare flop and failed the spare check. One more came from the decap check on the routed layout: the filler
placer had left one 4-site gap to plain fillers, and the post-route ECO stage now puts a decap into every such run.

Worst paths
-----------

The setup path at SS in functional mode runs in the SAH core, from the sweep's tag register through the candidate
select into an evaluator's extent adder, 0.800 ns of data path against 0.879 ns less setup::

    Startpoint: u_rebuild_scheduler.u_sah_core.tag[16]$_DFF_P_
    Endpoint: u_rebuild_scheduler.u_sah_core.g_evaluator[1].u_evaluator.extent_z[7]$_DFF_P_
      0.2842 ^ u_rebuild_scheduler.u_sah_core.tag[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      0.4662 v rebuffer3593/Y (BUFx2_ASAP7_75t_SL)
      0.7358 v _069005_/Y (OA211x2_ASAP7_75t_SL)
      0.9792 ^ _069041_/CON (FAx1_ASAP7_75t_L)
      1.0842 ^ .../extent_z[7]$_DFF_P_/D               data arrival time
      1.1308                                           data required time
      0.0466   slack (MET)

================  =========  ===============================================================
Check             Slack      Path
================  =========  ===============================================================
setup, func, SS   +46.6 ps   SAH core tag[16] to evaluator 1's extent_z[7]
setup, func, FF   +281.2 ps  ``node_ready`` to ``u_node_stream.node_box[65]`` (finding G2)
hold, func, SS    +24.8 ps   ``update_box[95]`` to ``u_update_port.write_box[95]``
hold, func, FF    +8.6 ps    bin write data of axis 0 to its macro's ``wdata_in[30]``
setup, shift, SS  +873.0 ps  ``rst_n`` to ``u_update_reset.stage[0]`` under the 909 ps bound
hold, shift, FF   +8.6 ps    the same bin write data path
output, func, SS  +293.1 ps  ``u_node_stream.node_index[0]`` to ``node_index[0]``
recovery, SS      +834.6 ps  ``rst_n`` to ``u_hclk_engine_reset.stage[1]``
================  =========  ===============================================================

The hold path at FF is an SRAM input, which asks 50 ps of hold from its typical-only view, and it lies on the
10 ps repair margin less the 1.2 to 1.4 ps by which the sign-off extraction differs from the flow's. The
``node_ready`` path of finding G2 keeps +281 ps at FF and +128 ps at SS, as the read-back's flat timing of the
hand-off gives it.

Figures
-------

==========================================  ============================  ============================
Figure                                      Release 2.0 (this run)        Release 1.2
==========================================  ============================  ============================
clk, hclk                                   0.909 ns, 3.636 ns            1.0 ns, 4.0 ns
Setup, func SS                              +46.6 ps                      +44.6 ps
Hold, SS and FF                             +24.8 ps, +8.6 ps             +29.6 ps, +11.3 ps
Clock skew, clk at SS                       30.5 ps                       \-
Port register skew, clk at SS               19.9 ps (at most 45.5)        16.9 ps
clk mean register arrival, SS and FF        269.1 ps, 156.4 ps            270.2 ps, 156.9 ps
hclk mean register arrival, SS and FF       135.3 ps, 77.1 ps             141.5 ps, 84.9 ps
Synthesized cells                           43,973, 9,894 registers       43,270
Placed cells                                50,291, 7,741 um2             52,167
Spare cells                                 844, 90.0 um2, none used      844, 27 used
Utilization                                 54.01% core, 55.2% placed     54.24%
SLVT share                                  7.9% (``make checks``)        6.4%
Hold cells (count, area)                    1,718, 115.7 um2              4,661, 289.1 um2
Hold cells of the post-route pass           41                            1,642
IR drop VDD, VSS                            1.13%, 1.31%                  1.48%, 1.66%
Power at TT on the workload                 69.9 mW, 52.1 mW in SRAMs     63.7 mW
Refit, rebuild64, build512 cycles           1,056, 2,007, 20,120          the same
Coverage lines, branches                    98.3%, 97.7%                  98.3%, 97.7%
Mutants all, control                        29 of 30, 20 of 20            29 of 30, 20 of 20
Gate-level bench                            24 of 24                      24 of 24
Routing                                     0 overflow, 0 violations      the same
==========================================  ============================  ============================

The hold cell counts come from ``make report-hold`` and count the repair's cells named ``hold*`` in each stage's
DEF, for both releases. The 1.2 column's hold figures are release 1.1's, whose layout release 1.2 keeps. The
drop, power and every path that touches an SRAM rest on the SRAMs' typical-only views and are estimates.

Project checks
--------------

``make checks check-selftest`` passed on this layout: scan shift through all 8 chains (1,234 to 1,235 flops,
9,878 in all), the four-state reset check on the RTL, the synthesized and the final netlist (``scan_out`` reported,
not judged, on the final one), the idle-fix simulation (the RTL passes, both halves removed are caught), SLVT
share, slice registers (528 at 0.000 um), sweep latency (12 cycles), starting utilization, floorplan and pins, the
spare rules (0 of 13 broken, every hclk register within 17.2 um of an hclk spare flop) and the decap fill (51,757
decaps, 94.6% of the free row space). The self-test saw every check fail on its bad input. ``make equiv`` proved
the placed netlist, scan included, equal to the RTL in 16 s. ``make readback`` found every port group of the
timing models within the project's tolerance of the flat block, and 0 failures.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 18219d6, with an empty build folder and an empty HOME, rebuilt
releases 1.1 and 1.2 from ``releases/1.2/`` (DEF and GDS checksums OK) and release 2.0, whose DEF (SHA-256
974c1f37) and GDS (35065701) equal this run's byte for byte. Its sign-off gave ``SIGNOFF PASS`` with all 102
figures equal but the simulator's own time, and the project checks passed, in 971 s. The lock check stood N/A
there, since the clone lay away from the lock. CI (``bash .ci/run``) on another fresh clone passed its 11 steps in
775 s at the same time.

Not checked
-----------

The sign-off command left antenna rules out (the kit has none), and its DRC deck ran on 66 of the die's 330
windows. The drop analysis feeds each rail from the configuration's bump points. The reset guards' restart
branches and the AHB slave's lines under a reset tail stay uncovered, as in release 1.2. The surviving mutant is
the refit clock gate's enable stuck at 1, which changes only power. The simulators print "reset held 6 of the 5
clk edges that the checks need, checks stay off" where the checks are in fact on: the message of the RTL's
simulation-only reset guard reads its count after the update. It was seen and left, because release 2.0 keeps
release 1.2's RTL.
