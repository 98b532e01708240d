=========================
Daleth-BVH design review
=========================

The plan was reviewed twice before the RTL. The first review (R1 to R9) came before any
design work, and the second (cases 1 to 6) came after the plan had been
changed for the first. Every finding was fixed in the plan, and the fix is part
of *Daleth-BVH specification*. A1 was found in the AHB slave after the RTL was
written, and its fix is part of the specification as well. Bench runs are named
by their ``test=`` plusarg.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - N = 4 with a root split of 3 and 1. Slot 1 covers positions 0 to 2, but
       a leaf stream from the top position down gives slot 1 the boxes of
       positions 3, 2 and 1. Every node with an internal left child and a leaf
       right child is wrong.
     - high
     - A link reader runs up to eight link words ahead of the walk and issues
       the leaf-order and instance reads of each slot's leaf children, pairs
       included, in walk order. Holes issue none.
     - ``test=refit_order``
   * - R2
     - BUILD of 512 leaves 256 holes whose words were never written, and a
       rebuild can turn a flagged slot into a hole. The next REFIT reads stale
       flags and rebuilds over live slots.
     - high
     - Degraded flags live in a 511-bit vector, cleared when a refit starts
       and set only by the walk. Every hole is written invalid in the node and
       link stores, and the scheduler searches the vector.
     - ``test=holes``
   * - R3
     - A REFIT with one degraded 64-instance subtree runs about 1,520 cycles
       to its last record, and a plain ascending scan adds about 256 cycles
       to every REFIT, so the refit bound is missed.
     - high
     - ``refit_cycles`` is measured in a frame with nothing degraded, and
       ``rebuild64_cycles`` from the root's refit record. Only runs with
       ``node_ready`` held high print them.
     - ``test=figures``
   * - R4
     - Instances in x bins 5, 7 and 5: the third reads bin 5 on the edge that
       writes the first's result and gets the old word, while only the
       second's result is forwarded. About 6 % of the instances of a sweep
       are lost.
     - high
     - The merge forwards from every result between read and write, youngest
       first, matched on set and bin with the valid bits.
     - ``test=bins``
   * - R5
     - A rebuilt subtree's root keeps its old or zero build-time area, so
       every later REFIT rebuilds it again, and the root after BUILD is
       rebuilt every frame.
     - high
     - Every node of a subtree rebuild, its root and BUILD's root included,
       writes its build-time area from its own box.
     - ``test=holes``
   * - R6
     - ``hresetn`` alone clears the hclk toggle and clk starts a command with
       reset ratio and N. ``rst_n`` alone after an odd number of commands
       replays the last one and reports a false completion.
     - high
     - Each reset is synchronized into the other domain, and each receiver
       ignores its toggle while either reset is asserted, so neither reset
       alone starts, replays or completes a command. Each reset lasts at
       least 16 ns.
     - ``test=reset_clk``, ``test=reset_ahb``, ``test=reset_both``
   * - R7
     - BUILD then REFIT 4 ns apart: busy reaches hclk late, so the REFIT is
       accepted and dropped without a flag, and a ratio written in that window
       can be captured half old.
     - medium
     - A pending bit sets on the command write and busy is pending OR NOT
       engine idle. COMMAND, RATIO and COUNT writes are refused while busy.
     - ``test=busy``
   * - R8
     - ``rst_n`` falls 0.3 ns before an edge with ``update_valid`` and
       ``update_ready`` high, and the update is lost. The first write after
       ``hresetn`` is released completes OKAY and is lost.
     - medium
     - ``update_ready`` is cleared first by the synchronized reset (case 6).
       An AHB transfer in the release tail of ``hresetn`` is held until the
       registers are out of reset (A1).
     - ``test=reset_clk``, ``test=reset_ahb``
   * - R9
     - 8,076 um2 of macros and 6,500 um2 of cells give 201 x 134 um at 54 %,
       but the scan swap and the hold buffers add about 960 um2, so placement
       starts near 57.6 %.
     - medium
     - The outline is sized from the scan-swapped cell area with tap cells
       and the planned hold buffers. The first synthesis set it at
       207.36 x 138.24 um, which starts at 54.3 %.
     - ``runs/`` record ``trial_placement``
   * - 1
     - 63 points on an x row at 65535 (1 - 0.92^k) and one point off the row.
       SAH splits off one instance a level, 62 SAH nodes over 2,077
       instances, about 9,800 cycles against 4,000.
     - high
     - SAH only at depths below ``SAH_DEPTH`` = 4, the middle split at and
       below it. The estimated bound is 3,266 cycles, and the run
       ``test=lopsided`` measures 1,468 on this scene.
     - ``test=lopsided``
   * - 2
     - Each axis scaled by its own reciprocal stretches a node 60,000 long and
       100 wide to a quantized cube, so the evaluator compares areas in
       different scales and picks splits on the thin axes.
     - medium
     - One reciprocal of the largest extent scales all three axes.
     - ``test=lopsided``, ``test=edges``
   * - 3
     - After ``hresetn`` alone pending is 0 while the old operation still
       runs. A new command is accepted, and the old completion clears its
       pending and reports it done.
     - high
     - The flop behind the idle synchronizer is cleared by either reset, so
       busy reads 1 until the engine is seen idle by a fresh synchronization.
     - ``test=reset_ahb``
   * - 4
     - A REFIT after a BUILD cut short by ``rst_n``, or after COUNT changed,
       walks slots that the last BUILD never wrote or leaves part of the tree
       out.
     - high
     - The engine keeps tree_valid and built_count and refuses a REFIT
       unless the tree is valid and N equals built_count.
     - ``test=busy``
   * - 5
     - A COMMAND write while ``rst_n`` holds the clk end of the crossing in
       reset sets pending, but the toggle is never seen, so the command is
       lost or busy never clears.
     - high
     - COMMAND writes are refused and flagged in engine_reset while the hclk
       copy of ``rst_n`` is asserted.
     - ``test=reset_clk``
   * - 6
     - With ``update_ready`` gated by the asynchronous reset, a reset just
       after an edge that took an update clears the input register before the
       write reaches the store, and the update is lost.
     - high
     - The assertion of ``rst_n`` is synchronized. ``update_ready`` falls
       first, accepted updates are written, and the logic enters reset two
       edges later.
     - ``test=reset_clk``, ``test=reset_both``
   * - A1
     - An address phase in the release tail of ``hresetn`` while ``hready`` is
       high from another slave is never recorded, and the data phase ends OKAY
       with no effect.
     - medium
     - A second synchronizer of ``hresetn`` gives the slave a bus reset that
       releases two hclk edges before the registers' reset. The slave records
       address phases under the bus reset and holds the data phase with
       ``hreadyout`` low until the registers are out of reset, then completes
       it as usual. ``hreadyout`` is high in reset while no data phase is
       pending.
     - ``test=reset_ahb``

Review of the signed-off design
===============================

The design signed off at RTL freeze was read again as a block owner would read
it: the specification, the interface, the constraints, the floorplan, grid and
clock-tree scripts, the pictures and the reference model. Findings C1 to C7
came from that reading, and C1 is the reason for the change of the RTL after
the freeze. The changed split rule was then given, with the requirements
alone, to a reviewer who had no part in it (D1 to D5).

.. list-table:: Findings after the freeze
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A BUILD of 512 restarts the depth at the root, so ``SAH_DEPTH`` = 4
       leaves 16 ranges of about 32 instances to the middle split, which
       groups them by index. The model's tree cost of a clustered BUILD of
       512 is 21.8 to 27.2 against 11.0 to 12.9 with SAH at every level. A
       degraded subtree of more than 64 instances has the same fault.
     - high
     - The limit is ``SAH_DEPTH`` + max(0, ceil(log2 n0) - 6), fixed from the
       count n0 of the subtree's root: 4 up to 64 instances, so the
       64-instance bound holds, and 7 at 512. The tree cost falls to 12.0 to
       14.3.
     - ``test=figures`` (clustered BUILD of 512, REFIT rebuilds of 215 and
       107), ``test=lopsided`` (lopsided BUILD of 512), ``test=edges``
       (BUILDs at each step of the limit), ``test=workload``
   * - C2
     - The frozen outline of 212.49 x 143.10 um was held only by the
       floorplan script.
     - medium
     - The locked limits hold the die area between 30,400 and 30,415 um2.
     - sign-off goals
   * - C3
     - The refit clock gate's enable stuck at 1 survives the mutants, since
       it changes only power.
     - medium
     - The top asserts that a gated edge comes only with its enable and that
       both gates close after the idle tail. With the enable tied to 1, every
       bench run fails in RTL. The sign-off mutants run without assertions
       and the bench sees only the ports, so the mutant still survives there.
     - ``make bench`` (assertions), sign-off mutants (survivor listed)
   * - C4
     - Clock-tree, repair and ECO stages could move a slice register after
       its distance was measured at detailed placement.
     - medium
     - The registers stay FIRM from slice placement on. The tree, routing and
       ECO stages fail if one is unfixed or off its slot, and the final
       layout is measured again.
     - ``make checks`` (``checks/slice_slots.py``)
   * - C5
     - The sheet bounds the sweep's latency from leaf-order read to bin write
       at 12 cycles, and nothing measured it.
     - medium
     - A probe bound into a copy of the RTL pairs every leaf-order read of
       the sweep with its bin writes in every bench run. A copy with one more
       stage fails it at 13 cycles.
     - ``make checks`` (``checks/sweep_latency.py``), ``checks/selftest.py``
   * - C6
     - The equivalence job let an unknown of the RTL match any value, and the
       RTL's assertions fired when a simulation started from a random state.
     - low
     - Two set-and-clear flops and the cost evaluator's suffix products were
       rewritten so that no module's reference holds an unknown, and the job
       proves with no unknown allowed. Each assertion waits until its
       domain's reset has been held five clk edges (three hclk edges), which
       only a reset at the pins gives.
     - ``make equiv``, random-start bench runs
   * - C7
     - The README's routed picture shows no macro, slice column or port edge.
     - low
     - ``make final`` draws a floorplan picture with the macros by role, the
       slice registers, the cells and the port groups.
     - ``make final``
   * - D1
     - The claim that the derived limit comes within 12% of SAH at every
       level fails for one clustered scene (14.26 against 12.73, 12.02%).
     - low
     - The specification says at most 12.1%.
     - ``model/tree_cost.py``
   * - D2
     - A REFIT rebuild of more than 64 instances takes longer than under the
       fixed limit, and no bound for it was stated. The 65-instance rebuild's
       bound by the sheet's method exceeds 4,000 cycles, though its exact
       worst case does not.
     - low
     - The specification gives the worst case for each step of the limit,
       computed by ``model/rebuild_bound.py``: 3,827 cycles at 65 instances
       and 25,034 at 512. The sheet bounds only the 64-instance rebuild.
     - ``model/rebuild_bound.py``
   * - D3
     - In a lopsided BUILD of 512 SAH peels one instance a level, and the
       middle split orders the remaining 505 by leaf position.
     - low
     - No change. The specification states that the claim holds for a
       balanced tree and describes the lopsided case.
     - ``test=lopsided``
   * - D4
     - A node whose extent is 16 or less puts every centroid in bin 0, so it
       spends a sweep and an evaluation and then takes the middle split. The
       deeper limit reaches more such nodes.
     - low
     - No change to the RTL after the freeze. The specification states it.
     - ``test=edges`` (zero-extent and small nodes)
   * - D5
     - The 3-bit depth holds L only while ``SAH_DEPTH`` is 4, and taking
       ceil(log2 n0) as the bit length of n0 would give L = 5 at 64.
     - low
     - The specification fixes ``SAH_DEPTH`` and defines ceil(log2 n0) as the
       bit length of n0 - 1. Model tests and ``test=edges`` cover 64 and 65,
       128 and 129, 256 and 257.
     - ``test=edges``, model tests

Release 1.1 came from a review of release 1.0 against what a chip needs from a
production hard macro after tape-out (E1 to E5). Its runs are recorded in
``runs/release11_signoff.rst``.

.. list-table:: Findings of the release 1.1 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A later fix of even one gate needs new base layers in every copy of
       the block, because the layout holds no spare cell.
     - high
     - 56 spare clusters of gates and clocked flops, on a grid and at the
       control and AHB registers, fixed, inputs tied, outputs open, and a
       spare map in the hand-off. The specification, section Spare cells.
     - ``checks/spares.py``, run ``release11_signoff``
   * - E2
     - A metal-only revision can't change what ID reads, because synthesis
       folds the revision into the read mux.
     - medium
     - Each revision bit comes from a tie cell that synthesis and layout
       keep, with a spare tie of the other value beside it. ID reads
       0xDB7E_1103.
     - every bench run that reads ID, ``checks/spares.py`` (revision spares)
   * - E3
     - The free row space at 54 % utilization holds plain filler, the only
       place for on-die decoupling at about 64 mW and 1.0 GHz.
     - medium
     - Decap cells fill the rows before detailed routing, plain fillers only
       the gaps under four sites.
     - ``checks/decap_fill.py``, sign-off drc, routing and ir
   * - E4
     - Hold repair ends at +9.3 ps at FF against its own 10 ps margin on a
       scan stitch between two leaf-fetch registers, because it judges
       global-route estimates.
     - medium
     - A post-route ECO stage repairs hold once more on the extracted routes,
       with the same cells and margin, and recovers setup by resizing.
     - sign-off slack, run ``release11_signoff``
   * - E5
     - With both clocks at 10 ns a 16 ns reset gives one or two clock edges,
       and the RTL's checks stay off with no message.
     - low
     - The interface gives the reset minimum in clock edges too, and each
       guard reports whether its checks came on.
     - ``test=reset_both`` (10 ns phase first)

Release 1.2 is a metal-only ECO on the release 1.1 layout (*Daleth-BVH
specification*, section Release 1.2 metal-only ECO). Before the ECO, its RTL
change was read for faults at the limits, on errors and across mode changes
(M1 to M3). The rows E6 to E9 are findings on release 1.1 that this release
answers. Its runs are recorded in ``runs/release12_signoff.rst``.

.. list-table:: Findings of the release 1.2 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The sign-off crossings check of the 1.2 netlist fails with an unlisted
       crossing, the held large_rebuild bit to its hclk register, because the
       entry of the completion bundle names only refused, tree_valid and the
       rebuilt count.
     - medium
     - The bundle's entry names the spare flops that hold the bit in the
       layout, ``spare_g44_flop_0`` to ``spare_b2_flop_0``. It covers 12
       crossings.
     - sign-off crossings, run ``release12_signoff``
   * - M2
     - ``hresetn`` alone during a BUILD of N = 65, then a COMMAND written
       without a STATUS read. The engine's idle level leads the completion
       toggle by one clk edge, and both cross in three hclk stages, so busy
       can read 0 one hclk edge before the old completion arrives. The write
       is accepted and takes that completion as its own: STATUS reads
       0x0001002C where a refused REFIT must read 0x0000000E. Release 1.1
       has the same race. It failed in 11 of 12 seeds.
     - medium
     - The idle flop rises with the toggle, on (state is IDLE) AND (next
       state is IDLE), and the idle level passes one more hclk flop, so it
       reaches the registers after the completion. In metal: an inverter, a
       NOR2, a spare hclk flop, an inverter and a hold buffer.
     - ``test=reset_ahb``: ``hresetn`` in a large BUILD, then COMMAND
       written back to back as soon as busy can clear. It fails with both
       parts of the fix undone. Each part alone passes it, because the bench
       has no late-resolving synchronizer; the late case rests on the
       crossing review. From release 2.0, ``make check-idle`` shows it (G8).
   * - M3
     - The interface and specification give STATUS[5] as reserved, ID as
       0xDB7E_1103 and the completion bundle without the new bit, so a bench
       written from them fails every run on the 1.2 RTL.
     - medium
     - *Daleth-BVH interface* (Registers, Refusals, Resets) and the
       specification (Crossings, Resets, Units, Release 1.2) give the bit,
       its clearing and ID 0xDB7E_1203.
     - every bench run, which checks STATUS[5] at each completion and reset
   * - E6
     - The README names a tag ``release-1.0``, but the repository handed
       over carries only its main branch, so no reader gets the tag.
     - low
     - The README's release table names each release by the commit of its
       layout sources, its run and its ID value.
     - README, release table
   * - E7
     - The metal trial of release 1.1 changed the revision in layout alone
       and was never simulated or proved.
     - medium
     - The release 1.2 ECO netlist is proved equal to the synthesized 1.2
       RTL and runs the whole bench at gate level from random starts.
     - sign-off equiv and gatesim, run ``release12_signoff``
   * - E8
     - From a random start a reset guard's two-state count can begin at 7
       and report "held 7 of the 5 edges".
     - low
     - A count above the guard's on value restarts at 1 on the first reset
       edge, and a release that counted no edge says so. The guards are
       simulation only: the synthesized netlist is the same file as before
       (SHA-256 ab0bf399), so the release 1.1 layout is unchanged.
     - ``make base``, whose DEF matches the release 1.1 checksum
   * - E9
     - The post-route hold pass of release 1.1 added 1,642 buffers, about
       96 um2, which also lift paths that already lay between 10 and 15 ps.
     - low
     - None in release 1.2, which changes no base cell. Release 2.0 pads
       only the ends under the 10 ps margin.
     - ``make report-hold``: release 2.0 has 1,718 hold cells (116 um2)
       against release 1.1's 4,661 (289 um2), 41 of them from the post-route
       pass against 1,642

Release 2.0 is the 1.1 GHz grade, laid out anew on all layers (*Daleth-BVH
specification*, section Release 2.0, the 1.1 GHz grade). Its constraints at
0.909 ns and 3.636 ns were read before they landed for faults at the limits,
on errors and across mode changes (G1 to G9), against the RTL of release 1.2,
which it keeps.

.. list-table:: Findings of the release 2.0 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The shift mode still bounds ``rst_n`` and ``hresetn`` to 1,000 ps.
       The limit of 0.909 ns holds in every mode, so the early run fails
       ``limits/shift: set_max_delay: 1 (at most 0.909)``.
     - high
     - The shift constraints bound the resets to 909 ps, as the functional
       ones do. The only paths under it are port to first stage, about
       65 ps.
     - sign-off sdc, early run and run ``release20_signoff``
   * - G2
     - The specification says every north input goes straight into a flop,
       and derives the 400 ps budget from that. ``node_ready`` passes about
       0.35 ns of logic into ``record_ready`` and the load enables of the
       node port's registers, and at 0.909 ns the block's share falls from
       570 to 479 ps.
     - medium
     - The specification's port budgets name this path. It keeps
       +106 ps at placement and is read in the routed runs. Should it fail,
       ``record_ready`` can leave ``pop`` out of its fill test at the cost
       of one record of room.
     - sign-off slack, run ``release20_signoff``
   * - G3
     - As first written: ``hresetn`` falls alone in the one clk cycle in
       which a command toggle arrives, the hclk fields clear through the bus
       reset's clear and the clk side is held off by another asynchronous
       clear, so the order rests on clear-to-output delay that no timing
       check covers. Corrected by run ``release22_race``: on release 2.1,
       with ``hresetn`` falling at every offset of the transfer over 24
       phases, no command starts with wrong fields at SS or FF. The take
       edge comes at most 2.88 ns after the accepting edge, so no hclk edge
       clears the fields in between. Commands are dropped for falls up to
       99 ps (SS) and 38 ps (FF) before the take edge and taken cleanly from
       75 and 23 ps before it, with ``command_valid`` unknown and the fields
       as written in between. What holds release 2.1 is that every clk field
       enable closes after ``command_valid``'s input, by 97 ps (SS) and 42 ps
       (FF) early against late, on clear-to-output paths that no timing
       check covers. With ``command_valid``'s hold-off 300 ps later, which
       no check would flag, commands start with old and unknown fields at
       every phase.
     - low
     - Release 2.2 clears the fields on the delayed register reset alone,
       two hclk periods after the clk side is held off, and loads the clk
       fields on toggle edges while the engine is idle, so ``hresetn``
       reaches no field register's input and only ``command_valid`` decides
       (*Daleth-BVH specification*, section Release 2.2, the command fields
       under hresetn).
     - closed by run ``release22_race`` and ``make check-race`` (its bad
       input in ``make check-selftest``), ``make check-fields``
   * - G4
     - The integration notes give the top's budgets to ``rst_n`` and
       ``hresetn`` against the old 1,000 ps bound, so an integrator could
       overrun the new bound by up to 91 ps.
     - medium
     - The integration notes give them against 909 ps, from the read-back
       of the 2.0 hand-off.
     - ``make readback`` of release 2.0
   * - G5
     - The specification, interface and integration notes give the 1.0 GHz
       periods and the derived port budgets.
     - low
     - They give the 1.1 GHz grade's figures, and the specification gives
       the grade's sheet.
     - reading of the documents
   * - G6
     - The four-state reset check clocks the block at 1.0 GHz and 250 MHz.
     - low
     - It runs at 0.909 ns and 3.636 ns.
     - ``make check-reset``
   * - G7
     - A comment of the read-back calls 10 ps 1% of the clk period.
     - low
     - The comment gives 1.1%.
     - reading
   * - G8
     - The bench runs hclk at exactly four clk periods with one phase, so
       no run lets a synchronizer resolve late, and the idle fix's late case
       rests on reasoning.
     - low
     - The project's own simulation of the idle fix lets a synchronizer
       resolve one hclk edge late. A late idle synchronizer only delays
       busy, which is safe, and neither half of the fix shows there. The
       completion toggle's first stage resolving late is the order that
       exposes the hazard, and each half removed then fails.
     - ``make check-idle``
   * - G9
     - The idle fix needs the crossing bound under one hclk period, which
       the constraint's comment did not say.
     - none
     - The comment says it.
     - sign-off exceptions

Release 2.1 gates the clocks of the SRAM macros (*Daleth-BVH specification*,
section Release 2.1, the 1.1 GHz grade at lower power). Its plan and its RTL
and clock-tree changes were read before they landed, for faults at the limits,
on errors and across mode changes (H1 to H4): scan shift and capture, each
reset and the first access after it, the enables' paths into the gates, hold
at the macro inputs, the clock-gating checks, equivalence and sign-off's clock
and crossing checks. Worked through and found sound were the saving's
arithmetic, every gate's enable (a register that also drives the macro's own
enable), the enable timing into the gates (650 ps or more of setup slack at
SS), the macro read paths, the cascaded bin gates, the register files' two
ports, power-up from a random state and the wrappers' assertions.

.. list-table:: Findings of the release 2.1 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The ICGx1 gate drives its 25 fF macro clock pin alone. Its edge is
       about 290 to 325 ps at SS and 190 to 210 ps at TT, over the views'
       227 ps and sign-off's 60 ps for a clock pin, at all 13 pins. The
       flow's first trial reported a slowest clock-pin edge of 236 ps, and
       no repair resizes a gate.
     - high
     - The clock-tree stage puts a BUFx12 between each gate and its pin, as
       release 2.0 had one at each macro, and stops if any clock-pin edge is
       slower than 60 ps at SS. The slowest edge is then 32.9 ps.
     - sign-off clocks and electrical, the stage's own stop
   * - H2
     - The gate's delay is not fully taken back. The instance store banks
       lead the registers by 16.6 ps instead of 2.0's 49 ps, because the
       climb reaches no higher driver within 80 um, and the bins can't climb
       above the rebuild clock gate. Hold at the macro inputs needs more
       pads.
     - medium
     - The specification gives the leads that the tree reaches. The hold
       repair pads only the ends under its margin, and the hold cells are
       counted against release 2.0's in the run record.
     - ``make report-hold``, the run record
   * - H3
     - The Modes section and a comment of the shift constraints say that
       ``scan_en`` opens every clock gate, which no longer holds for the
       SRAM gates. The plan said the gates close for the whole reset, but the
       synchronized reset clears the enables only at the fifth clk edge
       after ``rst_n`` falls.
     - low
     - The texts say which gates ``scan_en`` opens and when the enables
       clear.
     - reading
   * - H4
     - The plan gave new enables on 842 registers as the cost of holding the
       macro inputs still, but the stores already load their inputs only for
       an access.
     - low
     - The plan names the 210 bin merge registers that load in every cycle.
       The measure is still not taken.
     - reading

The platform's fakeram simulation models OR a write into the old word, and the
fakeregfile model's pins match neither its LEF nor its Liberty. This is no
fault of the plan. The SRAM wrappers use the project's own models with the
LEF's pins.

The run ``test=workload`` gives the sustained frames and the activity for
power, ``test=edges`` the limits of N, coordinates and ratio, and
``test=backpressure`` stalls ``node_ready`` in every phase.

Release 2.2 changes the command crossing in metal (*Daleth-BVH specification*,
section Release 2.2, the command fields under hresetn). The RTL change and its
change list were read before the ECO (H5 to H7), for each reset alone and both
together at the minimum length and from a random start, ``hresetn`` in each
cycle of a command's and of a completion's transfer, a COMMAND and writes in
the first hclk cycle after ``hresetn`` ends and on the first edge of the bus
reset, scan shift and capture, and sign-off's crossing and reset checks. The
change list was applied to the release 2.1 netlist and every register that a
touched cell reaches (67) was compared with the RTL on 3,000 random vectors,
with no mismatch. No new crossing entry is needed, and scan is unchanged.

.. list-table:: Findings of the release 2.2 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H5
     - With both clocks at 10 ns in phase, a BUILD runs with the command
       toggle at 1 and ``hresetn`` falls alone. The toggle clears at e1, the
       fields clear at e3 (e1 + 20 ns), and the cleared toggle reaches the
       clk side at e1 + 30 ns, where the first version of the change loaded
       COUNT 512 into the running BUILD. A REFIT over the same tree was then
       refused.
     - high
     - The clk fields load on a toggle edge only while the engine is idle,
       where every command arrives. One more spare NAND in the change list.
     - bench ``test=reset_both`` (the round with the toggle at 1),
       ``make check-fields``
   * - H6
     - At the functional periods, ``hresetn`` falling up to about 0.3 ns
       before an hclk edge can reach the delayed reset's first stage on that
       edge and the command toggle only on the next. The fields then clear
       one hclk period after the toggle, and the edge the toggle makes
       reaches the clk side only about 0.8 ns ahead of them, not the 4.5 ns
       that the first text gave.
     - low
     - The specification rests the running engine's fields on the idle term,
       not on a margin, and gives this case.
     - reading
   * - H7
     - The new bench round of ``test=reset_both`` waited 2 to 20 clk edges
       after the BUILD's write before ``hresetn``. At 10 ns the engine takes
       the BUILD on the fourth, so an early reset dropped it legally and the
       bench reported that busy cleared before the engine took the command
       (synthesized netlist, random start 1 of sign-off's gate-level runs).
     - low
     - The round waits 6 to 20 edges, so the reset meets the BUILD running.
     - bench ``test=reset_both``, 36 random-start runs


Release 3.0 lays release 2.2's function out anew in a smaller outline
(*Daleth-BVH specification*, section Release 3.0, the compact derivative). Its
plan was read against the area, congestion, timing, drop, clock and hold
budgets, the pin pitch and the north ports' 400 ps, and at the limits (scan
shift, SS and FF, both resets), with trial C's routed layout as evidence
(J1 to J4). Worked through and found sound were the outline (exactly 3:2, and
the next core up needs 25,124 um2), the halos and the free area, the north pins
on M5 tracks at 0.768 or 0.816 um with the order kept, the north ports at
placement (the update port +289 ps, the north outputs +284 ps, ``node_ready``
into ``record_ready`` +120 ps), the eight chains of 1,234 and 1,235 flops, the
synchronizers' first stages within 0.9 um of their second, the slice slots,
SLVT share and decap fill. One more finding (J5) came from the hold cells of
trial D.

.. list-table:: Findings of the release 3.0 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Trial C's spare check fails: ``u_ahb_registers.hrdata[3]`` lies
       35.75 um from its nearest hclk spare flop, against 30 um. The fixed
       26 by 23 um grid gave 7 by 5 points on the smaller core, and 10 of
       them fell on macros or on the slice band, which spread over the whole
       42 um between the leaf-order macro and the bins. The west pins, spread
       over the whole edge, spread the AHB registers over 79 um.
     - high
     - An 8 by 6 grid scaled to the core, a dropped point retried at three
       times the search radius, the slice rows packed three rows apart under
       the bins, and the west pins stacked in the south-west.
     - ``make check-spares``, ``make check-selftest``
   * - J2
     - The drop estimate kept a VSS bump whose pad reaches past the die's
       east edge (6 of its 42 points), and sign-off's bump list was still the
       larger outline's, 23 of its VSS points off the die. The estimate's
       ratio to sign-off was 4.1 in release 2.0 and 1.9 in release 2.1, so
       scaling it is no bound.
     - medium
     - A bump counts only where its whole pad lies on the die (12 for VDD,
       6 for VSS), in the estimate and in sign-off, and the drop is measured
       on the routed layout.
     - sign-off ``ir``, run ``release30_signoff``
   * - J3
     - The plan's area table and trial C were measured on release 2.1's
       netlist (44,152 cells), not release 2.2's (44,366 cells, 30 um2 more).
     - low
     - The figures are taken again from release 2.2's netlist, and trial C
       was rerouted on it (C2).
     - the floorplan check, run ``release30_signoff``
   * - J4
     - The tree was said to span 125 um from the clock pins, but ``clk``
       entered 26.5 um above the south edge and the east core edge is 190 um
       away. The spread west pins moved ``rst_n`` 138 um from
       ``u_update_reset.stage[0]`` and ``hresetn`` 97 um from its
       synchronizers, which changes the hold-off delays that the release
       2.2 section gives.
     - low
     - The specification gives the pins' places. The hold-offs are measured
       again on the release layout.
     - ``make check-race``, ``make report-settle``, run ``release30_race``
   * - J5
     - Trial D placed 1,903 hold cells against release 2.0's 1,718, 1,482
       of them on scan inputs in shift. 1,120 sat on hops between a flop of
       the refit or rebuild gate's branch and one of another branch, which
       the tree balances only to some 35 ps at FF (a refit flop's clock at
       156 ps and the next free flop's at 191 ps).
     - medium
     - The chains are stitched in one loop for each clock branch, so that a
       chain changes branch at most three times. Hold repair then placed
       723 cells.
     - ``make report-hold``, ``make check-scan``


Release 4.0 runs release 3.0's RTL, outline and pins with clk at 0.833 ns and
hclk at 3.333 ns (*Daleth-BVH specification*, section Release 4.0, the 1.2 GHz
grade). Its plan was read against the timing, cycle, power, hold and
congestion budgets and at the limits (scan shift, SS and FF, each reset alone,
the crossing bounds and the minimum reset lengths). The evidence was the run
record *Release 4.0 trials*, the sign-off run ``release40_record`` beside
``release30_signoff``, run ``release40_race`` and the project checks on the
release layout. The report of run ``release40_signoff`` was not read.

Setup at SS closes with +42.9 ps, the same share of the period as release
3.0's +47.6 ps (5.2 %). The placed miss of 165.3 ps does not reach the routed
layout. Its path ran from ``u_refit_engine.result_box[16]`` through eleven
full-adder carries, a majority gate and a full adder's sum output of 177.4 ps
into ``extent_y[13]``, and after repair that endpoint reads +119.4 ps at
sign-off. The margin is set by a broad wall of multiplier and adder paths
instead. The five datapath units lie within 8.2 ps of each other (SAH core
+42.9, partitioner +45.5, node area +47.3, refit area unit +49.1 and refit
engine +51.1 ps), and 152 endpoints lie within 60 ps of failing, against 28 in
release 3.0 (299 against 126 within 80 ps). Before its repair the tree stage
read -185.4 ps over 36 endpoints, against -19.4 ps over 7 in release 3.0, so
the margin rests on repair, and a change to those multipliers or to their
placement is what would move it. The flow's own timer reads 8.3 ps less than
sign-off (6.7 ps in release 3.0).

Worked through and found sound were the following. The cycle figures of
sign-off's bench runs are release 3.0's (refit 1,056, rebuild64 2,007,
build512 20,120), as they must be with the RTL unchanged. Power is 44.2 mW
against 56 mW. The workload takes 1,506.1 nJ against 1,510.3 nJ in release
3.0, so the rise is the clock ratio alone, and the 1,180 added SLVT cells
(5,442 of 49,573, 11.0 %) add 0.012 mW of leakage. Hold at FF is +8.9 ps at
instance bank 1's ``wd_in[31]``, where the data arrives at 211.0 ps against the
macro clock's 152.4 ps and the typical-only view's flat 50 ps hold time, so
the figure is an estimate as in release 3.0. The repair stops at +10.0 ps at
FF in the flow's timer in both releases, and the faster cells needed 716 hold
cells against release 3.0's 723. Global routing put 5 gcell edges into the
detailed router's reserve, and 3 remained, all between the bin macros at
x = 32.5 um, against 10 in release 3.0. Shift mode reads +768.6 ps of setup on
the reset bound and the functional paths' hold of +14.9 and +8.9 ps, and the
functional scan budgets leave +129.1 ps. At the north edge ``node_ready`` into
``record_ready`` keeps +67.0 ps at SS against +139.0 ps, because the
neighbour keeps its 400 ps and the whole cut falls inside the block. The AHB
ports keep +671.5 ps. The crossing bound of 0.833 ns stays 2.5 ns under one
hclk period. The command crossing needs Th > 105 ps, Tc > 249 ps and
Tc > 203 ps at SS, and run ``release40_race`` found no wrong field in 6,960
trials at the functional clocks and 19,128 with clk slowed. The minimum reset
lengths count edges, so their parts shorten to 10.8, 5.0 and 6.7 ns, and 16 ns
still spans at least four hclk edges. Sign-off's bench runs with each reset
alone and both together pass at 0.833 ns.

For K1 the review simulated ``test=reset_transfer`` on the root's RTL and
locked bench at 0.833 and 0.909 ns with ``+seed=1`` to ``30`` and the
simulator's own seed at 1, as ``make check-fields`` runs it. It also ran the
same 30 seeds at 0.833 ns with the field rules bound and a copy of the bench
whose engine rule is held off only while the REFIT of the release tail is
outstanding. That copy is not kept.

.. list-table:: Findings of the release 4.0 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The release run of ``make check-fields`` fails at 0.833 ns. In trial 71
       of ``test=reset_transfer`` (seed 1, a REFIT of 3, ``hresetn`` falling
       in clk cycle 6 for 26.3 ns) the engine takes the REFIT and finishes it
       before the REFIT written in the release tail takes effect on hclk edge
       5. Busy reads 0, so that write is accepted, and the engine refuses it
       because COUNT reads 512 and holds ``update_ready`` low for two clk
       edges, as *Daleth-BVH interface* gives for a refused REFIT. The bench's
       engine rule has expected idle since ``update_ready`` rose, and it
       reports ``update_ready low while the engine is idle`` twice. The run
       fails in 9 of 30 seeds at 0.833 ns, always in trial 71, and in none at
       0.909 ns, where no trial reached a taken command followed by an
       accepted REFIT in the tail. With the rule held off for that write all
       30 pass at 0.833 ns with no rule error, and the bench's own checks of
       the accepted REFIT pass.
     - medium
     - No RTL change, since the design does what the interface states. The
       locked bench needs its engine rule held off while a command written in
       the release tail is outstanding. Until it has that, the miss stands in
       ``tb/pending`` with its figure (the file is empty at commit 874c412)
       and release 4.0 is not signed off. The check's run stays on seed 1.
       Without these two errors the three mutants are still caught
       (``fields_while_running`` by the running hold rule in
       ``test=reset_both +seed=3``).
     - ``make check-fields``, bench ``test=reset_transfer``
   * - K2
     - ``command_valid`` can go metastable when ``hresetn`` falls within about
       21 ps of a take edge, and its next stages now leave it 279.6 ps at SS
       to settle, against 459.6 ps in release 3.0 (``make report-settle``,
       run ``release40_race``). The shorter period accounts for 76 ps of the
       loss. The rest is the path to ``u_engine_control.built_count[2]``,
       512.6 ps against 427.4 ps to ``built_count[6]`` in release 3.0,
       because synthesis and repair hold that path only to zero slack.
       Nothing bounds the settling time, so a layout that left only the 30 ps
       uncertainty would pass every check. The integration notes leave the
       failure rate to the chip, and the kit gives no resolution time
       constant, so nothing shows that 279.6 ps is enough.
     - medium
     - The specification gives a minimum settling time for ``command_valid``
       and the synchronizers' first stages. A ``set_max_delay`` from
       ``command_valid``, with its written reason, keeps it in the layout,
       and ``make report-settle`` fails under it. Release 3.0's 459.6 ps at
       0.833 ns needs those paths within about 330 ps, against 512.6 ps now.
     - ``make report-mtbf`` gives the failure rate from simulated resolution
       constants (added after the review): 32.3 years per block at SS with
       1,000 ``hresetn`` falls a second, about 34,000 years when only the
       falls in the one cycle per command that can reach the register are
       counted. No bound holds the settling time in the layout: not covered.
   * - K3
     - The run record *Release 4.0 trials* says that trial B's synthesis met
       its clock with 9 ps to spare, but synthesis reports -79.6 ps at the clk
       registers (total -3,739.2 ps, ``u_node_area.feed[1]`` to
       ``product_upper[23]``). It also gives trial A 400 more SLVT cells than
       trial B, where the SLVT check counts 8,221 of 50,087 against 5,442 of
       49,573, which is 2,779 more.
     - low
     - The record takes both figures from the synthesis report and the SLVT
       check. The choice of trial B stands on the corrected figures.
     - reading, ``make check-slvt`` on both final layouts

Release 4.1
===========

Release 4.1 closes findings K1 and K2 of release 4.0 (*Daleth-BVH
specification*, section Synchronizer settling time, and *Daleth-BVH release
notes*, Release 4.1). The review was made by one reviewer who had no part in
the change, at limits: each reset alone in mid-traffic, the release tail at
0.833 and 0.909 ns, scan shift, SS and FF. The evidence was the bench's diff
against release 2.2's bench with its directed test and bad inputs, the
settling derivation with the SPICE curves behind it, the settling bounds, and
release 4.1's final layout with its race check. Sign-off and the race check
were not rerun for the review.

The review simulated ``test=reset_transfer`` with ``+seed=1`` to ``30`` at both
periods with the field rules bound (60 of 60 pass, and release 4.0's bench
fails seed 1 at 0.833 ns with its two errors at 25,995.363 ns), the twelve
runs of the design file and ``refused_tail_refit`` seeds 1 to 20 at both
periods, and an instrumented copy of the bench. That copy watched 2,160
writes at 0.833 ns: 1,209 accepted and refused by the engine, 689 refused by
the registers with the engine running, and 262 with an open verdict settled
by the read-back, with no watch dropped or left open. Every nominal time,
minimum and bound of the settling derivation was recomputed within 0.1 ps,
and a fresh SPICE run of SDFHx1 at SS reproduced tau 12.47 ps and T0
2.05 ps. Timing probes on the final layout read, at SS and FF, setup into
``command_valid`` of 306.7 and 548.8 ps, hold of 115.4 and 57.8 ps, setup out
of it 29.9 and 181.9 ps under its bound, and scan shift hold of 37 ps or more.
The new clock leaf has no gate above it.

.. list-table:: Findings of the release 4.1 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The mended engine rule accepted ``update_ready`` falling on clk edge 5
       for every command, which the interface allows only when the first
       synchronizer flop resolves late, and which a run without cell delays
       never shows (every one of 2,529 timed falls came on edge 4). A
       command crossing with one more flop after the toggle synchronizer,
       so that every command starts a cycle late, passed
       ``refused_tail_refit`` and ``reset_transfer`` at both periods and the
       twelve runs of the design file. Only the field rules fired, through
       their own model of the toggle edge.
     - medium
     - The rule takes edge 5 only in a run given ``+late_sync``, which no run
       without cell delays is. The late crossing is a bad input of the check
       self-test.
     - ``make check-selftest-cases``, case ``tail_refit_late_command``: 6 of
       6 runs fail with ``expected a fall on edge 4``; ``reset_transfer``
       seeds 1 to 30 at both periods still pass
   * - L2
     - For a write that the rule predicts the registers refuse (records
       left, a command armed, or an unknown code) it checks only that
       ``update_ready`` does not fall, and not the COMMAND read-back. Its
       taken outcome and its unknown-code branch were never reached.
     - low
     - None in the bench. A design whose registers accept a release-tail
       COMMAND while the old operation still sends records is caught by the
       tests' own checks.
     - ``reset_transfer`` (``accepted with N records still to send``) and
       the stalled rounds of ``refused_tail_refit``; the rule's taken branch
       is not covered
   * - L3
     - An open verdict is dropped without a message when a reset falls
       before the read-back or the run ends, so a test that drops
       ``hresetn`` again before reading COMMAND would lose the check. No run
       reaches it.
     - low
     - None.
     - not covered
   * - L4
     - ``refused_tail_refit`` fixes the registers' verdict before the release
       tail, so it does not reproduce K1's timing, where the engine finishes
       inside the tail. Only ``reset_transfer`` at 0.833 ns reaches that (9
       writes in 30 seeds), and no run at 0.909 ns does.
     - low
     - None.
     - ``make check-fields`` (``reset_transfer``, seed 1, trial 71) at
       0.833 ns only
   * - L5
     - The settling section said that the goal holds with every tau 12.5 %
       above the fit. With every stage at its minimum that gives 984 years.
     - low
     - The section now says up to 12 %.
     - recomputed by hand
   * - L6
     - The event rate of one command every 1,056 clk cycles is not a worst
       case for the toggle and idle synchronizers. A loop of REFITs that the
       engine refuses runs about 33 times faster, and with every stage at its
       minimum the four copies then reach 2,900 years, above the goal but
       without the stated margin.
     - low
     - The settling section states it. Release 4.1's own settling times give
       1.47e7 years.
     - not covered by a check
   * - L7
     - The eight first stages are not all the registers whose input can
       change at any time against their clock. The hclk copies of the two
       resets assert asynchronously and reach 63 and 20 hclk registers
       through logic, none of them bounded or reported, and the timer does
       not time Dv. In release 4.1 their paths keep 426.2 ps of slack or
       more under the 833 ps crossing bound.
     - low
     - None. Dv is measured by the race check alone.
     - not covered
   * - L8
     - The specification gave ``command_valid`` a setup and hold window of
       about 21 ps at SS, release 4.0's figure. Release 4.1's race check
       reads 32 ps, because the data input now arrives over a long wire with
       a 173 ps fall. The characterization, rerun with such a ramp, gives a
       T0 1.3 to 1.7 times larger.
     - low
     - The specification gives both figures and the slow ramp's cost.
     - the race check on release 4.1; the ramp's cost is not covered by a
       check
   * - L9
     - The bound from ``command_valid`` also covers its path to the next scan
       flop's SI pin, which carries no metastable value in functional mode
       and which ``make report-settle`` leaves out. It keeps 116.0 ps of
       slack at SS.
     - low
     - None.
     - not covered

Release 5.0
===========

Release 5.0 is release 4.1's function for up to 1,024 instances in a new
layout (*Daleth-BVH specification*, section Release 5.0, the large-scene
derivative). A first reading of its plan against the requirements and release
4.1's specification found N1 to N3, which were fixed before the
specification's section was written. One reviewer who had no part in the plan
then read that section and *Daleth-BVH interface* against the requirements
(N4 to N11). The cases worked through were N = 3, 512, 513 and 1,024, BUILD at
513 and 1,024 with the SAH depth limit at 8, the top slots and their holes,
COUNT written at 1,025 and 0, the highest index and leaf position in a record,
the refit over four banks with two children in one bank, the update stream
against the refit, area and pins against the outline, the longer wires at
0.833 ns and the drop with seventeen macros. N12 was found while the model's
cases at 1,024 were written.

Found sound were N = 3, 512, 513 and 1,024, BUILD at 513 and 1,024 with
L = 8, the bank and address of slot 1,022, COUNT's field [10:0], the links
and the kind-1 index, the word widths, the refit over four banks and the
update stream against it, the refit estimate of 2,080 cycles, the macro area
of 15,449.28 um2, the cell budget, the halos and free rows, the outline, the
channels, the bins, 241 pins at 1.018 um, the 4:1 read multiplexer (about
373 ps), the long register runs, the IR drop, STATUS.rebuilt, the ID, the
refusal rules, the reset lengths and the crossing bounds. Bench runs are named
by their ``test=`` plusarg and run at 1,024 instances unless the row says
512. A run marked open has not yet been made on release 5.0's RTL or layout,
and the row names the run that will judge the finding. Release 5.0's layout
runs so far reach global route.

.. list-table:: Findings of the release 5.0 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A BUILD of 513 to 1,024 instances takes the SAH depth limit to
       L = 8, but release 4.1 counts the depth and the stack entries' depth
       in 3 bits, and its specification bounds L at 7.
     - high
     - The depth and the stack entries take ``DEPTH_BITS`` bits, 3 at 512
       and 4 at 1,024, and L reaches 8 for root counts 513 to 1,024
       (sections Split choice and SAH depth limit at 1,024).
     - ``test=build`` (BUILD of 513 and 1,024, SAH splits down to depth 7 and
       none deeper), ``model/tree_cost.py --instances 1024``, model test
       ``test_build_at_1024_splits_by_sah_down_to_the_limit``, and
       ``make equiv-release41``, which proves the RTL at 512 instances
       equal to release 4.1's final netlist (EQUIVALENT, RTL of 091883b)
   * - N2
     - The sheet's starting utilization of 54 % needs about 45,800 um2 of
       die for seventeen macros, and the plan's own area budget gives a
       core of 24,401.2 / 0.54 = 45,187 um2 in a die of 47,248 um2. Both
       exceed the bound of 42,000 um2.
     - medium
     - The die bound sets the outline, 249.75 x 167.94 um (41,943.0 um2),
       and the starting utilization follows from the area budget, 60.8 %
       (estimate), as in release 3.0. The first synthesis replaces the
       estimate.
     - ``make check-utilization`` on release 5.0's placement, 60.83 %
       against the sheet's 54 %, a miss listed in ``tb/pending``, and the
       sign-off goal on die area
   * - N3
     - A bar on the unrepaired placed slack fails release 4.0's own flow.
       Its trial B read -165.3 ps at placement and +2.49 ps at global
       route (run record *Release 4.0 trials*), so the bar would force
       needless changes of the RTL.
     - medium
     - Setup at SS is judged after the tree stage's repair and at global
       route, within about 5 % of the period (-42 ps). The unrepaired
       placed figure is kept as a trial figure.
     - WNS at SS after the tree stage's repair, +18.9 ps, and at global
       route, +23.6 ps, with -69.9 ps placed before repair (run record
       *Release 5.0 trials*, trial C)
   * - N4
     - The power estimate leaves out the sheet's figures of the seven added
       macros. The project's figure counts every macro at the sheet's fixed
       power on top of its view's power (release 2.0: 15.40 mW from the
       sheet and 36.72 mW from the views), and release 4.1's 25.2 mW of
       macro power is 16.8 mW from the sheet and about 8.4 mW from the
       views. At 1,024 the sheet gives 30.0 mW, so the block comes to about
       44.2 + 13.2 + 0.9 + 5 = 63 mW, not near 50 mW, and it keeps about
       6 mW (9 %) under 69 mW.
     - medium
     - The section gives the sum from release 4.1's 44.22 mW and states
       that the limit is 56 + 13.2 mW for this reason.
     - sign-off power on ``test=workload`` of release 5.0 (open)
   * - N5
     - ``command_valid`` keeps 29.9 ps of slack under its settling bound of
       403 ps in release 4.1's final layout (318.6 ps to
       ``u_engine_control.built_count[0]``, settling 489.9 ps against the
       430 ps minimum). Its path to ``u_update_port.update_ready`` (265.8
       ps, 48.7 ps of slack) met only after release 4.1's ECO moved the
       register. The plan put the crossings in the west strip (y up to
       86 um) and gave engine_control no region, while ``update_ready``
       stands under its pin at about (3.7, 160). With the engine control in
       the refit region its registers lie about 186 um from
       ``update_ready``, and about 90 um more wire on either side costs 30
       to 45 ps at SS.
     - medium
     - The plan places the engine control's state, start and built_count
       registers and the clk end of the command crossing in the north-west
       near
       ``update_ready``, and moves ``command_valid`` to the centroid of
       its loads after global placement (section Standard-cell regions of
       release 5.0). Trial C kept the bound without either, so neither was
       applied. The engine control's inputs from the refit and rebuild
       regions then run about 200 um, and ``refit_done`` returns to the
       scheduler through ``rebuild_start`` in the same cycle, so the section
       lists those paths among the longer wires.
     - the settling bound of ``command_valid`` at global route of trial C,
       +55.0 ps to ``built_count[3]`` with the placer's own placement, so
       the north-west region and the move were not needed (run record
       *Release 5.0 trials*); ``make report-settle`` and ``make
       report-mtbf`` on the final layout (open)
   * - N6
     - ``node_ready`` is the one north input that does not go straight into
       a flop. It passes about 0.35 ns of the FIFO's pop and fill logic
       within the block's 403 ps. Its pin at x 247.07 lies 134.4 um from
       the farthest load, the load enable of ``node_box[0]`` under x
       112.67, against 102.3 um in release 4.1, which adds about 16 ps of
       wire and 7 ps of drive. The plan did not list the path.
     - medium
     - The section lists the path and its budget among the longer wires.
       The RTL is not changed now, since a change alters the 512 netlist.
       Should the timing at placement show the path short, the FIFO
       computes its pop and fill for both values of ``node_ready``, so that
       ``node_ready`` drives only the last 2:1 select.
     - timing of ``node_ready`` in trial C: +32.9 ps to ``record_ready``
       at placement before repair, and every endpoint +23.6 ps or more at
       global route, so the RTL is unchanged (run record *Release 5.0
       trials*)
   * - N7
     - Between the channels the south row has stretches of 35.6 um without
       rows (x 52.83 to 88.43, 97.07 to 132.67, 141.31 to 176.91 and 185.55
       to 221.15). On the centred 10 by 8 spare grid the columns at x 112.6
       and 161.7 fall there in the four grid rows over the south row, 15.5
       and 15.2 um from the nearest channel and beyond the 13 um search
       radius (eight points). The plan did not say whether they are dropped
       or moved.
     - low
     - The section states the flow's rule, kept from release 3.0. A point
       with no free spot within 13 um takes the nearest one within three
       times that radius (39 um), and only a point with none there is
       dropped and counted. These eight points move to the nearest free
       rows.
     - the floorplan stage of trial C placed all 80 base clusters (1,273
       spare cells, no point dropped); ``checks/spares.py`` (count and
       reach) on release 5.0's final layout (open)
   * - N8
     - The outline was said to step by two rows in height and three sites
       in width. Two rows are 0.54 um, and 3:2 then needs a width step of
       0.81 um, which is 15 sites.
     - low
     - The section gives 15 sites. The outline's figures (4,545 sites by
       606 rows, 303 steps each way) were already on that grid.
     - reading
   * - N9
     - The plan gave no tree cost or rebuild bound for root counts 513 to
       1,024.
     - low
     - No change. The section's tables of the tree cost of a BUILD of 1,024
       and of the worst-case rebuild cycles carry rows for 513 and 1,024
       (commit 778a910), and both scripts, run again, print the same
       figures.
     - ``model/rebuild_bound.py --instances 1024``,
       ``model/tree_cost.py --instances 1024``, the model's cases at 1,024,
       ``build1024_cycles`` of ``test=workload`` and ``test=build``
   * - N10
     - Release 4.1's text is false at 1,024. Split choice says that the
       depth is counted in 3 bits and that L is at most 7, and Subtree
       rebuild that nine entries suffice. The stack holds at most
       floor(log2(n0 / 3)) entries, 7 at 512 and 8 at 1,024, so 10 and 11
       entries are safe.
     - low
     - Both sections give their rules for both sizes through
       ``DEPTH_BITS`` and ``STACK_DEPTH``, with the stack bound.
     - ``test=build`` (L = 8 at 513 and 1,024), ``test=streams`` (balanced
       BUILD of 1,024, stack 8 deep), ``test=lopsided`` at 512 (stack 7
       deep), model tests ``test_balanced_build_of_1024_fills_the_stack_to_8``
       and ``test_lopsided_build_of_512_fills_the_stack``
   * - N11
     - The plan gave a kind-1 record's index and leaf word at 1,024 but not
       its other fields, so a bench written from it could take any value
       in ``node_links[23:0]`` and ``node_box[95:32]``.
     - low
     - The section and *Daleth-BVH interface* state that both read 0, as
       ``node_links[21:0]`` and ``node_box[95:32]`` do at 512.
     - every record compare at 1,024 (``test=build``, ``test=holes``,
       ``test=workload``), which checks each kind-1 record in full against
       the reference model's zeros, model test ``test_words_at_1024``
   * - N12
     - The review's case of a record at index 1,022 can't occur. In every
       tree of N instances slot N - 2 is the hole of the last pair, so at
       N = 1,024 slot 1,022 is always a hole and no record carries index
       1,022.
     - low
     - The case is slot 1,021 over leaf position 1,023
       (``tests/cases/large/holes.txt``), and the section gives kind-0
       slots up to N - 3.
     - ``test=holes``, model tests ``test_build_at_1024_is_consistent``
       (slot N - 2 a hole at N = 3, 4, 513 and 1,024) and
       ``test_large_cases_replay`` (no record names slot 1,022)

The final layout of release 5.0 (``build/release50``, as the root's flow
builds it) was then reviewed by one reviewer who had no part in it, against
the budgets of the specification's section Release 5.0 and at the limits:
scan shift, SS and FF in both modes, and each reset alone in mid-traffic
(L50-1 to L50-11).
The review read the derivative's section of the specification with the
interface's timing of a command, the run record *Release 5.0 trials*, the
README, the three constraint files, the floorplan, pin and grid scripts with
the floorplan log and the bump feed points, the clock-tree script, its
reports and the final pictures, the stage logs from placement to the final
views, the ECO script and its items, and the sign-off run's report and its
bench, gate-level, timing, power and drop logs. That run ended ``FAIL`` on
``record`` alone. The review ran timing probes on ``6_final.odb`` with its
extracted parasitics in all four scenes, the recipe of ``make check-race``
with four simulator runs at a time (6,960 trials in 329 s, ``PASS``), the
scan shift check on a netlist written from ``6_final.odb`` (8 of 8 chains,
11,276 flops, ``PASS``), the reset check (3 of 3 views, ``PASS``), ``make
check-floorplan`` (0 failures), the checks of SLVT share (9.6 %), slice
registers (528 at 0.000 um), spare cells (0 of 13 rules broken) and decap
fill (94.3 % of the free rows), the failure-rate report (3.57e8 years for four
copies at SS), and ``test=reset_clk`` (seeds 11 and 12), ``test=reset_ahb``
(13 and 14), ``test=reset_both`` (15) and ``test=reset_full`` (16) at 1,024
instances on the RTL, 6 of 6 passing. It did not run any layout stage or
sign-off, and did not review DRC and LVS beyond sign-off's verdicts, the
equivalence, coverage and mutant checks, the hand-off views and timing
models, or the 512 configuration. It did not compare the crossing's hold
cells with release 4.1's layout, and no run record of release 5.0's
sign-off existed when the review was made.

Found sound were the outline and the macro places and orientations of the
specification's tables, the 241 north pins in order, the channels, the grid
with 20 VDD and 12 VSS bumps (sign-off drop 0.51 % and 0.56 %, worst at the z
bin macro), power on the workload (62.50 mW against 69 mW), setup at SS
(+47.6 ps in sign-off, +40.6 ps in the flow's timer), every SRAM and unit
clock gate enable (+290 ps or more at SS), ``node_ready`` (+55.4 ps to
``node_box[11]``), the north port registers' clock skew (29.7 ps against
41.65 ps), the settling bounds (``command_valid`` 544.0 ps against 430 ps),
``scan_en`` with its case value lifted in shift mode (+5,134 ps, about 560 ps
from the pin to the farthest scan enable), the detailed route (no violation
left) and the ECO, which resized 44 cells and added 23 hold cells.

.. list-table:: Findings of the release 5.0 layout review
   :header-rows: 1
   :widths: 6 24 26 7 19 18

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L50-1
     - Shift mode times hold between clk and hclk as one clock, also into
       functional D inputs that carry no shift data. The tree stage read
       -268.8 ps of hold in shift mode at SS before repair (141 endpoints),
       and the repair put four to six delay cells on each of the 21 paths
       from the command fields and six on the request toggle's path into
       the clk end of the command crossing. At SS these paths take 527.7 to
       670.6 ps of the crossing bound of 833 ps (``ratio[0]`` +145.5 ps, the
       toggle 594.8 ps and +236.6 ps).
     - At SS the toggle reaches its first stage after a clk edge that comes
       35 to 174 ps after the accepting hclk edge (the race check's phases
       659 to 798), so the command is taken one clk edge later and
       ``update_ready`` falls on the fifth clk edge, which *Daleth-BVH
       interface* allows only when the first synchronizer flop resolves
       late. The take edge is 1,876 ps after the accepting edge at phase
       625 and 2,675 ps at phase 659, and at FF it moves one edge later
       from phase 764. Without the delay cells the toggle's path is about
       100 ps, and clk's insertion, 240 ps more than hclk's at SS, would let
       the first clk edge after the hclk edge take it.
     - medium
     - Needed: shift mode keeps its hold check between the clocks only on
       the scan path (the SI pins and the lockup latch), with a written
       reason, and the layout is repaired again. Otherwise the interface
       must state the later edge.
     - ``make check-race`` (run) shows the take edges per phase. No check
       fails on the later edge, since no bench run uses the layout's
       delays, so it is not covered
   * - L50-2
     - The stage reports of the flow and the table of runs read only the
       path groups ``clk`` and ``hclk``. The crossing and reset bounds
       (``set_max_delay -ignore_clock_latency``) fall in the timer's
       ``path delay`` group and the asynchronous reset checks in
       ``asynchronous``, so no stage report shows them.
     - On the final layout the ``path delay`` group keeps +102.6 ps at SS
       (``scan_in[0]`` to ``hrdata[29]``'s scan input) and +145.5 ps on
       ``ratio[0]``, and ``asynchronous`` +774.5 ps. A layout that broke the
       crossing bound would still read clean in every stage report.
     - low
     - Needed: the stage report lists every path group.
     - sign-off ``slack`` and ``exceptions`` (pass in the run reviewed,
       read), timing probes (run). The flow's reports: not covered
   * - L50-3
     - Hold at FF is +8.6 ps in sign-off, below the flow's 10 ps repair
       margin (+10.15 ps in the flow's timer), at instance bank 3's
       ``wd_in[32]``. That macro's clock leads its write-data register by
       only 4.2 ps at FF. On the final clock report the instance and leaf
       banks lead the registers' mean by 23.5 to 28.7 ps at SS, against the
       40 ps that the tree stage aims for at placement.
     - None fails. The figure rests on the typical-only view's flat 50 ps
       hold time, so it is an estimate, and a hold time 8.6 ps longer at FF
       would fail.
     - low
     - None now. The README should give the figure as an estimate.
     - sign-off ``slack`` (hold at FF, pass, read)
   * - L50-4
     - The documents describe the superseded tree. The specification's
       Clock trees and the run record give the macro gates' climb an 80 um
       reach, where the tree stage climbs 200 um. The README still says four
       macro clocks lead by less than 40 ps, instance bank 2 lags, and 1,353
       hold cells, and that release 5.0 is laid out through global routing.
     - The final layout has 875 hold cells, and every macro clock leads the
       registers' mean at both corners.
     - low
     - Needed: the documents take the final layout's figures.
     - reading
   * - L50-5
     - Sign-off of the final layout ends ``FAIL`` because ``record`` finds
       no row for ``daleth_bvh_large`` in ``runs/signoff.csv``. Every other
       check passes or does not apply (``antenna``, ``frozen``,
       ``rebuilt``, ``levels``, ``faults``).
     - The run reviewed was made without ``--record``.
     - medium
     - Needed: a recorded run, with its row committed.
     - sign-off ``record`` (read)
   * - L50-6
     - Scan shift.
     - None found. Eight chains of 1,409 and 1,410 flops shift on the final
       netlist, chain 0 with one lockup latch. Shift hold in sign-off is
       +8.6 ps at FF, on the macro input of L50-3, and the worst scan input
       keeps +10.06 ps in the flow's timer. Shift setup keeps +4,790 ps or
       more.
     - none
     - None.
     - ``make check-scan`` recipe and timing probes (run), sign-off
       ``slack`` (read)
   * - L50-7
     - Setup and hold at SS and FF in both modes.
     - None found beyond L50-3. Setup +47.6 ps at SS and +175.1 ps at FF,
       hold +25.8 ps at SS and +8.6 ps at FF in sign-off. The flow's timer
       reads setup at SS 7.0 ps lower and hold at FF 1.5 ps higher.
     - none
     - None.
     - timing probes (run), sign-off ``slack`` and ``corners`` (read)
   * - L50-8
     - ``rst_n`` alone in mid-traffic.
     - None found. ``rst_n`` falls in the update stream and in a BUILD in
       ``test=reset_clk`` (seeds 11 and 12), and its first stage leaves
       746.0 ps to settle at SS against 430 ps.
     - none
     - None.
     - bench ``test=reset_clk`` and ``test=reset_full`` (run), sign-off
       ``gatesim`` on the final netlist and the final stage's settling
       report (read)
   * - L50-9
     - ``hresetn`` alone in mid-traffic.
     - None found. The race check gave every start its written fields over
       3,528 trials at SS and 3,432 at FF, with ``command_valid`` unknown
       for falls 61 to 84 ps after the take edge at SS. ``test=reset_ahb``
       passes seeds 13 and 14, and the asynchronous reset checks keep
       +774.5 ps.
     - none
     - None.
     - ``make check-race`` and bench ``test=reset_ahb`` (run), sign-off
       ``gatesim`` on the final netlist (read)
   * - L50-10
     - Power grid and drop.
     - None found. The M5 to M6 vias removed at the x bin macro's edges
       (six arrays) leave the drop at 0.51 % on VDD and 0.56 % on VSS.
     - none
     - None.
     - sign-off ``grid`` and ``ir`` (read)
   * - L50-11
     - Four-state reset of the final netlist.
     - None found. Every control output is known after reset on the RTL,
       the synthesized netlist and the final netlist.
     - none
     - None.
     - ``make check-reset`` recipe (run)

After the review, L50-1 was fixed at its cause. Shift mode now gives the D
pins of the other clock's registers no hold check between clk and hclk, as
functional mode does, while the scan inputs and the lockup latch keep theirs
(``constraints/shift.sdc``). ``make check-shift-crossings`` lists those pins
on the final layout, 33 scan flops' D pins and three synchronizer first
stages, and fails when a first stage is left off its list. The layout was
rebuilt from the tree stage: the crossing paths carry no delay cells, the
hold cells fell from 875 to 765, and the race check passed 7,008 trials at SS
and FF. L50-5 was closed by run ``release50_record``, whose row is in
``runs/signoff.csv``, and L50-4 by the specification, the run record
*Release 5.0 sign-off* and the README, which now give the release layout's
figures. L50-2 stays open: the stage reports still read only the ``clk`` and
``hclk`` groups, and sign-off's ``slack`` and ``exceptions`` judge the
crossing and reset bounds. L50-3 stands as an estimate: hold at FF is +8.9 ps
in ``release50_record``, on instance bank 0's ``wd_in[37]``, on the SRAM's
typical view.

Release 5.1
===========

Release 5.1 closes the findings that the reviews of releases 4.1 and 5.0 left
open (*Daleth-BVH specification*, section Release 5.1, the review findings
closed). Each was closed at its cause, as the table below gives.

.. list-table:: Findings of earlier reviews closed in release 5.1
   :header-rows: 1
   :widths: 8 30 34 28

   * - ID
     - Cause
     - Fix
     - Covered by
   * - L2
     - The engine rule judged a write that it predicts the registers refuse
       only by ``update_ready`` staying high, and no run wrote a command that
       the engine takes, or an unknown code, in the release tail.
     - The rule reads COMMAND back after every watched write, and the read
       must hold the write's code or the value that the write found.
       ``refused_tail_refit`` writes COUNT in the tail and then a BUILD and
       a REFIT that are taken, an unknown code, and a REFIT behind an armed
       BUILD.
     - ``make check-tail-refit`` and sign-off's run ``refused_tail_refit``
       (taken 4, unknown code 1, armed 1, records left 3); self-test cases
       ``tail_refit_loaded_command`` and ``tail_refit_command_swapped``
   * - L3
     - A verdict still open when ``hresetn`` fell or the run ended was
       dropped without a message.
     - Either now fails (``COMMAND not read back before hresetn fell``,
       ``COMMAND not read back when the run ended``). ``rst_n`` cuts only the
       sampling window, since COMMAND keeps its value, and the read back then
       judges the write.
     - self-test cases ``tail_refit_reset_before_read`` and
       ``tail_refit_unread_command``; ``refused_tail_refit`` reaches the cut
       window, ``reset_ahb`` the unread predicted verdict 16 times
   * - L4
     - ``refused_tail_refit`` fixed the registers' verdict before the
       release tail, so only ``reset_transfer`` at 0.833 ns reached K1's
       timing, in 9 of 30 seeds.
     - Twelve rounds hold a REFIT's last record through ``hresetn`` and let
       it go from 6 clk cycles before the rise to 5 after. A run without a
       tail REFIT accepted with the engine finishing inside the tail fails,
       and ``make check-tail-refit`` requires one in every run.
     - ``make check-tail-refit`` (3 or 4 of 12 rounds in each of 6 runs at
       0.833 and 0.909 ns, at 1,024 and 512 instances); self-test cases
       ``tail_refit_late_idle`` and ``tail_refit_late_idle_unchecked``
   * - L7
     - The fall of the hclk copies of ``hresetn`` and ``rst_n`` reaches
       synchronously reset AHB registers and the delayed reset's first stage
       through logic at any time against hclk. They could go metastable while
       the bus reads them under ``rst_n`` alone, or while the field registers
       still take them, and no bound, report or failure rate covered them.
     - ``make check-reset-copies`` lists every register behind an
       asynchronously asserted copy from the final netlist (70). Three are
       cleared by the same fall, ``done`` is held and ``hrdata[31:0]`` kept in
       reset, as the specification now states, and the 32 others are bounded
       like first stages (550 ps minimum, 833 ps bound) with their own rows
       in the failure rate. ``hrdata`` and ``hreadyout`` get the settling
       time at their ports as well (finding L51-1). No RTL change.
     - ``make check-reset-copies`` (self-test case ``reset_copies``),
       ``make report-settle``, ``make report-mtbf``
   * - L9
     - ``command_valid``'s bound was set from the register alone, so it also
       held the path to the next scan flop's SI, which functional mode never
       selects.
     - Where a register also drives a scan input, a lockup latch or a port,
       its bound runs through its functional loads only, with the reason in
       ``constraints/settle.sdc``.
     - ``make report-settle`` (``bound 403.0 ps covers 19 of 19 functional
       paths``, no scan path bounded)
   * - L50-2
     - The stage report read the groups ``clk`` and ``hclk`` by name.
     - It lists every path group that the timer has, in every scene, and
       stops on a group that ends paths but would go unreported. ``make
       check-slack`` judges the reports after each stage's repair and fails
       on negative slack in any group.
     - run record *Release 5.1 stage reports*: release 5.0's final layout
       with the hclk to clk bound tightened to 250 ps reads ``path delay``
       -23.40 ps over 3 ends, where the old report read clean; self-test
       cases ``stage_slack`` and ``stage_slack_tight_crossing``
   * - L50-3
     - Seven SRAM clocks led their registers by only 14 to 21 ps at FF once
       routed, and instance bank 0 its write data register by 3.5 ps.
     - The ECO takes the buffer out behind their clock gates and sizes each
       gate to ICGx4, so they lead by 2 to 3 ps more at FF, with no hold
       cell added.
     - sign-off ``slack`` on release 5.1 (hold at FF)

Review of release 5.1
---------------------

One reviewer who had no part in the changes read the diffs of release 5.1
against release 5.0 (constraints, flow, checks and bench), the RTL of the AHB
slave, section Resets of *Daleth-BVH specification* and sections AHB-Lite
slave and Resets of *Daleth-BVH interface*, on copies of release 5.1's and
release 5.0's final layouts. The reviewer ran the reset copy check and an
independent list from the timer's fanout of every reset copy and both reset
ports, the settling report with two bad inputs of its own, timing probes at
SS, TT and FF, ``make check-tail-refit``, 48 reset and tail runs with seeds 11
to 14 at 0.833 and 0.909 ns, eight self-test cases and two bench patches of
their own, and read the report of run ``release51_first``. The cases worked
through were each reset alone and both together in mid-traffic, the release
tail at both clk periods, scan shift, SS and FF, and the check's list against
the netlist.

.. list-table:: Findings of the release 5.1 review
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L51-1
     - The reset copy check called ``hrdata[31:0]`` and ``hreadyout``'s
       port path harmless only by declaring those ports unsampled while
       ``hresetn`` is low. *Daleth-BVH interface* lets a master outside
       ``hresetn`` present transfers then. A read address phase sampled on
       the edge that the fall of ``hresetn`` meets can leave ``hreadyout``
       metastable, and a read in its wait state can return a partly loaded
       ``hrdata`` as OKAY data. No bound held their port paths to a settling
       time.
     - medium
     - The maximum output delay of ``hreadyout`` and ``hrdata*`` is the
       master's 2.2 ns plus the hclk minimum of 550 ps, so the master's
       capture leaves their registers 985.6 ps or more at SS. The reset copy
       check takes no port as unsampled, and the failure rate has rows for
       the 33 registers. The interface gives the second edge and the
       undefined read value. No functional change.
     - ``make report-settle`` (self-test case ``settle_port_budget``),
       ``make check-reset-copies`` (33 registers open without the port
       budget), ``make report-mtbf``
   * - L51-2
     - The settling bounds of ``command[1:0]`` and ``request_toggle`` were
       set from the register, which outranks the hclk to clk crossing bound
       set from the clock, so their paths into clk were timed with clock
       latency and the toggle's could take about 1,031 ps of datapath where
       the crossing allows 820.
     - medium
     - Every settling bound ends at its register's own clock, and all 23
       hclk to clk paths are under the crossing bound again (571.5, 609.5 and
       718.0 ps of slack at SS). The settling report leaves paths into the
       other clock out, and fails where a settling bound takes one.
     - ``make report-settle`` (self-test case
       ``settle_crossing_bounded``), sign-off ``crossings`` and ``slack``
   * - L51-3
     - A watched write of the value that COMMAND already holds, whose window
       ``rst_n`` then cut, was left without a verdict and without a message.
     - low
     - The rule reports it as its own outcome, undecidable, since accepted
       and refused read the same, and a read-back write left with no verdict
       fails at the next watched write, at ``hresetn`` and at the run's end.
       ``refused_tail_refit`` gains a round that reaches it in every run.
     - ``make check-tail-refit``; self-test cases
       ``tail_refit_undecided_dropped``, ``_unchecked``, ``_before_reset``
       and ``_next_write``
   * - L51-4
     - The checks ``REFIT accepted before update_ready rose`` and the
       STATUS check after an unknown command were never seen to fail.
     - low
     - Each has a bad input that reaches it first: a bench that notes
       ``update_ready``'s rise late, and registers that leave
       STATUS.refused unset for an unknown code.
     - self-test cases ``tail_refit_late_rise`` and
       ``tail_refit_unknown_unflagged``
   * - L51-5
     - The seven SRAM clock pins driven from an ICGx4 switch in 41 to 42 ps
       at TT (19 to 20 ps before) and 62 to 64 ps at SS. The SRAM views'
       setup and hold tables are flat, so a real macro whose hold grows with
       the clock slew could lose part of the 2 to 3 ps that the ECO won.
     - low
     - None in the block. *Daleth-BVH integration notes* asks the chip to
       recheck those inputs against the real macros' views.
     - not covered
   * - L51-6
     - Sign-off's least hold at FF is +9.3 ps at
       ``u_refit_engine.result_box[25]``'s scan input, under the repair's
       10 ps, where the flow's timer reads 10.05 ps, as in release 5.0.
     - low
     - None in the layout. The documents give hold at FF as +9.3 ps at a
       scan input and +12.0 ps or more on the SRAM inputs.
     - sign-off ``slack`` (read)
   * - L51-7
     - The three AO32 ends that the settling report leaves out are not a
       loop break. Each has an input tied by a revision-bit tie cell, whose
       constant disables the arcs that the bounded paths would take. A
       metal-only change of that bit makes them live, and the same bounds
       then time them.
     - none
     - The explanation stood in no document. None needed.
     - the settling report's list of ends left out
   * - L51-8
     - Run ``release51_first`` failed ``record`` alone, since
       ``runs/signoff.csv`` held release 5.0's counts of exceptions and
       excepted endpoints.
     - low
     - The figures are recorded from the release layout by run
       ``release51_record``, and the release notes give the new counts with
       their reason.
     - sign-off ``record``

Found sound were the reset copy check's list, which the timer's own fanout
from all three copies and both reset ports matched register for register, the
held register ``done``, the bounds behind the hclk copy of ``rst_n``, the new
bounds on release 5.1 (2,788 ps or more at SS), L9 in both directions with
``constraints/shift.sdc`` unchanged, the ECO's hold on the SRAM inputs (12.04
ps or more in sign-off, against +8.9 ps in release 5.0), the release tail at
both periods, the stage reports and the eight self-test cases. Not checked
were metastability itself at gate level, ``make checks``, ``make
check-selftest`` with its race case, ``make report-mtbf``, ``make equiv``,
the 512 configuration and release 5.0's rebuild byte for byte. The release
runs of run record *Release 5.1 sign-off* cover all but the first and the 512
configuration, whose bench runs in ``make check-tail-refit`` and CI.

After the review, L51-1 to L51-4 were fixed at their cause and L51-8 by the
record run. L51-5 and L51-6 stay open as written in the README, and L51-7
needed no change. The constraints of L51-1 and L51-2 change no cell or wire,
and the ECO rebuilt the same layout (DEF 7091154d, GDS 0c2c0cbe).
