Release 3.0 sign-off
====================

This run signed off release 3.0, the compact derivative: release 2.2's function laid out anew on all layers in a
3:2 outline of 24,914 um2 of die. Its layout is ``make final`` at commit 94956a2, trial E of
``release30_floorplan.rst``. ``signoff run signoff/daleth_bvh_compact.toml --release`` on it ended ``SIGNOFF PASS``
with nothing open. ``frozen`` kept release 2.2's ports and pin order with 0 changes each, ``die_area_um2`` is 24,914
against 25,000 and ``power_mw`` 40.7 against 56. The first whole run on the same layout passed every check but
``record``, because ``runs/signoff.csv`` had no row for the new configuration yet; the run ``release30_record``
(``--record``) then wrote the row from this layout, and the release run's ``record`` check held the figures to it.

The run took 18 minutes, beside the clean-clone build. Its summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  design       14 of 14 items passed, 190 s
    PASS  macros       19 of 19 items passed, 237 s
    PASS  crossings    7 of 7 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  electrical   13 of 13 items passed, 338 s
    PASS  slack        39 of 39 items passed, 348 s
    PASS  corners      11 of 11 items passed, 352 s
    PASS  frozen       2 of 2 items passed, 357 s
    PASS  mutants      2 of 2 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  routing      6 of 6 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 748 s
    PASS  drc          3 of 3 items passed, 869 s
    PASS  exceptions   3 of 3 items passed, 920 s
    PASS  constrained  19 of 19 items passed, 920 s
    PASS  clocks       16 of 16 items passed, 920 s
    PASS  sdc          23 of 23 items passed, 921 s
    PASS  power        4 of 4 items passed, 955 s
    PASS  rtl          7 of 7 items passed, 1029 s
    PASS  ir           2 of 2 items passed, 1065 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. figure:: ../doc/images/release30_layout.png
   :width: 100%

   The routed block of this run, from ``make final``. ``../doc/images/release30_floorplan.png`` is its floorplan with
   the slice registers and the spare cells, and ``../doc/images/release30_congestion.png`` the router's congestion.

.. figure:: ../doc/images/release30_congestion.png
   :width: 100%

   Routing congestion of the final layout. It runs 80 to 100% under the bins, over the slice rows and at the
   mouth of the channel between the leaf-order macro and the instance banks, and 40 to 80% elsewhere. Release 2.2's
   ran 70 to 100% over the bins and the instance stores in the north-west and 40 to 60% in the east third.

Layout
------

==================================  ====================================  ======================================
Figure                              Release 3.0                           Release 2.2
==================================  ====================================  ======================================
die                                 192.24 x 129.60 um, 24,914 um2        212.49 x 143.10 um, 30,407 um2
core                                187.92 x 125.28 um, 23,543 um2        208.17 x 138.78 um, 28,890 um2
starting utilization                66.85%                                54.44%
cells placed                        49,353, 7,685 um2                     50,776, 7,782 um2
SLVT                                8.6%                                  7.9%
hold cells                          723, 52.1 um2                         1,968, 143.7 um2
spares                              857, none used                        844, 9 used
wire                                389 mm, 522,751 vias                  not compared
global route                        no overflow, 15 gcell edges into      no overflow
                                    the router's reserve
clock, mean register arrival        306 ps SS, 178 ps FF                  278 ps SS
clock skew at the registers         50.8 ps                               38.2 ps
north port skew                     18.0 ps (at most 45.5)                26.2 ps
==================================  ====================================  ======================================

Worst paths
-----------

================  =========  ===============================================================================
Check             Slack      Path
================  =========  ===============================================================================
setup, func, SS   +47.6 ps   evaluator 1's ``area_count[6]`` through its multiplier's compressor and full
                             adders to ``product_high[22]``, 798 ps of data path
setup, func, FF   +288.6 ps  ``node_ready`` to ``u_node_stream.node_box[17]``
hold, func, SS    +21.0 ps   ``scan_in[5]`` to ``u_update_port.ready_sampled`` (SI)
hold, func, FF    +9.2 ps    ``u_partitioner.offset_entry[3]`` to ``u_partitioner.product_high_lower[5]`` (SI),
                             a scan hop within the rebuild gate's branch, 34 ps of QN and wire
setup, shift, SS  +835.3 ps  ``rst_n`` to ``u_update_reset.stage[0]`` under the 909 ps bound
hold, shift, FF   +9.2 ps    the same scan hop
================  =========  ===============================================================================

The SS setup path is the SAH core's, as in release 2.2 (+48.2 ps), and both launch and capture hang on the rebuild
gate's branch. Timing is with 5% OCV, the 30 ps setup and 8 ps hold uncertainty and the macros' 10% derate, and
every path touching an SRAM is an estimate, since their views are typical only.

Power and drop
--------------

Power is 40.66 mW at TT on the whole workload (release 2.2: 41.13 mW): 23.19 mW in the macros, 4.56 mW in the clock
cells, 10.58 mW in the registers, 2.33 mW in other logic, 1.38 mW of leakage. The static drop is 0.56% on VDD, at a
clock buffer beside the bins, and 0.71% on VSS, at the bin macro of axis x, from 12 VDD and 6 VSS bumps, against
release 2.2's 0.50% and 0.60% from 12 and 12.

Function
--------

The bench passed 16 of 16 runs on the RTL and 24 of 24 at gate level on the synthesized netlist: refit 1,056 cycles,
rebuild64 2,007, build512 20,120. Coverage is 98.3% of lines and 97.7% of branches, and the mutants 29 of 30 and
20 of 20. The survivor is the refit clock gate's enable stuck at 1, which ``make check-gates`` now catches. ``equiv``
proved the final netlist's 9,931 registers, 164 outputs and 1,181 macro inputs equal to the synthesized RTL, and
``make equiv`` the final netlist, scan included, equal to the RTL in 25 s.

Project checks
--------------

``make checks`` on this layout passed every check: scan shift through the 8 chains of the final netlist (1,234 to
1,235 flops), the four-state reset check on the RTL, synthesized and final netlists, the idle fix, the SRAM, refit
and rebuild clock gates, the reset race (run ``release30_race``), the command field rules (3 of 3 mutants caught),
SLVT share 8.6%, slice registers 0.000 um, sweep latency 12 cycles over 87,956 instances, utilization 66.85%, the
outline, floorplan and scan targets, spares (0 of 13 rules broken, every register within 16.1 um of a spare flop)
and decap fill (34,944 decaps, 90.7% of the free row space). ``make check-selftest-cases`` passed 17 of 17 bad
inputs. ``make handoff`` gathered the views and the pin table, and ``make readback`` agreed with the routed block at
every port group but ``hwdata`` at SS, whose hold the model reads 12.7 ps pessimistic at ``hwdata[9]`` (30.5 ps
against flat timing's 43.2 ps), beyond the project's 10 ps tolerance.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 8a586a8, with an empty build folder and an empty HOME, took 3,216 s
(54 minutes at four threads) while this run shared the machine. It rebuilt release 1.1 (DEF checksum OK), release
1.2, release 2.0, release 2.1 and release 2.2 (DEF and GDS OK each), then release 3.0, whose DEF (e534e86d) and GDS
(a9457fe1) are identical byte for byte to this run's. The sign-off run passed 29 checks with every figure of this
run, and ``lock`` stood N/A, since the clone lies away from the locked limits. The project checks passed, the reset
race (7,296 trials) and the command field rules included, and the self-test passed 18 of 18 bad inputs.

Not covered
-----------

- The DRC deck covers a sample of the die's windows, and the kit has no LVS deck or antenna rules.
- The decaps are left out of the power, as the kit's Liberty views hold none.
- The read-back's one miss stands as a listed failure; its cause was not traced.
