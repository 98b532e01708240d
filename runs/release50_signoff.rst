Release 5.0 sign-off
====================

These runs took release 5.0, the large-scene derivative ``daleth_bvh_large``, from global routing to sign-off. Its
layout is ``make final`` at the root, built from the sources of commit 50b9e93, and ``make release50`` checks it:
DEF ``396589c5...``, GDS ``67ce6dc8...``. A second clone of that tree, with its own empty build folder, rebuilt
both files byte for byte from synthesis in 20 minutes. Each layout stage ran at four threads and detailed routing
at eight, pinned.

- ``release50_first``: the first whole run, ``signoff run signoff/daleth_bvh_large.toml`` on the first routed
  layout (commit c9223ff with the settling report's fix in the work tree), ended ``SIGNOFF FAIL`` with 28 checks
  passed and ``record`` alone failed, since ``runs/signoff.csv`` had no row for the derivative. It took 29 minutes.
- ``release50_record``: ``--record`` on the release layout at commit 955518d ended ``SIGNOFF PASS`` with 28 checks
  and wrote the 16 figures of ``runs/signoff.csv`` (commit 0765530), in 24 minutes beside the project checks.
- ``release50_signoff``: ``--release`` on the same layout at commit 0765530 ended ``SIGNOFF PASS`` with nothing
  open, 29 checks passed and ``record`` 18 of 18, in 21 minutes beside the clean-clone build. Its summary::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  placement    4 of 4 items passed, 52 s
      PASS  bench        16 of 16 items passed, 115 s
      PASS  coverage     3 of 3 items passed, 196 s
      PASS  equiv        6 of 6 items passed, 388 s
      PASS  slack        39 of 39 items passed, 430 s
      PASS  lvs          7 of 7 items passed, 567 s
      PASS  power        4 of 4 items passed, 850 s
      PASS  gatesim      24 of 24 items passed, 909 s
      PASS  routing      6 of 6 items passed, 1039 s
      PASS  ir           2 of 2 items passed, 1131 s
      PASS  drc          3 of 3 items passed, 1268 s
      PASS  mutants      2 of 2 items passed, 1281 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_build1024_cycles=42318 bench_refit_cycles=2086 bench_rebuild64_cycles=2021 synth_cells=51037
      die_area_um2=41943 core_area_um2=40157 cell_area_um2=8795.3 wire_length_um=4.6202e+05 power_mw=62.497
      period_ns=0.833 setup_slack_ns=0.046029 hold_slack_ns=0.008883
      SIGNOFF PASS daleth_bvh_large: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  The lines of size, structure, design, grid, crossings, macros, electrical, parasitics, corners, constrained,
  exceptions, clocks, sdc and rtl, all ``PASS``, are left out above.

Classes burned down
-------------------

Every class was fixed at its cause in the scripts or constraints, and the layout was rebuilt from the stage that
the change reached. Nothing was waived.

.. list-table:: Violation classes, cause and fix
   :header-rows: 1
   :widths: 14 32 30 24

   * - Class
     - Cause
     - Fix
     - Before, after
   * - hold cells on SRAM inputs
     - the SRAM clock gates' feed climbed the tree only to drivers within 80 um; the south macro row lies 100 to 200 um from the tree's upper levels, so four macros led by under 12 ps or lagged, and their write data took about 300 hold cells
     - the feed may climb to a driver 200 um away (``flow/cts.tcl``); every macro now leads the registers' mean by 40 to 80 ps at the tree stage
     - 1,353 hold cells at global route (trial C), 875 final in ``release50_first``; hold chains into SRAM inputs 266 at global route, 10 final
   * - spare hclk flop reach
     - the three hclk spare clusters follow the AHB slave only, and the idle synchronizer sits with the engine
     - a fourth hclk cluster goes to the hclk register farthest from the other three (``flow/spares.tcl``)
     - 1 rule broken (32.03 um, limit 30 um), then none (6.96 um)
   * - shift-mode hold across the clocks (review finding L50-1)
     - shift mode timed hold between the in-phase tester clocks on the crossings' functional D pins; hclk's tree is 240 ps shorter than clk's, so the repair put 4 to 6 delay cells on every command field and on the request toggle
     - D pins of the other clock's registers get no hold check between the clocks in shift mode, as in functional mode, and scan inputs keep theirs (``constraints/shift.sdc``, ``make check-shift-crossings``)
     - 875 hold cells, then 765; crossing paths 527.7 to 670.6 ps at SS, then without delay cells
   * - settling report
     - ``command_valid`` was matched without the register's type suffix
     - matched with it (``flow/settle_report.tcl``)
     - report stopped, then passes
   * - setup and hold margin after routing
     - detailed routes moved 35 endpoints under the 40 ps setup margin and 24 under the hold margin
     - the scripted ECO on the routed database: 53 cells resized, 28 hold buffers, 275 nets routed again, 0 violations
     - setup SS, hold SS and FF +22.8, +22.7 and +7.6 ps, then +40.7, +24.6 and +10.1 ps
   * - sign-off record
     - no row for the derivative
     - run ``release50_record``
     - ``record`` failed, then written

The shift-mode exception leaves 36 D pins without a hold check between the clocks, and ``make check-shift-crossings``
lists them on the final layout: 33 scan flops of the command and completion fields, whose D pin ``scan_en``
deselects in shift mode, and the first stages of the command, completion and idle synchronizers. The check fails
when two of those first stages are left off its list. The lockup latch's path into the next chain's scan input keeps
its hold check.

Overflow before detailed routing was none, with 10 gcell edges into the detailed router's reserve. The router's
violations fell from 5,093 to 0 in six passes, in 17 s.

Figures
-------

.. table:: Release 5.0 beside release 4.1, from ``release50_record`` and ``release41_signoff``

   ======================================  =================================  =================================
   Figure                                  Release 4.1                        Release 5.0
   ======================================  =================================  =================================
   die, core                               192.24 x 129.60 um                 249.75 x 167.94 um (41,943.0 um2),
                                                                              core 245.43 x 163.62 um
   starting utilization, cell density      67.0 %                             60.83 %, standard cells 8,795.3 um2
   setup at SS, worst                      +33.3 ps                           +46.0 ps (reciprocal ``value[11]``
                                                                              to quantizer 4's ``product_high[18]``)
   hold at SS, FF                          +11.3 ps, +9.0 ps                  +22.6 ps (``update_box[0]``), +8.9 ps
                                                                              (instance bank 0's ``wd_in[37]``)
   shift setup at SS, hold at FF           +768.4 ps, +9.0 ps                 +771.1 ps, +8.9 ps
   power at TT, leakage                    44.22 mW, 1.39 mW                  62.50 mW (limit 69), 2.31 mW
   IR drop VDD, VSS                        0.54 %, 0.76 %                     0.51 %, 0.56 %
   clk skew, mean insertion at SS, FF      38.0 ps, 292 ps, 170 ps            49.6 ps, 323 ps, 190 ps
   hold cells                              716                                765
   SLVT share                              11.0 %                             10.1 % of 56,772 cells
   wire length                             377,227 um                         462,020 um
   ======================================  =================================  =================================

Hold cells stay 49 above release 4.1's 716. Their chains end on 496 scan inputs and 144 functional D pins, with 10
left on SRAM inputs and the rest on gates (release 4.1: 344, 216 and 2). The shift paths grow with the flops (11,292 against 9,894) and with the skew
between neighbouring chain flops, and clk's skew is 49.6 ps here against 38.0 ps (the tree spans a die 1.7 times
larger). Chains are stitched by place before the tree stands, so a flop's neighbour may hang on another leaf.
Reordering the chains by leaf after the tree stage is the next step to take them below 716, and was not tried.

.. table:: Settling time of each first stage, ps (``make report-settle`` on the release layout)

   ===================================================  =======  ======  ======
   First stage                                          Minimum  SS      FF
   ===================================================  =======  ======  ======
   ``u_command_crossing.command_valid``                 430      569.4   688.2
   ``u_command_crossing.u_toggle_sync.first_stage``     530      746.1   790.3
   ``u_update_reset.stage[0]``                          430      746.0   790.3
   ``u_clk_bus_reset.stage[0]``                         580      735.9   785.0
   ``u_hclk_engine_reset.stage[0]``                     550      3235.6  3284.9
   ``u_hclk_bus_reset.stage[0]``                        550      3235.8  3285.0
   ``u_completion_crossing.u_toggle_sync.first_stage``  510      3249.1  3291.8
   ``u_idle_sync.first_stage``                          520      3249.1  3291.5
   ===================================================  =======  ======  ======

``make report-mtbf`` gives four copies 7.7e8 years at SS against the goal of 1,000 years, with ``command_valid``
at 1.16e10 years a block. ``command_valid`` sits beside the engine control gates that it feeds from placement on,
so it needed no ECO, unlike release 4.0.

Project checks
--------------

Every project check passed on the release layout (``make -k checks``): scan shift through 8 chains of 1,409 to
1,410 flops (11,276), the four-state reset check on the RTL, synthesized and final netlists, the idle fix (2 of 2
mutants caught), the SRAM and synthesized clock gates (20 gated pins), SLVT share 10.1 %, 528 slice registers at
their slots, sweep latency 12 cycles over 195,561 instances, utilization 60.83 %, the floorplan (3:2, long edge
north, 241 north pins in order), spares (1,298 cells in 90 clusters, 100 flops, 13 of 13 rules), decap fill
(62,350 decaps, 94.5 % of the free row space), the race check (7,008 trials at SS and FF with clk at 0.833 ns),
the command field rules (3 of 3 mutants caught) and the release-tail REFIT at 0.833 and 0.909 ns (6 of 6).
``make equiv`` proves the final netlist equal to the RTL in 39 s, and ``make readback`` reads back the hand-off
with 0 failures.

Not checked here
----------------

Leakage at SS and the SRAMs' delays rest on their typical views with the margins of the constraints. FF is not
characterized for metastability. The race check ran at 0.833 ns only. Five mutants survive sign-off's draw, as in
the RTL runs before (*Daleth-BVH design review*, Release 5.0).

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 0765530, with an empty build folder, an empty HOME and eight threads,
exited 0 in 7,461 s beside the release run and CI. It rebuilt releases 1.1 to 4.0 with their checksums OK, release
4.1 byte for byte and release 5.0 byte for byte (DEF ``396589c5...``, GDS ``67ce6dc8...``). Sign-off ended
``SIGNOFF PASS`` with 29 checks for release 4.1 and 28 for release 5.0 (``lock`` was not applicable, since the clone
has no locked files beside it). Every project check of both releases passed, among them the race checks (7,056 and
7,008 trials) and ``make check-shift-crossings``. Release 5.0's settling report, failure rate (7.7e8 years for four
copies), equivalence (24 s) and read-back (0 failed) passed, and the self-tests saw 22 and 24 checks fail on their
bad inputs.
