=========================
Daleth-BVH design review
=========================

The plan was reviewed twice. The first review (R1 to R9) came before any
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

The platform's fakeram simulation models OR a write into the old word, and the
fakeregfile model's pins match neither its LEF nor its Liberty. This is no
fault of the plan. The SRAM wrappers use the project's own models with the
LEF's pins.

The run ``test=workload`` gives the sustained frames and the activity for
power, ``test=edges`` the limits of N, coordinates and ratio, and
``test=backpressure`` stalls ``node_ready`` in every phase.
