==========================
Daleth-BVH release notes
==========================

Each release of Daleth-BVH is identified by the commit of its layout sources,
its run of the sign-off command and the value that the ID register reads. The
main branch of the repository holds all three. Releases 1.2, 2.0 and 2.1 read
the same ID, because the chip, not the block, tells its speed bins and power
grades apart. Release 2.2 changes the function and reads revision 0x22, and
release 3.0, a new layout of the same function for a smaller partition, reads
the same, as do release 4.0, its 1.2 GHz grade, and release 4.1. Release 5.0,
the large-scene derivative, is another part and reads 0xDB7F_5003, as does
release 5.1. Releases 5.2 and 4.2 change the function of engine_reset and read
0xDB7F_5203 and 0xDB7E_4203.

.. table:: Releases

   =======  ==============  =====================  ===========  =====================================================
   Release  Layout sources  Sign-off run           ID           Layout
   =======  ==============  =====================  ===========  =====================================================
   5.2      d38e4ca         ``release52_signoff``  0xDB7F_5203  release 5.1 with a metal-only ECO: engine_reset set
                                                                for an ``rst_n`` that falls after the registers leave
                                                                ``hresetn``, revision 0x52
   5.1      8275b94         ``release51_signoff``  0xDB7F_5003  release 5.0 with an ECO on its final layout that
                                                                clocks seven SRAMs earlier, settling bounds behind the
                                                                reset copies, full stage reports and the bench's
                                                                engine rule mended
   5.0      50b9e93         ``release50_signoff``  0xDB7F_5003  the large-scene derivative: release 4.1's function
                                                                for 1,024 instances with seventeen macros, laid out
                                                                anew in an outline of 41,943 um2 with a 3:2 core
   4.2      55838f7         ``release42_signoff``  0xDB7E_4203  release 4.1 with the same metal-only ECO, revision 0x42
   4.1      e590785         ``release41_signoff``  0xDB7E_2203  release 4.0 with an ECO on its routed layout that gives
                                                                ``command_valid`` its settling time, and the bench's
                                                                engine rule mended for the release tail
   4.0      4554206         ``release40_signoff``  0xDB7E_2203  the 1.2 GHz grade: release 3.0's function, outline and
                                                                pins with clk at 1.2 GHz and hclk at 300 MHz, laid out
                                                                anew from release 3.0's scripts
   3.0      94956a2         ``release30_signoff``  0xDB7E_2203  the compact derivative: release 2.2's function on all
                                                                layers in 24,914 um2 with a 3:2 core, the same pins
                                                                on the same edges in the same order
   2.2      ce3489f         ``release22_signoff``  0xDB7E_2203  release 2.1 with a metal-only ECO: 9 spare cells
                                                                rewired, no base cell changed, and the command fields
                                                                no longer race ``hresetn`` (finding G3)
   2.1      3a2f0a3         ``release21_signoff``  0xDB7E_1203  the 1.1 GHz grade at lower power: release 2.0's
                                                                function with gated SRAM clocks on all layers, in
                                                                release 2.0's outline and pins
   2.0      4569a26         ``release20_signoff``  0xDB7E_1203  the 1.1 GHz grade: release 1.2's function on all
                                                                layers, in release 1.2's outline and pins
   1.2      7642a6e         ``release12_signoff``  0xDB7E_1203  release 1.1 with a metal-only ECO: 27 spare cells
                                                                rewired, no base cell changed
   1.1      7e86952         ``release11_signoff``  0xDB7E_1103  all layers: spare cells, decap fill, post-route hold
                                                                ECO
   1.0      0e5c53a         ``release_signoff``    0xDB7E_0103  first release
   =======  ==============  =====================  ===========  =====================================================

The releases are listed below, newest first. How each older release is
rebuilt is described under `Frozen trees of the older releases`_.


Releases 5.2 and 4.2
====================

Release 5.2 is release 5.1, and release 4.2 is release 4.1, with engine_reset
set for every ``rst_n`` that falls after the edge on which the registers leave
``hresetn`` (*Daleth-BVH specification*, section Releases 5.2 and 4.2,
engine_reset after hresetn). Each is a metal-only ECO on its predecessor's
final layout, so the placement, clock trees, outline and pins are unchanged,
and the ID's revision moves to 0x52 and 0x42. Runs ``release52_signoff`` and
``release42_signoff`` pass the sign-off command (run record *Releases 5.2 and
4.2 sign-off*). The releases are not signed off while the misses in
``tb/pending`` stand (`Open items`_ below).

What changes
------------

- STATUS.engine_reset sets for an ``rst_n`` that falls between the edge on
  which the registers leave ``hresetn`` and the next, which releases 5.1 and
  4.1 missed.
- ID reads 0xDB7F_5203 at 1,024 instances and 0xDB7E_4203 at 512.
- The flag's flop takes its new input in metal: one pin moved in each
  release, with the changed revision bits on the spare tie cells beside them.
  Release 5.2's change list routes 4 nets again and release 4.2's 6, with no
  cell added, moved or resized and no DRC marker.
- The bench test ``engine_reset_edges`` (in the run ``test=reset_clk``) sweeps
  the fall of ``rst_n`` across the release of ``hresetn`` in half hclk
  periods, and ``make check-engine-reset`` runs it alone.

Figures
-------

.. table:: Figures of releases 5.2 and 4.2 (runs release52_signoff and release42_record)

   ===============================  ===========================  ===========================
   Figure                           5.2                          4.2
   ===============================  ===========================  ===========================
   clk setup at SS                  +46.0 ps                     +33.3 ps
   hold at SS, FF                   +22.0 ps, +9.3 ps            +11.3 ps, +9.0 ps
   power at TT, leakage             62.49 mW, 2.31 mW            44.22 mW, 1.39 mW
   static IR drop, worse rail       0.56 %                       0.77 %
   cells of the reference           50,994                       44,916
   synthesis
   nets routed again, spares used   4, one TIEHI                 6, one TIELO and one TIEHI
   coverage, lines and branches     98.3 %, 97.7 %               98.3 %, 97.6 %
   mutants caught, all and control  27 of 30, 18 of 20           29 of 30, 20 of 20
   engine_reset_edges rounds        20 of 20                     20 of 20
   ===============================  ===========================  ===========================

Open items
----------

- The dies stay 1.487 (release 5.2) and 1.483 (release 4.2) wide for 1 high
  and the starting utilization 60.83 % and 67.04 %, which miss the sheet's
  3:2 and 54 %. Both stand in ``tb/pending``.
- Every open item of releases 5.1 and 4.1 below stays open.


Release 5.1
===========

Release 5.1 is release 5.0's function, clocks, outline and pins with the
findings that the reviews of releases 4.1 and 5.0 left open closed at their
cause (*Daleth-BVH design review*, Release 5.1). Its layout is an ECO on
release 5.0's final layout (``flow/lead_eco_items.txt``), and release 5.0
builds byte for byte from its frozen tree ``releases/5.0``. The RTL is
release 5.0's, and the ID stays 0xDB7F_5003. Run ``release51_signoff``
signs it off (run record *Release 5.1 sign-off*).

What changes
------------

- The SRAM clocks of the four instance banks, the second leaf bank and the
  first two link banks lead by 2 to 3 ps more at FF. The ECO takes out the
  BUFx12 behind each of their clock gates and sizes the gate to an ICGx4.
  Every SRAM input keeps about 11.5 ps of hold at FF by sign-off's measure,
  against +8.9 ps in release 5.0, with no hold cell added.
- Thirty-two hclk registers behind the asynchronously asserted reset copies
  get settling bounds and rows in the failure rate, and ``make
  check-reset-copies`` lists every register behind such a copy from the
  final netlist (70). ``hreadyout`` and ``hrdata``, which a master outside
  ``hresetn`` may sample while it is low, get the settling time at their
  ports: their maximum output delay is 2.2 ns plus 550 ps (*Daleth-BVH
  specification*, section Resets).
- Each settling bound covers its register's functional paths in its own
  clock alone, so ``command_valid``'s no longer holds its path to the next
  scan input and the crossings keep their own bound, and ``make
  report-settle`` shows that every such path, and no scan path, is bounded.
  The sign-off record counts 54 exceptions (22 in release 5.0), the settling
  bounds' by register.
- The flow's stage reports list every path group of the timer, ``path
  delay`` and ``asynchronous`` beside ``clk`` and ``hclk``, and ``make
  check-slack`` fails on negative slack in any group.
- The bench's engine rule reads COMMAND back after every watched write,
  fails a verdict that a reset or the run's end leaves open, reports a write
  of the held value whose window ``rst_n`` cut as undecidable, and
  ``refused_tail_refit`` reaches K1's timing in every run at both clk
  periods.

The bench
---------

The bench's diff against release 5.0 adds 441 lines and changes 10, and
removes no check, run or default. Each changed line keeps its check and
widens it.

.. table:: The bench's changes against release 5.0

   ================================================  ==========================================================
   Change                                            Why
   ================================================  ==========================================================
   the kept COMMAND value, the value that each       the read back of every watched write, also one that the
   watched write found, the reason of a predicted    rule predicts the registers refuse (L2)
   refusal, and ``read_back_command``, one rule for
   every read back: COMMAND holds the write's code
   or the value that it found
   ``reset_watch``: ``hresetn`` fails an open        an open verdict was dropped without a message (L3)
   verdict, ``rst_n`` cuts only the window; an open
   verdict at the run's end fails
   counters of the rule's 17 branches, printed at    which run reaches which branch can be read from the log
   the end of each run
   ``hold_last_record``, and ``node_ready`` low       holds a REFIT's last record at the port through
   while it holds the last record                    ``hresetn`` (L4)
   ``finish_in_tail_round``, 12 rounds from 6 clk    the engine finishes before, inside or after the release
   cycles before ``hresetn`` rises to 5 after        tail, which reaches K1's timing on every run (L4)
   ``tail_command_round``, 6 rounds that write       the rule's taken, unknown-code and armed branches, a write
   COUNT in the tail and COMMAND behind it           of the value held and a window cut by ``rst_n`` (L2, L3)
   ``refused_tail_refit`` runs its 6 rounds of       sign-off's bench reaches the new cases through its existing
   release 4.1, then the 12 and the 6, and fails     run, so the design file keeps its twelve runs
   with no tail REFIT accepted with the engine
   finishing inside the tail
   ``arm_operation`` keeps the armed command unless  a trial of ``reset_transfer`` arms its command after
   ``hresetn`` cleared it since the write            ``hresetn`` has cleared COMMAND
   the outcome undecidable for a write of the held   that write was left without a verdict (review finding
   value whose window ``rst_n`` cut, a seventh       L51-3)
   command round that reaches it, and a failure for
   any read-back write left without a verdict
   ================================================  ==========================================================

.. table:: Outcomes that the engine rule predicts for a watched COMMAND write

   ===========================================  ================================  ===========================================
   Case                                         Predicted                         Checked
   ===========================================  ================================  ===========================================
   unknown code, a command armed, or records    refused by the registers          no fall of ``update_ready`` in the window,
   left                                                                           and COMMAND reads the value that the write
                                                                                  found
   engine idle, BUILD or a REFIT that matches   taken, or refused by the          a fall on edge 4 and low to the window's
   ``tree_valid`` and N                         registers                         end, or no fall, and the read back agrees
   engine idle, REFIT with ``tree_valid`` 0 or  accepted and refused by the       low for exactly 2 clk cycles from edge 4,
   COUNT other than N                           engine, or refused by the         or no fall, and the read back agrees
                                                registers
   a write of the value that COMMAND holds      as above                          the shape alone
   ``rst_n`` inside the window                  as above                          the read back alone
   ``hresetn`` or the run's end before the      none                              fails
   read back of an open verdict
   ===========================================  ================================  ===========================================

``make check-tail-refit`` also requires a tail REFIT accepted with the engine
finishing inside the tail in every run, 3 or 4 of 12 rounds at 0.833 and
0.909 ns, at 1,024 and at 512 instances. Twelve new bad inputs of the
self-test fail the new checks of the bench, each in 6 of 6 runs (*Daleth-BVH design review*,
Release 5.1). Sign-off's bench, coverage (98.3 % of lines, 97.7 % of
branches) and mutants (27 of 30 and 18 of 20, the same five survivors as
release 5.0) are unchanged.

The layout
----------

The ECO starts from release 5.0's final database, takes the seven buffers out,
repairs hold on the extracted routes (no end needed a cell) and routes 23 nets
again. Setup stays +46.0 ps at SS in sign-off. The stages before it, and the
netlist, are release 5.0's, and their reports are in release 5.0's build
folder. ``make release51`` checks DEF 7091154d and GDS 0c2c0cbe.

Open items of release 5.1
-------------------------

- The hold cells stay release 5.0's 765, with their chains on scan inputs
  between neighbours on different clock leaves.
- Five mutants survive sign-off's draw, as in release 5.0.
- Hold at SRAM inputs rests on the SRAMs' typical views, so it is an
  estimate, and the seven SRAM clock pins that the ECO drives from an ICGx4
  switch in 41 to 42 ps at TT, which the views' flat tables can't charge
  (review finding L51-5).
- Sign-off's least hold at FF is +9.3 ps, at a scan input under the repair's
  10 ps, as in release 5.0 (L51-6).

Release 5.0
===========

Release 5.0 is the large-scene derivative ``daleth_bvh_large``: release 4.1's
function, units, interfaces, registers, clocks and modes for scenes of up to
1,024 instances. The RTL takes the instance count as the parameter
``INSTANCES``, and ``daleth_bvh_large`` instantiates ``daleth_bvh`` at 1,024
as ``u_bvh``. At 512 the same RTL is proved equal to release 4.1's final
netlist (``make equiv-release41``). Release 5.0 reads ID 0xDB7F_5003, a new
part number, because software must tell the COUNT range and the record's
width apart. Its limits are ``signoff/daleth_bvh_large.limits.toml``, and run
``release50_signoff`` signs it off (run record *Release 5.0 sign-off*).

What changes
------------

.. table:: Release 5.0 against release 4.1

   ==============================  ==========================  ==========================
   Item                            Release 4.1                 Release 5.0
   ==============================  ==========================  ==========================
   instances, COUNT                512, [9:0], reset 512       1,024, [10:0], reset 1,024
   ``update_index``,               9, 9 and 23 bits            10, 10 and 25 bits
   ``node_index``, ``node_links``
   record                          128 bits                    131 bits, same field order
   macros                          10                          17 (four banks of instance
                                                               boxes, node boxes and node
                                                               links, two leaf-order banks)
   SAH depth limit                 4 to 7                      4 to 8
   die                             192.24 x 129.60 um          249.75 x 167.94 um
   north pins                      237                         241
   ID                              0xDB7E_2203                 0xDB7F_5003
   ==============================  ==========================  ==========================

The refit keeps release 4.1's schedule of two cycles a slot, so a full refit
of 1,024 instances takes 2,086 cycles against the limit of 2,200. A
64-instance rebuild takes 2,021 cycles and a BUILD of 1,024 instances 42,318.
The sweep latency stays 12 cycles.

The layout
----------

The block is laid out anew in an outline of 41,943.0 um2 with a 3:2 core
(the die is 1.487 wide for 1 high), with the
fourteen store macros along the south edge and the three bin macros at the
north under their coordinates' pins. It starts at 60.83 % utilization. Three
changes to the scripts came out of the first routed layout, and one to the
constraints out of the layout review (*Daleth-BVH design review*, L50-1):

- the SRAM clock gates' feed may climb the tree to a driver 200 um away, so
  that every macro clock leads its registers, which cut the hold chains into
  SRAM inputs from 266 at global route to 10 in the final layout;
- a fourth hclk spare cluster serves the hclk registers away from the AHB
  slave;
- shift mode gives the crossings' functional D pins no hold check between the
  clocks, so the command crossing carries no delay cells, and ``make
  check-shift-crossings`` lists those pins;
- the settling report and the race check find their registers under the
  wrapper's instance name.

The post-route ECO (``flow/eco_items.txt``) resized 53 cells and added 28 hold
buffers on the routed database. No RTL change was needed after the freeze at
commit 091883b. The README gives release 5.0's targets beside release 4.1's,
and *Daleth-BVH integration notes* what changes for the chip.

Open items of release 5.0
-------------------------

- 765 hold cells, 49 more than release 4.1's 716, mostly on scan-shift paths
  between chain neighbours on different clock leaves; the chains are not
  reordered after the tree stage.
- The flow's stage reports don't list the crossing and reset bounds
  (review L50-2), and hold at FF (+8.9 ps) rests on the SRAMs' typical views
  (L50-3).
- Five mutants survive sign-off's draw, four of which change no output
  (*Daleth-BVH design review*, Release 5.0).

Release 4.1
===========

Release 4.1 is release 4.0 signed off in full. Its function, clocks, outline,
pins and ID (0xDB7E_2203) are release 4.0's, under the same locked limits
``signoff/daleth_bvh_compact_1g2.limits.toml`` and configuration. It closes the
two findings that kept release 4.0 from a full sign-off (*Daleth-BVH design
review*, K1 and K2). Release 4.1 is signed off by run ``release41_signoff``
(run record *Release 4.1 sign-off*).

The bench
---------

Release 4.0's ``make check-fields`` failed ``test=reset_transfer`` at 0.833 ns,
because the bench expected the engine idle while it refused a REFIT written in
``hresetn``'s release tail. The design does what *Daleth-BVH interface*
states, so the RTL is unchanged and the bench's engine rule is mended. The
bench differs from release 2.2's in the engine rule and the new test alone.

.. table:: The bench's changes against release 2.2's bench

   ============================================  ==================================================================
   Change                                        Why it is there
   ============================================  ==================================================================
   the refusal's two cycles and a window of      the rule samples ``update_ready`` on the clk edges after a COMMAND
   8 clk edges after a write                     write and compares the whole shape with its prediction
   the watched write's state and the functions   predict, sample and judge one write at a time
   that predict, sample and judge it
   the clk monitor's engine rules                step the window on each edge, drop the watch under a reset, whose
                                                 own rules then apply, and keep the idle check off only on the
                                                 window's edges, which the window checks itself
   a hook after each finished transfer           a COMMAND write sampled after ``hresetn`` rose and before STATUS
                                                 has read busy 0 starts a watch, and the COMMAND read-back settles
                                                 the registers' verdict
   the engine-refused branch of arming a REFIT   it left the rule unknown until the next STATUS poll, and now times
                                                 the refusal
   a trial whose command was never taken         leaves the rule idle instead of unknown, so its tail REFIT is
                                                 watched too
   ``+late_sync``                                a fall on clk edge 5 is taken only in runs that can resolve the
                                                 first synchronizer flop late, which a run without cell delays
                                                 can't (review finding L1)
   the test ``refused_tail_refit``               reaches K1's outcome on every run
   ============================================  ==================================================================

.. table:: Outcomes that the engine rule predicts for a COMMAND write in the release tail or after it

   ==================================================  ======================================  ==========================================
   Case                                                Predicted                               Checked
   ==================================================  ======================================  ==========================================
   unknown code, or the engine still running           refused by the registers                no fall in the window, all 8 samples high
                                                                                               if the engine was idle
   engine idle, BUILD or a REFIT that matches          taken, or refused by the registers      a fall on edge 4 and low to the window's
   tree_valid and N                                                                            end, or no fall
   engine idle, REFIT with tree_valid 0 or COUNT       accepted and refused by the engine, or  low for exactly 2 clk cycles from edge 4,
   other than N                                        refused by the registers                then high, or no fall
   either of the two above, verdict unknown            both held                               the shape must match one exactly, and the
                                                                                               COMMAND read-back must agree with it
   ==================================================  ======================================  ==========================================

``refused_tail_refit`` runs six rounds. Each takes a REFIT and drops
``hresetn`` alone in the clk cycle after ``update_ready`` falls. A REFIT is then
sampled on tail edge 1, 2 or 3. In three rounds ``hresetn`` holds until the
REFIT has ended, so the registers accept the tail REFIT and the engine refuses
it with COUNT at 512, and the test fails unless all three get there. In the
other three the records are held, so the registers must refuse it. ``make
check-tail-refit`` runs seeds 1 to 3 at 0.833 and 0.909 ns in about 2 s, in CI
and in ``make checks``. The design file's list already holds the twelve runs
that sign-off allows, so sign-off's bench, coverage and mutants don't run it.

.. table:: Runs of the bench, field rules bound, simulator seed 1

   =================================================  ===========  ===========
   Run                                                0.833 ns     0.909 ns
   =================================================  ===========  ===========
   ``reset_transfer`` seeds 1 to 30, release 4.0's    9 fail       30 pass
   bench
   ``reset_transfer`` seeds 1 to 30, release 4.1's    30 pass      30 pass
   bench
   seeds with a tail REFIT accepted and refused by    30           30
   the engine
   of them after a taken trial command (K1's case)    9            0
   ``refused_tail_refit`` seeds 1 to 3                3 pass       3 pass
   =================================================  ===========  ===========

The rule is seen to fail on three bad inputs of ``make check-selftest-cases``
(21 of 21 pass): an engine that holds ``update_ready`` low for three cycles
after a refusal (``update_ready low while the engine is idle, 3 clk cycles
from edge 4``), one that doesn't lower it for a refused REFIT (``update_ready
did not fall for the REFIT that the engine refused``), and a command crossing
one cycle late (``expected a fall on edge 4``). Sign-off's mutants stay at 29
of 30 and 20 of 20, with the same survivor (the refit clock gate's enable stuck
at 1, which ``make check-gates`` catches), and coverage at 98.3 % of lines and
97.7 % of branches (run ``release41_bench``). ``tb/pending`` is empty.

The settling bound
------------------

The specification now states the failure-rate goal, four copies at 1,000
years or more at SS with 1,000 ``hresetn`` falls a second, and derives each
first stage's minimum settling time from the resolution constants of ``make
report-mtbf`` (*Daleth-BVH specification*, section Synchronizer settling
time): 430 ps for ``command_valid``. ``constraints/settle.sdc`` holds every
minimum in every later layout, ``make report-settle`` fails under it, and
``make report-mtbf`` fails under the goal. Both failed on release 4.0's layout
(279.6 ps, 8.07 years) and pass on release 4.1's (489.9 ps, 1.47e7 years).

The bound is closed by a scripted ECO on release 4.0's routed database
(``make settle``, then the repair of ``make eco``), because the miss lay in one
register's place: ``command_valid`` stood 120 um from the gates it feeds, and
its wire took 230 ps. The ECO moves it beside them and clocks it from their
leaf, which a new layout would have done at the price of every other cell.
Release 4.0's RTL and scripts are unchanged, apart from three item kinds that
the ECO script gained and release 4.0's list doesn't use, and ``make
release40`` rebuilds release 4.0 byte for byte before the ECO starts.
``frozen`` starts from release 4.0's final DEF and keeps its ports, pins, pin
order and outline, with no ``except``.

.. table:: Release 4.1 beside release 4.0

   =========================================  ==========================  ==========================
   Figure                                     Release 4.0                 Release 4.1
   =========================================  ==========================  ==========================
   setup at SS                                +42.9 ps                    +33.3 ps, on the settling
                                                                          bound
   hold at SS, FF                             +14.9 ps, +8.9 ps           +11.3 ps, +9.0 ps
   shift setup at SS                          +768.6 ps                   +768.4 ps
   ``command_valid`` settling, SS and FF      279.6 ps, 540.8 ps          489.9 ps, 641.9 ps
   other first stages, SS                     735.6 ps or more            the same
   four copies' MTBF at SS                    8.07 years                  1.47e7 years
   power at TT, leakage                       44.22 mW, 1.39 mW           44.22 mW, 1.39 mW
   IR drop VDD, VSS                           0.54 %, 0.77 %              0.54 %, 0.76 %
   skew, mean insertion at SS and FF          38.0 ps, 292 ps, 170 ps     the same
   hold cells, SLVT share                     716, 11.0 %                 716, 11.0 %
   frozen changes to ports, pins, order,      0                           0
   outline
   cells added, removed, resized, moved       (new layout)                2, 0, 18, 8
   overflow before detailed routing           none                        none, 9 and 71 nets rerouted
   =========================================  ==========================  ==========================

Refit takes 1,056 cycles, rebuild64 2,007 and build512 20,120, and the sweep
latency is 12 cycles, as in release 4.0. Spares (857, none used) and decap
fill (34,847 decaps before the ECO, no plain filler run left where a decap
fits) pass their checks. Sign-off's equiv and ``make equiv`` prove the final
netlist equal to the RTL (23 s), gatesim passes 24 of 24, the race check
passes 7,056 trials at SS and FF, and ``make readback`` reads back the hand-off
with 0 failures.

Kept releases
-------------

Release 4.0 stays at the root, as the stages before release 4.1's ECO, and
``make release40`` checks its DEF and GDS checksums. Releases 1.1 to 3.0 keep
their frozen trees. Each tree's ``make equiv`` now runs on the root's build
folder, after a one-line change to each equivalence job, which put the tree's
folder in front of the absolute build path. Releases 1.1, 2.0, 2.1, 2.2 and
3.0 prove ``EQUIVALENT`` in 21 to 24 s with their checksums unchanged, and
release 4.0 at the root in 21 s (``make equiv RELEASE=4.0``). Release 1.2's
ECO database gets no answer from the equivalence checker (38 registers in
spare flops without a partner), as before, and sign-off's equiv check stays its
proof.

Open items of release 4.1
-------------------------

- Review findings L2, L3, L4, L7 and L9 are not covered (*Daleth-BVH design
  review*, Release 4.1): the rule checks no read-back for a write that it
  predicts refused, an open verdict can drop silently under a second reset,
  only ``reset_transfer`` at 0.833 ns reaches K1's exact timing, registers fed
  by the asynchronously asserted hclk reset copies are not bounded, and the
  bound from ``command_valid`` also covers its scan path.
- FF is not characterized for metastability, and wire load, noise and
  mismatch rest on the margin of the settling derivation.
- The refit gate's enable stuck at 1 survives sign-off's mutant draw, caught by
  ``make check-gates``.

Release 4.0
===========

Release 4.0 is the 1.2 GHz grade of the compact derivative (*Daleth-BVH
specification*, section Release 4.0, the 1.2 GHz grade): release 3.0's
function, outline and pins with clk at 1.2 GHz (0.833 ns) and hclk at 300 MHz
(3.333 ns), with crossings and asynchronous inputs bounded to 0.833 ns, so that
the chip can place either release in the same footprint. It reads ID
0xDB7E_2203, as release 3.0 does. Its locked limits are
``signoff/daleth_bvh_compact_1g2.limits.toml``, release 3.0's with the new
periods, the 0.833 ns bound and the macros' power scaled to 1.2 GHz, and its
configuration is ``signoff/daleth_bvh_compact_1g2.toml``. Nothing else is
relaxed. Release 4.0 is signed off by run ``release40_signoff``.

- Release 3.0's netlist, placed at the new periods in release 3.0's floorplan
  before any change, missed by 29.7 ps in three units, each a question of drive
  or threshold voltage, not of logic depth. The RTL is release 3.0's, and so are
  the function, the ID and every cycle count. Two trials were routed (run record
  `release40_trials <../runs/release40_trials.rst>`__): release 3.0's netlist
  (+39.2 ps, 1,021 hold cells) and release 3.0's RTL synthesized at 0.833 ns
  (+34.6 ps, 716 hold cells), which is the release.
- The floorplan, pins, grid, spare grid, slice rows, scan stitching and clock
  tree scripts are release 3.0's. Sign-off's ``frozen`` check holds the ports,
  the pin shapes, their order and the outline to release 3.0's final DEF, with
  no ``except``, and found no change.
- The timing models time each input of a gate alone, as flat timing and
  sign-off do. Release 3.0's read-back miss at ``hwdata[9]`` (hold at SS
  12.7 ps pessimistic) came from the model timing two inputs on one net as
  switching together (*Daleth-BVH integration notes*, section Timing models
  against flat timing), and release 4.0's read-back passes at every port group.
- The race check takes both clocks from the layout's constraints and runs any
  clk period (run record `release40_race <../runs/release40_race.rst>`__).
- Release 3.0 builds from the frozen tree ``releases/3.0/`` with its tool
  scripts under ``tools/release30/``.
- ``make check-fields`` fails on release 4.0 in one of its three release runs,
  a listed miss: see `Open items of release 4.0`_.
- The release plan and results were reviewed against the budgets and at the
  limits (findings K1 to K3 of the `Daleth-BVH design review
  <design_review.rst>`__). K3 corrected two figures of the trial record.

The pictures are the final layout of run ``release40_signoff``, drawn by
``flow/pictures.tcl`` in ``make final``: the
`floorplan <images/release40_floorplan.png>`__ without wires, the
`routed block <images/release40_layout.png>`__ and its
`routing congestion <images/release40_congestion.png>`__. They show release
3.0's arrangement.

Targets and results of release 4.0
----------------------------------

Every figure of 4.0 comes from run
`release40_signoff <../runs/release40_signoff.rst>`__, the whole sign-off
command with ``--release`` on the release layout, and the project checks of
``make checks`` on the same layout. The 3.0 column comes from run
``release30_signoff``.

.. list-table:: Targets and results of release 4.0
   :header-rows: 1

   * - Target
     - Limit
     - 4.0
     - 3.0
     - Source
   * - die area
     - at most 25,000 um2, 3:2, long edge north
     - 24,914 um2, 192.24 x 129.60 um (1.483 wide for 1 high, a miss of
       the sheet's 3:2), release 3.0's outline
     - the same
     - sign-off goals, frozen
   * - starting utilization
     - within a point of 66.7%
     - 67.04%
     - 66.85%
     - ``checks/utilization.py``
   * - power on the workload, TT
     - at most 56 mW
     - 44.2 mW: 25.2 mW in the SRAMs, 4.9 mW clock, 11.6 mW registers, 2.6 mW
       logic, 1.4 mW leakage (estimate, decaps not counted)
     - 40.7 mW
     - sign-off power
   * - clk, setup at SS with 5% OCV and 30 ps uncertainty
     - 1.2 GHz, slack >= 0
     - +42.9 ps
     - +47.6 ps at 1.1 GHz
     - sign-off slack
   * - hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +14.9 ps SS, +8.9 ps FF
     - +21.0 ps SS, +9.2 ps FF
     - sign-off slack
   * - hclk, shift mode
     - 300 MHz; 100 MHz
     - met in every mode and corner, shift setup +769 ps
     - met at 275 MHz, +835 ps
     - sign-off slack
   * - crossings and asynchronous inputs
     - one clk period, 833 ps
     - met
     - met at 909 ps
     - sign-off sdc, exceptions, slack
   * - ``hresetn`` alone during a command's transfer
     - no command started with fields other than those written
     - none in 6,960 trials at SS and FF, nor with clk slowed to 1.111 and
       1.666 ns (8,232 and 10,896 trials)
     - none in 7,296 trials
     - ``make check-race``
   * - command field rules
     - each part of the fix needed
     - each of 3 mutants caught; the release RTL fails 1 of 3 runs on the
       locked bench's engine-rule monitor (listed miss)
     - the RTL passes, each of 3 mutants caught
     - ``make check-fields``
   * - north-edge ports
     - 400 ps in and out
     - met, port skew 16.1 ps (at most 41.65)
     - met, 18.0 ps (at most 45.5)
     - sign-off sdc, clocks
   * - AHB ports
     - 2.2 ns
     - met
     - met
     - sign-off sdc
   * - full refit, 64-instance rebuild, build512
     - 1,100 and 4,000 cycles
     - 1,056, 2,007 (1,468 lopsided), 20,120
     - the same
     - bench ``test=workload``, ``test=lopsided``
   * - sweep latency, leaf-order read to bin write
     - 12 cycles
     - 12 over 86,943 instances
     - 12 over 87,956
     - ``checks/sweep_latency.py``
   * - SLVT share
     - at most 32% of cells
     - 11.0% of 49,573
     - 8.6% of 49,353
     - ``checks/slvt_share.py``
   * - static IR drop per rail
     - 2%, macros at 2.4 and 1.2 mW
     - 0.54% VDD, 0.77% VSS from 12 and 6 bumps (estimate)
     - 0.56%, 0.71%
     - sign-off ir
   * - slice registers at their slots
     - within 2 um after detailed placement
     - 528 registers, 0.000 um worst
     - the same
     - ``checks/slice_slots.py``
   * - frozen against the start
     - release 3.0's ports, pins, pin order and outline
     - 0 changes to each
     - 0 changes to release 2.2's ports and pin order
     - sign-off frozen
   * - scan
     - 8 balanced chains
     - 1,234 to 1,235 flops, 9,878 in all, all shift on the final netlist
     - the same
     - ``checks/scan_shift.py``
   * - routing
     - signals M1 to M7, supplies to M9
     - 0 open, 0 router violations, 0 DRC markers
     - the same
     - sign-off routing, drc
   * - equivalence with the RTL
     - proved
     - final netlist equal to the synthesized RTL (9,931 registers); final
       netlist, scan included, equal to the RTL in 25 s
     - the same
     - sign-off equiv, ``make equiv``
   * - bench, coverage, mutants
     - every run, 90%, 85% and 70%
     - 16 of 16 on RTL, 24 of 24 at gate level, 98.3% lines, 97.7% branches,
       29 of 30 and 20 of 20
     - the same
     - sign-off function checks
   * - clock gates
     - every access clocked, no edge while idle
     - 13 SRAM gates, refit and rebuild gates: every access and phase cycle
       clocked, none idle
     - the same
     - ``checks/clock_gates.py``
   * - control outputs after reset
     - none unknown
     - known on RTL, synthesized and final netlists
     - the same
     - ``checks/reset_x.py``
   * - idle fix, both halves
     - each needed
     - the RTL passes, either half removed fails
     - the same
     - ``checks/idle_late_sync.py``
   * - timing models against the routed block
     - 5 ps optimistic, 10 ps pessimistic (the project's tolerance)
     - every port group within; ``hwdata`` hold at SS 0.07 ps pessimistic
     - one miss, ``hwdata[9]`` 12.7 ps
     - ``make readback``
   * - spare cells
     - none
     - 857 free; every register within 16.1 um of a spare flop, hclk ones
       within 18.8 um
     - 857 free; 16.1 and 20.0 um
     - ``checks/spares.py``
   * - decap fill
     - none
     - 34,847 decaps, 90.6% of the free row space
     - 34,944, 90.7%
     - ``checks/decap_fill.py``
   * - settling time before the next stage, SS
     - none
     - synchronizer first stages 736 to 744 ps (clk) and 3,235 to 3,250 ps
       (hclk), ``command_valid`` 280 ps
     - 778 to 811 ps, 3,511 to 3,551 ps, 460 ps
     - ``make report-settle``
   * - hold cells
     - none
     - 716, 54.1 um2
     - 723, 52.1 um2
     - ``flow/hold_cells.py``
   * - clock tree
     - none
     - skew 38.0 ps, mean register insertion 292 ps at SS, 170 ps at FF
     - 50.8 ps, 306 and 178 ps
     - sign-off clocks

Skew fell from 50.8 to 38.0 ps. The register arrivals at SS by branch of the
tree, read on both final layouts, show where: the 1,836 registers on the
ungated branch reach 306.6 to 338.2 ps in release 3.0 and 292.4 to 313.3 ps
in release 4.0, the 1,502 behind the refit gate 286.2 to 302.7 and 275.3 to
287.0 ps, the 6,522 behind the rebuild gate 300.5 to 318.9 and 281.4 to
311.6 ps. The latest ungated register came 25 ps earlier with the new
placement, while the refit branch still leads the ungated one by about 25 ps.
The hold cells stayed at release 3.0's count (716 against 723) with the same
tree, scan stitching and hold margin. Trial A, release 3.0's netlist repaired
to 0.833 ns with 16.4% SLVT, needed 1,021.

Open items of release 4.0
-------------------------

- ``make check-fields``: the release RTL fails its first run,
  ``+test=reset_transfer`` (the locked bench's test, seed 1), with two
  samples of "update_ready low while the engine is idle" at 25,995 ns. In
  trial 71 the trial's own REFIT ran to its end before the REFIT of the
  release tail was sampled, so the registers accepted the tail REFIT with the
  engine idle, as specified, and the engine took it and refused it (COUNT
  reads 512), busy for two clk cycles. The bench's engine-rule monitor had
  set its expectation to idle when ``update_ready`` rose and holds off for no
  write of that tail, so it reports the two busy cycles. The bench's own
  trial judgement accepts the outcome ("taken, REFIT on edge 2 accepted").
  Over 30 seeds this test fails in 9 at 0.833 ns and in none at 0.909 ns,
  and every failure follows such a trial, an outcome that no seed reached at
  0.909 ns: the engine's cycles are 8% shorter in time against the bench's
  fixed 16 ns minimum reset. The sign-off bench's ``test=reset_ahb +seed=2``,
  which runs the same test, passes. The bench is locked, and the check keeps
  its run as it is, so ``make checks`` fails on this item, and the miss
  stands in ``tb/pending`` (finding K1 of the `Daleth-BVH design review
  <design_review.rst>`__). Release 4.0 ends ``SIGNOFF PASS`` with
  ``--release``, but is not signed off in full while this miss stands.
- ``command_valid`` leaves its next stages 279.6 ps at SS to settle from
  metastability, against 459.6 ps in release 3.0, and nothing bounds that
  time (finding K2). ``make report-mtbf`` now gives the failure rate from
  simulated resolution constants: 32.3 years per block at SS with a
  pessimistic 1,000 ``hresetn`` falls a second, every other first stage above
  1e9 years (*Daleth-BVH integration notes*, section Failure rate of the
  synchronizers). FF is not characterized.
- The rest of release 3.0's open items stand (section Release 3.0), but for
  the read-back miss, now traced and mended, and the race check's fixed clock
  ratio, now gone.


Release 3.0
===========

Release 3.0 gives the block the smaller partition of a derivative of the
ray-tracing cluster (*Daleth-BVH specification*, section Release 3.0, the
compact derivative). It is release 2.2's function (clk 1.1 GHz, hclk 275 MHz,
SS at 0.63 V and 100 C, ID 0xDB7E_2203) laid out anew in an outline of
24,914 um2 of die with a 3:2 core, 82% of the earlier releases' 30,407 um2, at 40.7 mW on the
sustained workload at the typical corner. The block has about 44,000 cells
before scan and ten SRAM macros. Its locked limits are
``signoff/daleth_bvh_compact.limits.toml``, which are those of releases 2.1
and 2.2 with the die at most 25,000 um2 in place of the old outline. Its
configuration is ``signoff/daleth_bvh_compact.toml``, with the design file
``design_compact.json``. Nothing else is relaxed. Release 3.0 is signed off by
run ``release30_signoff``.

- The root holds release 2.2's RTL, bench and model, applied from its patch,
  and the RTL is not changed again. The bench is the locked one.
- The floorplan script takes the tallest 3:2 core whose die fits 25,000 um2:
  a core of 187.92 x 125.28 um in a die of 192.24 x 129.60 um (24,914 um2),
  66.9% starting utilization on release 2.2's cells and 53% standard-cell
  density outside the macros.
- At that height an 84 um store no longer fits under the update pins with the
  slice rows and the bins. The south row therefore starts with the leaf-order
  macro under the east end of the update pins and the instance banks just east
  of them, then the node banks and the stacked link banks on the east edge.
  Six trials were judged at placement and four of them routed (run record
  `release30_floorplan <../runs/release30_floorplan.rst>`__).
- The slice register rows are packed under the bins, the west pins stand
  together in the south-west, the spare grid scales with the core, and the
  scan chains are stitched by clock branch. The last change brought hold
  repair from 1,903 cells to 723 (release 2.0: 1,718).
- The plan was reviewed before the release layout was built (findings J1 to J5
  of the `Daleth-BVH design review <design_review.rst>`__). J1, the spare
  reach, was a failing check in the first routed trial.
- The sign-off configuration holds ``[frozen]`` against release 2.2's final
  DEF with ``ports`` and ``pin_order`` kept: the same ports on the same edges
  in the same order, at the new positions, with no ``except``. The hand-off's
  pin table gives every pin's place beside release 2.2's.
- The bumps stay on the same 50 um grid from the block's origin, and a bump
  counts only where its whole pad lies on the die: 12 for VDD and 6 for VSS.
- ``make check-gates`` now probes the refit and rebuild clock gates too, and
  fails on the refit gate's enable held at 1, the mutant that the sign-off
  draw has left alive since release 2.0.

The pictures are the final layout of run ``release30_signoff``, drawn by
``flow/pictures.tcl`` in ``make final``. In the
`floorplan <images/release30_floorplan.png>`__, drawn without wires, the
leaf-order macro stands along the south edge under the east end of the update
pins, then the two instance and the two node banks, each pair back to back,
and the stacked link banks on the east edge. The three small macros are the
bins of the SAH sweep, and the yellow rows under them are the script-placed
slice registers under the ``update_box`` pins. The red marks are the spare
cells. The `routed block <images/release30_layout.png>`__ and its
`routing congestion <images/release30_congestion.png>`__ are drawn from the
same layout.

Targets and results
-------------------

Every figure of 3.0 comes from run
`release30_signoff <../runs/release30_signoff.rst>`__: the whole sign-off
command with ``--release`` on the release layout, which ended ``SIGNOFF PASS``
with nothing open and ``frozen`` passing, and the project checks of
``make checks`` on the same layout. The 2.2 column comes from run
`release22_signoff <../runs/release22_signoff.rst>`__.

.. list-table:: Targets and results of release 3.0
   :header-rows: 1

   * - Target
     - Limit
     - 3.0
     - 2.2
     - Source
   * - die area
     - at most 25,000 um2, 3:2, long edge north
     - 24,914 um2, 192.24 x 129.60 um (1.483 wide for 1 high)
     - 30,407 um2, 212.49 x 143.10 um (1.485 wide for 1 high)
     - sign-off goals, ``flow/check_floorplan.py``
   * - core
     - the tallest 3:2 core on the grid whose die fits
     - 187.92 x 125.28 um, 23,543 um2; the next one up needs 25,124 um2 of
       die
     - 208.17 x 138.78 um, 28,890 um2
     - ``flow/check_floorplan.py``
   * - starting utilization
     - about two thirds, held within a point of 66.7%
     - 66.85% with taps, spares and planned hold buffers
     - 54.44%
     - ``checks/utilization.py``
   * - standard-cell density at the start
     - none
     - 53% of the 14,519 um2 outside the macros and halos
     - 38%
     - floorplan script
   * - power on the workload, TT
     - at most 56 mW
     - 40.7 mW, 23.2 mW of it in the SRAMs (estimate, decaps not counted)
     - 41.1 mW, 23.2 mW
     - sign-off power
   * - clk, setup at SS with 5% OCV and 30 ps uncertainty
     - 1.1 GHz, slack >= 0
     - +47.6 ps
     - +48.2 ps
     - sign-off slack
   * - hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +21.0 ps SS, +9.2 ps FF
     - +23.8 ps SS, +8.7 ps FF
     - sign-off slack
   * - hclk, shift mode
     - 275 MHz; 100 MHz
     - met in every mode and corner, shift setup +835 ps
     - met, +846 ps
     - sign-off slack
   * - crossings and asynchronous inputs
     - one clk period, 909 ps
     - met
     - met
     - sign-off sdc, exceptions, slack
   * - ``hresetn`` alone during a command's transfer
     - no command started with fields other than those written
     - none in 7,296 trials at SS and FF, nor with clk slowed to 1.212 and
       1.818 ns, where hclk edges fall between accept and take (8,928 and
       11,592 trials)
     - none in 7,320 trials
     - ``make check-race``
   * - command field rules
     - each part of the fix needed
     - the RTL passes, each of 3 mutants caught
     - the same
     - ``make check-fields``
   * - north-edge ports
     - 400 ps in and out
     - met, port skew 18.0 ps (at most 45.5)
     - met, 26.2 ps
     - sign-off sdc, clocks
   * - AHB ports
     - 2.2 ns
     - met
     - met
     - sign-off sdc
   * - full refit of 512 instances
     - 1,100 cycles
     - 1,056
     - 1,056
     - bench ``test=workload``
   * - rebuild of a 64-instance subtree
     - 4,000 cycles
     - 2,007 (1,468 lopsided scene); build512 20,120
     - the same
     - bench ``test=workload``, ``test=lopsided``
   * - sweep latency, leaf-order read to bin write
     - 12 cycles
     - 12 over 87,956 instances
     - the same
     - ``checks/sweep_latency.py``
   * - SLVT share
     - at most 32% of cells
     - 8.6% of 49,353
     - 7.9% of 50,776
     - ``checks/slvt_share.py``
   * - static IR drop per rail
     - 2%, macros at 2.2 and 1.1 mW
     - 0.56% VDD, 0.71% VSS from 12 and 6 bumps (estimate)
     - 0.50%, 0.60% from 12 and 12
     - sign-off ir
   * - slice registers at their slots
     - within 2 um after detailed placement
     - 528 registers, 0.000 um worst
     - the same
     - ``checks/slice_slots.py``
   * - frozen against the start
     - 3.0: release 2.2's ports and pin order
     - 0 changes to each
     - 0 changes to base layers, ports, pins, pin order and outline against
       2.1
     - sign-off frozen
   * - scan
     - 8 balanced chains
     - 1,234 to 1,235 flops, 9,878 in all, all shift on the final netlist
     - the same
     - ``checks/scan_shift.py``
   * - routing
     - signals M1 to M7, supplies to M9
     - 0 open, 0 router violations, 0 DRC markers
     - the same
     - sign-off routing, drc
   * - equivalence with the RTL
     - proved
     - final netlist equal to the synthesized RTL (9,931 registers); final
       netlist, scan included, equal to the RTL in 25 s
     - the same, in 23 s
     - sign-off equiv, ``make equiv``
   * - bench, coverage, mutants
     - every run, 90%, 85% and 70%
     - 16 of 16 on RTL, 24 of 24 at gate level, 98.3% lines, 97.7% branches,
       29 of 30 and 20 of 20
     - the same
     - sign-off function checks
   * - clock gates
     - every access clocked, no edge while idle
     - 13 SRAM gates, every access clocked, none idle; refit and rebuild
       gates, every phase cycle clocked, none idle
     - 13 SRAM gates
     - ``checks/clock_gates.py``
   * - control outputs after reset
     - none unknown
     - known on RTL, synthesized and final netlists; ``scan_out`` not judged
       on the final one
     - the same
     - ``checks/reset_x.py``
   * - idle fix, both halves
     - each needed
     - the RTL passes, either half removed fails with a late toggle
     - the same
     - ``checks/idle_late_sync.py``
   * - timing models against the routed block
     - 5 ps optimistic, 10 ps pessimistic (the project's tolerance)
     - every port group within but one: hold at ``hwdata[9]`` at SS reads
       12.7 ps pessimistic
     - every port group within
     - ``make readback``
   * - spare cells
     - none
     - 857 free; every register within 16.1 um of a spare flop, hclk ones
       within 20.0 um
     - 9 used, 835 free; 19.1 and 15.6 um
     - ``checks/spares.py``
   * - decap fill
     - none
     - 34,944 decaps, 90.7% of the free row space
     - 52,099, 94.5%
     - ``checks/decap_fill.py``
   * - settling time before the next stage, SS
     - none
     - synchronizer first stages 778 to 811 ps (clk) and 3,511 to 3,551 ps
       (hclk), ``command_valid`` 460 ps
     - 812 to 825 ps, 3,538 to 3,554 ps, 481 ps
     - ``make report-settle``
   * - hold cells
     - none; release 2.0 placed 1,718
     - 723, 52.1 um2
     - 1,968, 143.7 um2
     - ``make report-hold``
   * - clock tree
     - none
     - skew 50.8 ps, mean register insertion 306 ps at SS, 178 ps at FF
     - 38.2 ps, 278 ps at SS
     - sign-off clocks

Sign-off
--------

The whole run of the sign-off command with ``--release`` gave
``SIGNOFF PASS`` with nothing open, ``frozen`` passing against release 2.2's
ports and pin order, ``die_area_um2`` at 24,914 against 25,000, ``power_mw``
at 40.7 against 56, and ``equiv``, ``gatesim``, ``mutants`` and ``coverage``
among the passed checks. ``runs/signoff.csv`` was recorded from the release
layout itself (run ``release30_record``). The project checks pass on it, the
race check with clk slowed included (run
`release30_race <../runs/release30_race.rst>`__), and ``tb/pending`` is
empty. ``make handoff`` gathers what chip integration receives under
``build/release30/handoff/``, the pin table among the views, and *Daleth-BVH
integration notes*, section What changes for the chip in release 3.0, tell
what changes for the chip. The read-back of the hand-off agrees with the
routed block at every port group but one (see `Open at release 3.0`_).

``make signoff`` on a fresh clone of commit 8a586a8 with an empty build folder
and an empty HOME rebuilt releases 1.1, 1.2, 2.0, 2.1 and 2.2, whose DEF and
GDS matched the signed-off checksums, and release 3.0, whose DEF (SHA-256
e534e86d…) and GDS (a9457fe1…) were identical byte for byte to those of
``release30_signoff``. It passed with the same figures in 3,216 s (54 minutes
at four threads, beside the release run), the project checks and the
self-test (18 of 18) included. Away from the lock the sign-off command's lock
check had nothing to compare and stood N/A there. It passes in the working
checkout.

``bash .ci/run`` on a fresh clone of commit d3dbd70 passed its 8 steps in
552 s (9 minutes) alone on the machine, and on commit 91f696f in 645 s beside
the record run. CI builds release 3.0 through placement, because that is what
a landing at the root can change. It builds no older layout, since their
frozen trees can't change and the race check's bad input, release 2.1's
routed layout, would add its whole flow. ``make signoff`` builds them all.

The design is one flat level, so flat timing across a hierarchy does not
apply. ``EVALUATOR_COUNT`` is 3.

Open at release 3.0
-------------------

These items were open, or rested on estimates, when release 3.0 was signed
off:

- The read-back fails one item of the project's own tolerance. At SS the
  timing model reads hold at ``hwdata[9]`` with 30.5 ps of slack where flat
  timing of the routed block reads 43.2 ps, 12.7 ps pessimistic against the
  10 ps allowed. The model only costs the top slack there. Every other port
  group is within 5 ps optimistic and 10 ps pessimistic.
- ``command_valid`` still goes unknown in simulation for a fall of
  ``hresetn`` in a window of about 22 ps (SS), and in silicon resolves to
  start or drop the command with the written fields. It has 460 ps at SS to
  settle before its next stage (``make report-settle``), but the kit gives no
  resolution time constant, so no failure rate is given, for it or for the
  synchronizers.
- The race check runs hclk at a fixed ratio to clk in each simulation,
  accepts only clk periods that divide its trial (1.212 and 1.818 ns were
  run, 1.800 refused), takes one set of delays a corner without OCV and keeps
  the synchronizers' first stages from going unknown (run
  `release30_race <../runs/release30_race.rst>`__). The third condition of
  the crossing's clock bounds can't be broken at the periods simulated, so no
  trial exercises it.
- The field rules of ``make check-fields`` are white-box and bound into a
  copy of the bench, since the sign-off bench may not look inside the design.
- The sign-off mutant draw still leaves the refit clock gate's enable stuck
  at 1 alive, because the bench is locked and the mutants run without
  assertions. ``make check-gates`` catches it (the refit gate then clocks all
  35,565 idle cycles of the workload), and also a rebuild gate held open, of
  which the draw holds no mutant.
- The bump grid is the same 50 um grid from the block's origin as before, an
  assumption about the chip's package that the integration notes state. With
  6 VSS bumps the VSS drop rose from 0.60% to 0.71%.
- The clock skew at the registers rose from 38.2 to 50.8 ps at SS in the
  smaller outline. Hold at FF is +9.2 ps, on a scan input of the partitioner.
- Trials A to C of the floorplan ran on release 2.1's netlist, and their
  placed figures come from single global placements.
- The macro gates' saving rests on the views' 1.345 pJ per clock edge,
  charged whether or not the macro is enabled. The SRAM macros have
  typical-only timing and power views, so every figure that depends on them
  carries a 10% derate and is an estimate.
- The kit has no LVS deck or antenna rules. The sign-off command traces the
  GDS's metal to every pin and checks no devices, and the DRC deck covers a
  sample of the die's windows.
- The kit's Liberty views hold no decap cell, so the sign-off power leaves
  the decaps out. Their leakage comes from ``checks/decap_fill.py``, which
  runs the kit's extracted cell netlists in ngspice.
- The read-back of the hand-off times the models in OpenSTA, reads the GDS
  only by checksum, and leaves the shift mode, which the models do not hold,
  to flat timing.
- The idle-fix simulation makes the completion toggle, not the idle
  synchronizer, resolve one hclk edge late, so that order can't tell the
  halves apart.
- Line coverage is 98.3% because the reset guards' restart branches are
  reached only from a random start, which the sign-off runs don't use.
- The sweep latency is checked by a probe bound into a copy of the RTL in
  ``make checks``, not by the sign-off bench, which may not look inside the
  design.
- The sheet bounds only the 64-instance rebuild. A BUILD of 512 or a REFIT
  rebuild of more than 64 instances holds ``update_ready`` low for longer.
  The specification gives the worst case by root count, and STATUS[5] tells
  software which operations did.
- Release 2.2's source design file, written by its tree, lists full paths, so
  a checkout at another path synthesizes release 2.2's reference netlist
  again. Its layout and checksums don't change.


Release 2.2
===========

Release 2.2 removes the one hazard that stood open since release 1.0, finding
G3 of the `Daleth-BVH design review <design_review.rst>`__, in metal alone,
as a fix after tape-out is made on release 2.1's base layers (*Daleth-BVH
specification*, section Release 2.2, the command fields under hresetn). Every
target of release 2.1 holds, power included, against the same locked limits
``signoff/daleth_bvh_1g1_lp.limits.toml``. It is signed off by run
`release22_signoff <../runs/release22_signoff.rst>`__.

- The race was shown first. ``make check-race`` drops ``hresetn`` alone at
  every offset of a command's transfer, over 24 phases of hclk against clk,
  on the final netlist with each corner's routed delays and timing checks
  (run `release22_race <../runs/release22_race.rst>`__). Release 2.1 starts
  no command with wrong fields at SS or FF, so G3 as first written is wrong
  for the routed block. It rests instead on the clk field registers' enables
  closing 42 to 157 ps after ``command_valid``'s input, on paths that no
  timing check covers, and with that input 300 ps later commands start with
  old and unknown fields. The review table's G3 row gives the offsets and
  margins.
- The command fields in hclk clear on the delayed register reset alone, at
  least two hclk periods (7.5 clk periods at SS) after the clk side is held
  off. The clk side's field registers load on every toggle edge while the
  engine is idle, so ``hresetn`` decides only the single bit
  ``command_valid``. A command is started with its written fields or
  dropped.
- ID reads 0xDB7E_2203, from the spare tie cells of revision bits 4 and 5.
- The change was read before the ECO (findings H5 to H7 of the design
  review). H5 found that the first version loaded reset fields into a running
  BUILD with both clocks at 10 ns, which the idle term fixed.
- The RTL, bench and model changes are the patch
  ``releases/2.2/eco/release22.patch``. The netlist change is the change list
  ``releases/2.2/eco/release22_changes.txt``: 9 spare cells (2 NAND2, 2 NOR2,
  2 INV, 1 BUF and the spare ties of revision bits 4 and 5) and 31 pin moves,
  applied by the tree's ``flow/metal_eco.tcl`` on the routed release 2.1
  database, which then routes the changed nets alone. No flop of the ECO
  holds state, so the scan chains are release 2.1's.
- The sign-off configuration holds ``[frozen]`` against the release 2.1 DEF
  with ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``
  kept, and no ``except``.
- The bench gains ``test=reset_transfer``, which runs at the end of
  ``test=reset_ahb``: ``hresetn`` alone falls in each clk cycle of a
  command's transfer, with hclk's phase drifting over the run, and
  ``test=reset_both`` meets a running BUILD with ``hresetn`` at both values
  of the command toggle. ``make check-fields`` binds the rules of
  ``tb/command_field_rules.sv`` into the bench and shows that each part of the
  fix is needed.

The pictures of release 2.2 are the final layout of run
``release22_signoff``: the `floorplan <images/release22_floorplan.png>`__,
with the nine spares that the ECO uses circled, the
`routed block <images/release22_layout.png>`__ and its
`routing congestion <images/release22_congestion.png>`__.


Release 2.1
===========

Release 2.1 takes the power of the 1.1 GHz grade down by two fifths with
nothing else given up (*Daleth-BVH specification*, section Release 2.1, the
1.1 GHz grade at lower power). Its locked limits are
``signoff/daleth_bvh_1g1_lp.limits.toml`` and its configuration
``signoff/daleth_bvh_1g1_lp.toml``, with the design file
``design_1g1_lp.json``. Every target of release 2.0 holds, and power at TT on
the whole workload must be at most 56 mW. It is signed off by run
`release21_signoff <../runs/release21_signoff.rst>`__.

- Release 2.0's sign-off power was broken down first (run record
  `release20_power <../runs/release20_power.rst>`__): 35.4 mW of its 69.9 mW
  was SRAM clock power charged on every clock edge, while the macros are
  accessed in 4 to 30% of the cycles.
- Each SRAM wrapper now gates its macro's clock with its access enable, one
  gate for each of the 13 clock pins, with an assertion that the gate is open
  for every access. The function and every cycle count are release 2.0's.
- The clock-tree stage hangs each gate with a buffer at its macro pin on the
  register tree. The post-route ECO also repairs slew on the scan controls'
  fan-out, which both modes hold constant.
- The plan and changes were read before they landed (findings H1 to H4 of the
  design review). The other measures it weighed would save under 1 mW each
  and were not taken.
- The sign-off configuration holds ``[frozen]`` against release 2.0's final
  DEF with ``ports``, ``pins``, ``pin_order`` and ``outline`` kept.
- The simulation-only reset guards print the count they judged ("reset held
  5 of the 5 clk edges that the checks need, checks on"). Release 2.0 printed
  the count after its update.

The pictures of release 2.1 are the final layout of run
``release21_signoff``: the `floorplan <images/release21_floorplan.png>`__, the
`routed block <images/release21_layout.png>`__ and its
`routing congestion <images/release21_congestion.png>`__.


Release 2.0
===========

Release 2.0 runs the cluster's functional clocks a tenth faster than release
1.2, with the same function, outline and pins (*Daleth-BVH specification*,
section Release 2.0, the 1.1 GHz grade). Every target of the requirements
holds, with clk at 0.909 ns, hclk at 3.636 ns and the crossings bounded to
0.909 ns. Its locked limits are ``signoff/daleth_bvh_1g1.limits.toml`` and its
configuration ``signoff/daleth_bvh_1g1.toml``, with the design file
``design_1g1.json``. The constraints were read before they landed, and the
findings are G1 to G9 of the design review. It is signed off by run
`release20_signoff <../runs/release20_signoff.rst>`__.

- The RTL is release 1.2's, with STATUS[5] and the idle fix, and is not
  changed for timing, so refit and rebuild take the same cycles.
- The trial placement (run record
  `trial_1g1_placement <../runs/trial_1g1_placement.rst>`__) came within 3.8%
  of the period at placement and decided the power grid from a drop estimate:
  M5 and M6 straps every 2.7 um.
- Hold repair pads only the ends under its 10 ps margin: 1,718 hold cells
  (116 um2) against release 1.1's 4,661 (289 um2).
- The four state bits that release 1.2 kept in spare flops are scan flops.
- ``make check-reset`` runs the four-state reset check on the final netlist
  as well, and ``make check-idle`` shows that each half of the idle fix is
  needed.
- The sign-off configuration holds ``[frozen]`` against release 1.2's final
  DEF with ``ports``, ``pins``, ``pin_order`` and ``outline`` kept.

The pictures of release 2.0 are the final layout of run
``release20_signoff``: the `floorplan <images/release20_floorplan.png>`__, the
`routed block <images/release20_layout.png>`__ and its
`routing congestion <images/release20_congestion.png>`__.


Release 1.2
===========

Release 1.2 makes a functional change in metal alone, as a fix after tape-out
is made, on the release 1.1 layout (*Daleth-BVH specification*, section
Release 1.2 metal-only ECO). It is signed off by run
`release12_signoff <../runs/release12_signoff.rst>`__.

- STATUS[5], ``large_rebuild``, reads 1 when the last completed operation
  rebuilt a subtree of more than 64 instances. It changes only with a
  completion and crosses to hclk in the completion's held bundle.
- The engine's idle level rises with the completion and passes one more hclk
  flop, so that after ``hresetn`` alone a new COMMAND can't take the
  completion of the operation that was still running (finding M2 of the
  design review, present in release 1.1 too).
- ID reads 0xDB7E_1203, from the revision bits' spare tie cells.
- The RTL, bench and model changes are the patch
  ``releases/1.2/eco/release12.patch``, which release 1.2's make file applies
  to a copy of the frozen sources. The netlist change is the change list
  ``eco/release12_changes.txt``, which its ``make eco`` applies to the release
  1.1 database with spare cells alone and routes the changed nets.
- The sign-off configuration holds ``[frozen]`` against the release 1.1 DEF
  with ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``
  kept, and no ``except``.

Release 1.2's run signed off the layout built at commit 6b507af, which the
clean clone of commit 7642a6e rebuilt byte for byte. The hand-off manifest
names 7642a6e.

The pictures of release 1.2 are the final layout of run ``release12_signoff``:
the `floorplan <images/floorplan.png>`__, with the 27 spares that the ECO uses
ringed, the `routed block <images/layout.png>`__ and its
`routing congestion <images/congestion.png>`__.


Release 1.1
===========

Release 1.1 is an all-layer revision of release 1.0 with the same function at
the ports, the same outline, the same pins in the same order and the same
locked limits. It adds spare cells, metal-programmable revision bits, decap
fill and a post-route hold ECO, which make the block a base for metal-only
ECOs (findings E1 to E5 of the design review). ID reads 0xDB7E_1103. It is
signed off by run `release11_signoff <../runs/release11_signoff.rst>`__, whose
record gives the figures beside release 1.0's.


Release 1.0
===========

Release 1.0 is the first release, the layout of commit 0e5c53a, signed off by
run `release_signoff <../runs/release_signoff.rst>`__. It is built by
``make final`` in a checkout of that commit.


Frozen trees of the older releases
==================================

Releases 1.1 to 2.2, 4.0 to 4.2 and 5.0 are rebuilt from frozen trees, copies
of the sources and scripts that built them.

.. table:: Frozen trees

   =======  ======================================  ===================  ======================
   Release  Tree                                    Built by             Results
   =======  ======================================  ===================  ======================
   1.1      ``releases/1.2/``                       ``make base``        ``build/daleth_bvh/``
   1.2      ``releases/1.2/``, with its patch and   ``make release12``   ``build/release12/``
            change list
   2.0      ``releases/2.0/``                       ``make release20``   ``build/release20/``
   2.1      ``releases/2.2/``                       ``make release21``   ``build/release21/``
   2.2      ``releases/2.2/``, with its patch and   ``make release22``   ``build/release22/``
            change list
   4.0      ``releases/4.1/``                       ``make release40``   ``build/release40/``
   4.1      ``releases/4.1/``                       ``make release41``   ``build/release41/``
   4.2      ``releases/4.1/``, with its patch and   ``make release42``   ``build/release42/``
            change list
   5.0      ``releases/5.0/``                       ``make release50``   ``build/release50/``
   =======  ======================================  ===================  ======================

Release 4.2 is built in the compact derivative's tree with ``RELEASE=4.2``:
``flow/eco_sources.py`` copies the tree's sources and applies
``eco/release42.patch`` to the copy under ``build/release42/sources``, the
copy is synthesized as the reference netlist, and ``flow/metal_eco.tcl``
applies ``eco/release42_changes.txt`` to release 4.1's final database.
Releases 4.0 and 4.1 still rebuild byte for byte from the same tree.

Release 5.0 builds from the frozen tree ``releases/5.0/``, taken from
commit 99b943e, whose layout inputs are those of the signed-off commit
0765530, with its tool scripts under ``tools/release50/``. Only paths were
changed, as for release 4.1's tree: the stamps name build files from the
folder that holds them, so a kept build folder still counts as built when the
root passes its full path, check work folders lie under
``build/checks/release50/``, and the early run, drop estimate and settling
report read release 5.0's own sign-off configuration,
``signoff/daleth_bvh_large_release50.toml``, from the root. On the kept build
folder ``make release50`` rebuilt no stage, and from an empty one it rebuilt
every stage from synthesis in 509 s at four threads, DEF 396589c5 and GDS
67ce6dc8 byte for byte. ``make release50-checks`` runs the tree's project
checks on that layout (15 of 15 passed in 344 s).

Each target checks the layout against the checksums of the DEF and GDS that
its release signed off (release 1.1, the DEF alone). Each frozen tree holds
the make file, design file, RTL, bench, model, constraints, layout and check
scripts and macro models exactly as they built their releases, with their
tool scripts under ``tools/release12/``, ``tools/release20/`` and
``tools/release22/``, and reads test inputs from the root's ``tests/``, which
keeps every old case.

A frozen copy is kept, rather than patches at the root or a checkout of an old
commit, because each later release changed what the old stages read. Release
2.0 changed the RTL, constraints and synthesis script, release 2.1 the SRAM
wrappers and clock-tree stage, and release 3.0 the floorplan, pin, slice,
spare and scan scripts that every stage after the floorplan reads. With a copy
no change at the root can move an old layout, each old build reads the bytes
it was signed off with, and the old releases build from a clean clone without
its history. The cost is a copy of the flow scripts, which is never edited.

Releases 2.1 and 2.2 share one tree, ``releases/2.2/``, as 1.1 and 1.2 share
theirs, because release 2.2 is a metal-only ECO on release 2.1's database.
``make release21`` builds release 2.1 from it (``RELEASE=2.1``), and
``make release22`` applies release 2.2's patch to a copy of the tree's sources
and its change list to release 2.1's routed database.

Releases 2.2, 2.1, 2.0 and 1.2 stay signed off as their runs recorded them,
and their layouts rebuild byte for byte from their frozen trees. The sign-off
configurations ``signoff/daleth_bvh_1g1_lp.toml``, ``daleth_bvh_1g1.toml``
and ``daleth_bvh.toml`` read releases 2.2, 2.0 and 1.2 in their trees.
Release 2.1's sign-off is kept by its run record and the history of
``runs/signoff.csv``.
