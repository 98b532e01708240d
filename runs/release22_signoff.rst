Release 2.2 sign-off
====================

This run signed off release 2.2, release 2.1 with the metal-only change of the command crossing. Its layout is the
change list of commit ce3489f applied by ``make eco`` on the routed release 2.1 database (DEF da9465d6 and GDS
044fa61a, both the signed-off checksums), with the release RTL synthesized from the patched copy as the reference.
The run read the work tree of commit 4a2d8ef, whose only uncommitted changes were the README's. ``make signoff`` on
a fresh clone of 4a2d8ef rebuilt the same layout byte for byte (DEF d38cfa2e, GDS c14ce921) and passed with the
same figures (below). ``signoff run signoff/daleth_bvh_1g1_lp.toml --release`` on it ended ``SIGNOFF PASS`` with nothing open.
``frozen`` kept release 2.1's base layers, ports, pins, pin order and outline with 0 changes each, ``equiv`` proved
the ECO netlist against the synthesized release RTL, ``gatesim`` ran the bench on it, and ``power_mw`` is 41.1
against 56. The figures of ``runs/signoff.csv`` were recorded on the same layout by the run ``release22_record``
(``--record``, ``SIGNOFF PASS``, 29 checks), and the release run's ``record`` check held this run to them. The race
that the release removes is shown in ``release22_race.rst``.

The run took 22 minutes, beside two other runs. Its summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  crossings    7 of 7 items passed, 249 s
    PASS  design       14 of 14 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  macros       19 of 19 items passed, 336 s
    PASS  parasitics   3 of 3 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 404 s
    PASS  frozen       5 of 5 items passed, 410 s
    PASS  slack        39 of 39 items passed, 415 s
    PASS  corners      11 of 11 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 501 s
    PASS  mutants      2 of 2 items passed, 548 s
    PASS  lvs          7 of 7 items passed, 615 s
    PASS  routing      6 of 6 items passed, 941 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  constrained  19 of 19 items passed, 1066 s
    PASS  clocks       16 of 16 items passed, 1066 s
    PASS  exceptions   3 of 3 items passed, 1066 s
    PASS  sdc          23 of 23 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  power        4 of 4 items passed, 1131 s
    PASS  rtl          7 of 7 items passed, 1231 s
    PASS  ir           2 of 2 items passed, 1290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh_1g1_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. figure:: ../doc/images/release22_layout.png
   :width: 100%

   The routed block of this run, from ``make final``, with the nine spares that the ECO uses circled.
   ``../doc/images/release22_floorplan.png`` is its floorplan with every spare, the used ones circled.

The change
----------

``eco/release22_changes.txt`` lists each spare cell, its function and its nets, and each base-cell pin that moves.
``flow/metal_eco.tcl`` (``make eco``) reads it on the routed release 2.1 database, checks that every used spare is
the named function, that every changed net has one driver and that no cell was added, moved or resized, destroys the
wires of the 27 changed nets alone, routes them (0 violations after 15 s) and times the new paths.

======================  ========  ==========================================================================
Spare                   Function  Use
======================  ========  ==========================================================================
``spare_b0_nand2_3``    NAND2     ``hclk_reset_delayed_n``, beside its synchronizer
``spare_b2_buf_0``      BUF       drives it to the 20 field registers' reset terms, 100 um away
``spare_b2_inv_0``      INV       its inverse, for the load enables of COUNT and RATIO and the reset-to-1 bits
``spare_b2_nor2_0``     NOR2      COMMAND's own load enable, inverted, apart from ``request_toggle``'s
``spare_b2_inv_1``      INV       COMMAND's own load enable
``spare_g44_nand2_0``   NAND2     the clk field registers' hold term: clk reset or engine not idle
``spare_c4_nor2_2``     NOR2      ``command_valid``'s input: toggle edge with the bus reset released
``spare_revision_4``    TIELO     ID bit 12
``spare_revision_5``    TIEHI     ID bit 13
======================  ========  ==========================================================================

31 base-cell pins move to the new nets: 23 to the field registers' reset terms and COUNT's and RATIO's load enables,
4 to COMMAND's own load enable, ``command_valid``'s D, the C input of the clk field registers' load enable, and the two read-mux inputs
of ID bits 12 and 13. ``make equiv`` proved the final netlist equal to the release RTL in 23 s, and the sign-off
``equiv`` proved its 9,931 registers' next states equal to the synthesized release RTL.

``frozen`` gives ``cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28``. The two added
cells are the revision spares, which had no pin connected in release 2.1; every other spare was on its cluster's
tie net. The router moved one neighbouring net besides the 27 changed ones. No spare flop is used, so no state is
off the scan chains, which stay release 2.1's 8 chains of 1,234 to 1,235 flops.

Trials
------

*Trial a, eight spares.* The first change list loaded the clk field registers on every toggle edge outside the clk
reset. ``frozen``, ``equiv`` and ``rtl`` passed on it. The review of the change (finding H5 of *Daleth-BVH design
review*) and the new bench round of ``test=reset_both`` showed that with both clocks at 10 ns the edge that
``hresetn`` makes when it clears the toggle reaches the clk side after the fields clear and loads COUNT 512 into a
running BUILD. One more spare NAND adds the engine's idle level to the load enable.

*Trial b, whole run.* ``gatesim`` failed on the synthesized reference with one random start of
``test=reset_both``::

    fail synth/test=reset_both,seed=3: fails from seed1: BENCH FAIL: reset_both stopped after 5 errors, after:
    ERROR at 49555.000 ns: STATUS.busy reads 0 before the engine took the command

The bench round waited as few as two clk edges after the BUILD's write, and at 10 ns the engine takes it on the
fourth, so ``hresetn`` dropped it legally (finding H7). The round now waits 6 to 20 edges, and 36 random-start runs
of the three reset runs pass.

*Trial c, whole run.* ``SIGNOFF PASS`` with 30 checks, the same figures as this run.

Paths that the change touches
-----------------------------

``make report-eco`` times every path through each net of the change list in both modes at SS and FF
(``build/release22/reports/6_final_eco_paths.txt``), in ps:

==================================  ==========  ==========  ==========  ==========  ======================
Net or bound                        func SS     func FF     shift SS    shift FF    Note
==================================  ==========  ==========  ==========  ==========  ======================
``eco_command_arrival``             +458/+149   +638/+74    +9566/+149  +9712/+74   setup/hold
``eco_command_load``, ``_n``        +967/+157   +1122/+78   +5532/+157  +5686/+79
``eco_fields_hold``                 +209/+186   +515/+93    +9310/+186  +9586/+93
``eco_fields_reset``, ``_n``        +2887/+346  +3192/+172  constant    constant    ``scan_mode`` holds it
hclk fields to clk fields           +481        +687        +9568/+95   +9731/+34   909 ps bound in func
``hresetn`` to ``clk_bus_reset``    +767        +831        not timed   not timed   recovery, 909 ps bound
``hresetn`` to ``command_valid``    untimed     untimed     untimed     untimed     clear-to-output arc
==================================  ==========  ==========  ==========  ==========  ======================

The revision nets are constant. The timer does not time a synchronizer's clear through to its output, so the
path from ``hresetn`` to ``command_valid`` stays untimed, as in release 2.1. ``make check-race`` covers it with the
routed delays. The slowest new edge is ``spare_b2_buf_0/A`` at 278 ps at SS (limit 320 ps), at the end of the
100 um wire from the NAND beside the synchronizer.

Worst paths
-----------

The change touches none of the block's worst paths, and every slack equals release 2.1's within 1 ps.

================  =========  ===============================================================
Check             Slack      Path
================  =========  ===============================================================
setup, func, SS   +48.2 ps   evaluator 1's area_count[1] to product_low[22]
setup, func, FF   +273.9 ps  ``node_ready`` to ``u_node_stream.record_ready``
hold, func, SS    +23.8 ps   ``u_refit_engine.result_count[0]`` to ``u_node_area.feed[0]``
hold, func, FF    +8.7 ps    bin write data of axis 1 to its macro's ``wdata_in[47]``
setup, shift, SS  +846.5 ps  ``rst_n`` to ``u_update_reset.stage[0]`` under the 909 ps bound
hold, shift, FF   +8.7 ps    the same bin write data path
================  =========  ===============================================================

Power is 41.13 mW at TT on the whole workload, as in release 2.1: 23.20 mW in the macros, 4.91 mW in the clock
cells, 10.55 mW in the registers, 2.47 mW in other logic, 1.38 mW of leakage.

The bench against release 2.1's
-------------------------------

The bench is release 2.1's with the patch. No check was removed or weakened. Hunk by hunk, ``tb/daleth_bvh_tb.sv``:

- ``@@ -15``: ``ID_VALUE`` reads revision 0x22. Every run checks ID at its end, and release 2.1's RTL fails it.
- ``@@ -55``: constants of the new sweep: hclk's drift, the cycle range, 8 phase bins, the start edge.
- ``@@ -837``: monitors of each clock's edge times, which place the sweep's events.
- ``@@ -1946``: ``test_reset_transfer``: ``hresetn`` alone falls in each clk cycle from two before to six after the
  cycle of the hclk edge that ends the COMMAND write, in each of 8 phase bins, 72 trials, at the 16 ns minimum
  and longer, with hclk 0.66% slow so that its phase walks over the clk period. Each trial checks that the command
  is dropped or taken with exactly the model's records for the written fields, the reset values and the ID after
  the reset, STATUS, and a REFIT written on the first edges of the release tail.
- ``@@ -2037``: ``test=reset_both`` meets a running BUILD with ``hresetn`` alone at both values of the command toggle,
  and checks the BUILD's records and the REFIT after it.
- ``@@ -2725``: ``reset_transfer`` takes the same ``node_ready`` stalls as the other reset runs.
- ``@@ -2767``: ``test=reset_ahb`` runs the sweep after its own steps, and ``+test=reset_transfer`` runs it alone.
  The sign-off bench takes at most twelve runs, which the list already holds.

``tb/command_field_rules.sv`` is new. Its rules are bound into a copy of the bench by ``make check-fields`` only,
since the sign-off bench may not look inside the design. The model's tests gain
``test_hresetn_across_a_command`` and the new ID.

Project checks
--------------

``make checks`` on this layout passed every check: scan shift through the 8 chains of the final netlist, the
four-state reset check on the RTL, synthesized and final netlists, the idle fix, the SRAM clock gates, the reset
race (7,320 trials, every start with its written fields), the command field rules (3 of 3 mutants caught), SLVT
share 7.9%, slice registers 0.000 um, sweep latency 12 cycles over 87,956 instances, utilization 54.44%, the
floorplan and scan targets, spares (9 used, 835 free, 0 of 14 rules broken) and decap fill. ``make check-selftest``
passed 16 of 16 bad inputs.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 4a2d8ef, with an empty build folder and an empty HOME, took 3,117 s
(52 minutes) while ``bash .ci/run`` and the release run shared the machine. It rebuilt release 1.1 (DEF checksum
OK), release 1.2 (DEF and GDS OK), release 2.0 (DEF and GDS OK) and release 2.1 (DEF and GDS OK), then release
2.2, whose DEF (d38cfa2e) and GDS (c14ce921) are identical byte for byte to this run's. The sign-off run passed 29
checks with every figure of this run, and ``lock`` stood N/A, since the clone lies away from the locked limits. The
project checks passed, the reset race (7,320 trials) and the command field rules included.
