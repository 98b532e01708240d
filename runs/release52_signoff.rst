Releases 5.2 and 4.2 sign-off
=============================

These runs took releases 5.2 and 4.2 from the final layouts of releases 5.1 and 4.1 through the sign-off command. Each
is a metal-only ECO: ``flow/metal_eco.tcl`` moves load pins onto other nets and connects spare tie cells, routes the
touched nets again on the unchanged placement and refuses any added, moved or resized cell. Release 5.2 is ``make
release52`` at the root (change list ``eco/release52_changes.txt``, layout sources d38e4ca, DEF ``43a07ae0...``, GDS
``914b9766...``). Release 4.2 is ``make release42``, built in the compact derivative's tree ``releases/4.1`` from a
copy of its sources with ``eco/release42.patch`` applied (change list ``eco/release42_changes.txt``, layout sources
55838f7, DEF ``e18b8d37...``, GDS ``ab95f3c6...``).

The cause
---------

The bench test ``engine_reset_edges`` pulls ``hresetn`` alone, then ``rst_n`` alone at half hclk periods from a
quarter period before edge 3 to a quarter period after edge 6 of the release. On release 5.0's RTL, which releases
5.0 and 5.1 carry, and on release 4.1's, it failed 2 of its 20 rounds at both sizes::

    ERROR at 44168.540 ns: rst_n falling a quarter hclk period after edge 4 from the rise of hresetn: STATUS reads
    00000000 once busy cleared, expected 00000010 with engine_reset 1
    ERROR at 44301.820 ns: rst_n falling a quarter hclk period before edge 5 from the rise of hresetn: STATUS reads
    00000000 once busy cleared, expected 00000010 with engine_reset 1

The flop ``engine_was_in_reset`` was forced to 1 while the registers were in reset, so on the first edge out of
reset the set term ``engine_in_reset && !engine_was_in_reset`` could not fire for a copy of ``rst_n`` that had
asserted after edge 4. The flop now takes ``engine_in_reset`` on every edge. With the same test alone at clk
periods of 0.5, 0.833, 1.0 and 5.0 ns and seeds 1 to 8, the mended RTL passed 32 of 32 runs and the old RTL failed
all 32 with the same two rounds.

The netlist changes
-------------------

.. table:: Changes of the two ECOs

   ==============================  ==========================================  ==========================================
   Item                            Release 5.2 on release 5.1                  Release 4.2 on release 4.1
   ==============================  ==========================================  ==========================================
   flag's D                        the inverter ``_062875_`` that drives it    the flop's D from the OR2 ``_067769_`` to
                                   takes engine_reset_n (``_020858_``) in      engine_in_reset (``_031536_``, the AND2
                                   place of its AND2 with the reset term       ``_067768_``)
   revision                        0x50 to 0x52: bit 1 from spare TIEHI        0x22 to 0x42: bits 5 and 6 from spare
                                   ``spare_revision_1``                        TIELO and TIEHI
   nets routed again               4                                           6
   cells added, moved or resized   none                                        none
   DRC markers after routing       0                                           0
   ==============================  ==========================================  ==========================================

The flow's slack through the changed flag pin, from the ECO's own extraction (``5_eco_new_paths.txt``, ps):

.. table:: Slack through the flag's new input

   ==============  ====================  ====================
   Scene           5.2 setup / hold      4.2 setup / hold
   ==============  ====================  ====================
   func, slow      3,073.1 / 86.1        3,074.4 / 63.8
   func, fast      3,141.0 / 36.4        3,139.7 / 25.4
   shift           untimed (scan_mode    untimed
                   holds the NAND)
   ==============  ====================  ====================

Every stage report kept its figures: release 5.2's final report differs from release 5.1's only in hclk, by at most
0.04 ps (setup +40.72 ps clk at SS, hold +10.05 ps at FF in both), and release 4.2's from release 4.1's in one hold
figure of shift mode, 26.18 to 26.17 ps.

Runs
----

- A first run on release 5.2's layout without the revision change was stopped after ``macros``, since the revision
  change made a new layout.
- ``release52_first``: the whole run on the ECO layout with the revision (commit d38e4ca's sources, before the
  bench's new run was in the design file) ended ``SIGNOFF PASS`` with 30 checks passed, ``frozen`` 4 of 4 and
  ``record`` 18 of 18 against release 5.1's figures.
- ``release52_record``: ``--record`` at commit 979f822 ended ``SIGNOFF PASS`` with 29 checks and wrote release
  5.2's figures (commit 027be76). Only ``synth_cells`` (50,994 against 51,037) and the wire length moved.
- A first ``--release`` run of release 5.2 and a first ``--record`` run of release 4.2, side by side with the
  project checks, the read-back and a self-test, were killed by the kernel for memory (two sign-off processes of
  6.4 and 7.7 GB), after ``crossings``. The race check of the same batch timed out in 7 of its 48 simulations
  under that load. All were run again with less beside them.
- ``release52_signoff``: ``--release`` on release 5.2's layout at commit cbb9260 ended ``SIGNOFF PASS`` with
  nothing open, 30 checks passed, ``frozen`` 4 of 4 and ``record`` 18 of 18. The project's own rows of
  ``tb/pending`` do not name a check of the configuration, and the release bar took them as the project's. Its
  summary::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  placement    4 of 4 items passed, 44 s
      PASS  bench        16 of 16 items passed, 123 s
      PASS  coverage     3 of 3 items passed, 213 s
      PASS  frozen       4 of 4 items passed, 277 s
      PASS  equiv        6 of 6 items passed, 328 s
      PASS  slack        39 of 39 items passed, 347 s
      PASS  lvs          7 of 7 items passed, 458 s
      PASS  gatesim      24 of 24 items passed, 905 s
      PASS  power        4 of 4 items passed, 944 s
      PASS  routing      6 of 6 items passed, 1012 s
      PASS  drc          3 of 3 items passed, 1063 s
      PASS  ir           2 of 2 items passed, 1086 s
      PASS  mutants      2 of 2 items passed, 1110 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS daleth_bvh_large: 30 passed; not applicable: antenna, rebuilt, levels, faults

- ``release42_record``: ``--record`` on release 4.2's layout at commit cbb9260 ended ``SIGNOFF PASS`` with 29
  checks and wrote its figures (commit f96771b); the reference synthesis gives 44,916 cells against release 4.0's
  44,766.
- ``release42_signoff``: ``--release`` at commit f96771b ended ``SIGNOFF PASS`` with nothing open, 30 checks
  passed, ``frozen`` 5 of 5 (ports, pins, pin order, outline and base layers) and ``record`` 18 of 18.

Figures
-------

.. table:: Sign-off figures before and after (runs release51_signoff, release52_signoff, release41_signoff and
   release42_record)

   ==========================  ==============  ==============  ==============  ==============
   Figure                      5.1             5.2             4.1             4.2
   ==========================  ==============  ==============  ==============  ==============
   clk setup at SS             +46.0 ps        +46.0 ps        +33.3 ps        +33.3 ps
   hold at FF                  +9.3 ps         +9.3 ps         +9.0 ps         +9.0 ps
   power at TT                 62.49 mW        62.49 mW        44.22 mW        44.22 mW
   reference synthesis         51,037          50,994          44,766          44,916
   mutants, all and control    27/30, 18/20    27/30, 18/20    29/30, 20/20    29/30, 20/20
   engine_reset_edges rounds   18 of 20        20 of 20        18 of 20        20 of 20
   ID                          0xDB7F_5003     0xDB7F_5203     0xDB7E_2203     0xDB7E_4203
   ==========================  ==============  ==============  ==============  ==============

The figures of releases 5.1 and 4.1 in the last two rows come from the bench test on their RTL, which the
layouts carry.

Project checks
--------------

On release 5.2's layout every project check passed or ended ``OPEN`` on its listed rows (``make -k checks``):
every path group's slack in the ECO's and final reports, 70 registers behind the reset copies, 36 shift-mode
crossing ends, scan shift through 8 chains of 1,409 to 1,410 flops, four-state reset on the RTL, synthesized and
final netlists (ID 0xDB7F_5203), the idle fix (2 of 2 mutants), the clock gates, SLVT 10.1 %, the slice registers,
sweep latency 12 cycles, the spares (14 of 14 rules, the used revision tie on its change-list net), decap fill,
the race check (6,984 trials, run again alone after the timed-out batch), the field rules (3 of 3 mutants), the
release tail REFIT (6 of 6) and ``make check-engine-reset`` (20 of 20 rounds). ``make report-settle`` and ``make
report-mtbf`` give every first stage its minimum and 7.7e8 years for four copies, ``make equiv`` proves the final
netlist equal to the RTL in 17 s, ``make equiv-release42`` proves the root's RTL at 512 instances equal to release
4.2's final netlist in 18 s, and the read-back of release 5.2's hand-off found every port group of the timing models
within 5 ps optimistic and 10 ps pessimistic of flat timing. ``make release42-checks`` passed in the tree (release
4.2's race check 7,056 trials, failure rate 1.47e7 years), and ``make release42-selftest`` saw 22 of 22 checks fail
on their bad inputs.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit f96771b, with an empty build folder, an empty HOME and eight threads,
exited 0 in 4,061 s, with CI's run on another fresh clone beside it for its first 436 s (13 of 13 steps). It
rebuilt releases 1.1 to 4.0 with their checksums OK, releases 4.1 and 4.2 byte for byte, release 5.0 from its
frozen tree and releases 5.1 and 5.2 byte for byte. Sign-off ended ``SIGNOFF PASS`` with 29 checks for each of
releases 4.2 and 5.2 (``lock`` was not applicable, since the clone has no locked files beside it). Release 4.2's
project checks passed in the tree (race check 7,056 trials, 1.47e7 years for four copies, equivalence 14 s), with
its floorplan and utilization checks ``OPEN`` on their rows. Release 5.2's checks passed likewise (race check 6,984
trials, ``engine_reset_edges`` 20 of 20 rounds, 7.7e8 years), its equivalence and the root's RTL at 512 instances
against release 4.2 were proved in 14 and 13 s, its read-back failed nothing, and the self-tests saw 48 and 22
checks fail on their bad inputs.

Not checked here
----------------

The outline and the starting utilization stay those of releases 5.0 and 4.0, and both miss the sheet: the dies are
1.487 and 1.483 wide for 1 high, and the starts 60.83 % and 67.04 % against 54 %. ``make check-floorplan`` and
``make check-utilization`` end ``OPEN`` on the four rows of ``tb/pending``, so neither release is signed off, though
both passed the sign-off command. The bench runs hclk at four clk periods, so the clock pair of 2 ns and 2 ns was
not simulated.
