Release 4.1 sign-off
====================

These runs signed off release 4.1: release 4.0's function, clocks, outline and pins, with an ECO on release 4.0's
routed database that gives ``command_valid`` the settling time of *Daleth-BVH specification*, section Synchronizer
settling time, and the bench's engine rule mended for a COMMAND write in ``hresetn``'s release tail. Its layout is
``make final`` at the root, built from the sources of commit e590785 (the ECO and the settling bounds). DEF
``c22db84f...``, GDS ``9e147122...``. Release 4.0's layout, which the ECO starts from, rebuilds byte for byte
(``make release40``: DEF ``be603607...``, GDS ``0027ba72...``).

- ``release41_record``: ``signoff run signoff/daleth_bvh_compact_1g2.toml --record`` on the release layout at
  commit 5da9fd9 ended ``SIGNOFF PASS`` with 29 checks and wrote the 16 figures of ``runs/signoff.csv`` (commit
  3b1fe01). It took 15 minutes.
- ``release41_signoff``: ``signoff run signoff/daleth_bvh_compact_1g2.toml --release`` on the same layout at
  commit 3b1fe01 (the work tree held only the equivalence job's path fix under ``tools/`` and the specification's
  crossing figures, which sign-off reads neither of) ended ``SIGNOFF PASS`` with nothing open, 30 checks passed and
  ``record`` 18 of 18, in 19 minutes beside the project checks. It ran again at commit 678c2cf, after the review's
  finding L1 made the bench's engine rule take a fall on clk edge 5 only with ``+late_sync``, and ended
  ``SIGNOFF PASS`` with the same 30 checks and figures in 19 minutes beside the clean-clone build and CI. The
  summary below is the second run's.
- ``release41_bench``: ``--only lock,design,bench,coverage,mutants,gatesim`` on the work tree of commit 1dd1745,
  before that commit landed, passed bench 16 of 16, gatesim 24 of 24, mutants 29 of 30 and 20 of 20 and coverage
  98.3 % of lines and 97.7 % of branches.

Before them, ``rel41_layout`` and ``rel41_layout2`` (``--only`` runs of the layout checks) found two faults in the
first settling bounds, both mended before the record run. The bounds' patterns escaped the brackets of
``stage[0]``, which the sign-off reader, taking names from the DEF with their escapes, matched to no register, so
that ``crossings``, ``power`` and ``ir`` stopped at the SDC's own error. The patterns are now matched against the
names without escapes. The hclk stages' bounds (2.78 to 2.82 ns) then broke the limit of 0.833 ns on every
``set_max_delay`` (``sdc``, ``limits/func``), so each bound is now at most one clk period. The layout was rebuilt
with the final bounds and came out byte for byte the same.

``frozen`` held release 4.0's final DEF with ``ports``, ``pins``, ``pin_order`` and ``outline`` kept and no
``except``: 0 changes each, and the ECO's counters read 2 cells added (the scan chain's buffer and one slew
buffer), 0 removed, 18 resized, 8 moved and 80 nets rerouted. The release run's summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  design       14 of 14 items passed, 157 s
    PASS  macros       19 of 19 items passed, 221 s
    PASS  crossings    7 of 7 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  frozen       4 of 4 items passed, 379 s
    PASS  parasitics   3 of 3 items passed, 384 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  slack        39 of 39 items passed, 390 s
    PASS  corners      11 of 11 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 431 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  lvs          7 of 7 items passed, 545 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  gatesim      24 of 24 items passed, 926 s
    PASS  drc          3 of 3 items passed, 970 s
    PASS  power        4 of 4 items passed, 1030 s
    PASS  exceptions   3 of 3 items passed, 1072 s
    PASS  constrained  19 of 19 items passed, 1073 s
    PASS  clocks       16 of 16 items passed, 1073 s
    PASS  sdc          23 of 23 items passed, 1073 s
    PASS  rtl          7 of 7 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1150 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh_compact_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Cause and fix
-------------

``command_valid`` stood beside the command crossing at (55.35, 39.15) um, 120 um from the engine control gates
that it feeds, and its own clock leaf reached it 32 ps after theirs. Its output wire with two inverters took 230
ps of the 513 ps from its clock pin to ``built_count[2]``, which left it 279.6 ps to settle at SS, against the
specification's minimum of 430 ps. The ECO (``flow/settle_eco_items.txt``) puts the register and its two
inverters on the place of the first gate that they feed, hangs its clock pin on that gate's registers' leaf
(``clknet_leaf_61_clk``), and buffers its scan output to the next chain flop, which stays where it was, from beside
the register. The router then repairs on the extracted routes (``flow/settle_repair_items.txt``): one slew buffer
on the data input's new long net, 18 cells resized against the settling bound with a 20 ps margin, and no hold
repair needed. Each round routes only its touched nets (9 and 71), with 0 violations left.

.. table:: Settling time of each first stage, ps, at SS and FF (``make report-settle``)

   ===================================================  =======  =====  =====  =====  =====
   First stage                                          Minimum  4.0    4.1    4.0    4.1
                                                                 SS     SS     FF     FF
   ===================================================  =======  =====  =====  =====  =====
   ``u_command_crossing.command_valid``                 430      279.6  489.9  540.8  641.9
   ``u_command_crossing.u_toggle_sync.first_stage``     530      743.9  744.1  789.2  789.4
   ``u_update_reset.stage[0]``                          430      736.4  736.5  785.7  785.8
   ``u_clk_bus_reset.stage[0]``                         580      735.6  735.6  784.7  784.7
   ``u_hclk_engine_reset.stage[0]``                     550      3235.3 3235.3 3284.8 3284.8
   ``u_hclk_bus_reset.stage[0]``                        550      3236.4 3236.4 3285.2 3285.2
   ``u_completion_crossing.u_toggle_sync.first_stage``  510      3249.8 3249.8 3292.0 3292.0
   ``u_idle_sync.first_stage``                          520      3238.5 3238.5 3286.8 3286.8
   ===================================================  =======  =====  =====  =====  =====

``make report-settle`` fails on release 4.0's layout (``settle: slow u_command_crossing.command_valid$_DFF_P_
279.6 ps, under the minimum of 430 ps`` and ``1 first stages short of their minimum FAIL``) and passes on release
4.1's. ``make report-mtbf`` gives the four copies 8.07 years at SS on release 4.0's layout (``against the goal of
1000 years FAIL``) and 1.47e7 years on release 4.1's (``PASS``), with ``command_valid`` at 5.97e7 years a block.

Figures
-------

.. table:: Release 4.1 beside release 4.0, from ``release41_signoff`` and ``release40_signoff``

   ======================================  =====================================  =====================================
   Figure                                  Release 4.0                            Release 4.1
   ======================================  =====================================  =====================================
   setup at SS, worst                      +42.9 ps (``offset[0]`` to             +33.3 ps (``command_valid`` to
                                           ``product_high[15]``)                  ``complete``, under its settling bound)
   hold at SS, FF                          +14.9 ps, +8.9 ps                      +11.3 ps, +9.0 ps
   shift setup at SS                       +768.6 ps                              +768.4 ps
   power at TT, leakage                    44.22 mW, 1.39 mW                      44.22 mW, 1.39 mW
   IR drop VDD, VSS                        0.54 %, 0.77 %                         0.54 %, 0.76 %
   clk skew, mean insertion SS            38.0 ps, 292 ps                        38.0 ps, 292 ps
   north port skew                         16.1 ps                                16.2 ps
   hold cells                              716                                    716
   SLVT share                              11.0 %                                 11.0 % of 49,575 cells
   wire length                             376,791 um                             377,227 um
   ======================================  =====================================  =====================================

What moved them: the worst setup path is now the settling bound itself, 33.3 ps inside the 403 ps that it allows
(``command_valid`` settles 493 ps by sign-off's timing, 489.9 ps by the flow's). The design's own worst path is
release 4.0's. Hold at SS fell by 3.6 ps to 11.3 ps, from the scan input ``scan_in[5]`` to
``u_node_store.read_data[65]``, which hangs on the leaf that ``command_valid`` joined, so one more sink there
reaches that register later. Wire length rose by 436 um, mostly the moved register's data input, which
now crosses the 120 um that its output wire used to. Power, drop, skew and insertion did not move.

The moved data input lengthens the clk copy of ``hresetn``'s path to ``command_valid`` (Dv 177.3 to 264.2 ps at
SS). The race check on release 4.1's final layout (7,056 trials at SS and FF with clk at 0.833 ns) started every
command with its written fields, and the third condition of the crossing's clock bounds now reads Tc > 312 ps
(*Daleth-BVH specification*, section Clock bounds of the command crossing).

Not checked here
----------------

The settling minimum rests on SS and TT characterization. FF is not characterized, and the wire's load, noise and
mismatch are covered only by the margin that the specification derives. The race check was run at 0.833 ns
alone, not at the slower clk periods of ``release40_race``.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 678c2cf, with an empty build folder and an empty HOME and eight threads,
exited 0 in 4,159 s beside the second release run and CI. It built release 4.0 (DEF and GDS checksums OK) and
release 4.1 byte for byte (DEF ``c22db84f...``, GDS ``9e147122...``), rebuilt releases 1.1 to 3.0 with their
checksums OK, and ended sign-off ``SIGNOFF PASS`` with 29 checks. ``lock`` was not applicable there, because the
clone has no locked files beside it. Every project check passed (``check-fields`` with 3 of 3 mutants caught,
``check-tail-refit`` 6 of 6, the race check 7,056 trials), and the self-test saw all 22 checks fail on their bad
inputs.
