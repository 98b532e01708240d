Release 5.1 sign-off
====================

These runs took release 5.1 from release 5.0's final layout to sign-off. Release 5.1 is ``make release51`` at the
root: release 5.0, built from its frozen tree ``releases/5.0`` (DEF ``396589c5...``, GDS ``67ce6dc8...``), and the
ECO of ``flow/lead_eco_items.txt`` on its final database, followed by the final views. The layout sources are those
of commit 8275b94, and ``make release51`` checks DEF ``7091154d...`` and GDS ``0c2c0cbe...``. The ECO ran at eight
threads, pinned, and every other stage at four.

- ``release51_first``: the first whole run, ``signoff run signoff/daleth_bvh_large.toml`` on the ECO's layout with
  the first settling bounds of the reset copies, ended ``SIGNOFF FAIL`` with 29 checks passed and ``record`` alone
  failed, because ``runs/signoff.csv`` held release 5.0's counts of exceptions (22, now 54) and excepted endpoints
  (167, now 860). It took 25 minutes.
- ``release51_record``: ``--record`` on the release layout, after the review's constraint fixes, at commit
  8275b94 ended ``SIGNOFF PASS`` with 29 checks and wrote the 16 figures of ``runs/signoff.csv`` (commit 8b93587),
  in 30 minutes beside the project checks and CI.
- ``release51_signoff``: ``--release`` on the same layout at commit 8b93587 ended ``SIGNOFF PASS`` with nothing
  open, 30 checks passed, ``frozen`` 4 of 4 and ``record`` 18 of 18, in 24 minutes beside the clean-clone build.
  Its summary::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  placement    4 of 4 items passed, 87 s
      PASS  bench        16 of 16 items passed, 173 s
      PASS  coverage     3 of 3 items passed, 311 s
      PASS  frozen       4 of 4 items passed, 425 s
      PASS  slack        39 of 39 items passed, 450 s
      PASS  equiv        6 of 6 items passed, 592 s
      PASS  lvs          7 of 7 items passed, 712 s
      PASS  power        4 of 4 items passed, 925 s
      PASS  gatesim      24 of 24 items passed, 1042 s
      PASS  routing      6 of 6 items passed, 1165 s
      PASS  mutants      2 of 2 items passed, 1187 s
      PASS  drc          3 of 3 items passed, 1392 s
      PASS  ir           2 of 2 items passed, 1428 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_build1024_cycles=42318 bench_refit_cycles=2086 bench_rebuild64_cycles=2021 synth_cells=51037
      die_area_um2=41943 core_area_um2=40157 cell_area_um2=8794 wire_length_um=4.6202e+05 power_mw=62.493
      period_ns=0.833 setup_slack_ns=0.046027 hold_slack_ns=0.009302 timed_endpoints=48531 exceptions=54
      excepted_endpoints=812 max_delays_ns=1.792
      SIGNOFF PASS daleth_bvh_large: 30 passed; not applicable: antenna, rebuilt, levels, faults

  The lines of size, structure, grid, design, crossings, macros, electrical, parasitics, corners, exceptions,
  constrained, clocks, sdc and rtl, all ``PASS``, are left out above.

Release 5.0 kept
----------------

Release 5.0 builds from the frozen tree ``releases/5.0``, a copy of the sources of 99b943e, whose layout inputs
are those of the signed-off commit 0765530, with its tool scripts under ``tools/release50``. On a copy of the
kept build folder ``make release50`` rebuilt no stage (every stamp kept, ``1_synth.v`` to ``6_final.def``
untouched) and checked DEF ``396589c5...`` and GDS ``67ce6dc8...`` OK. From an empty build folder it rebuilt every
stage from synthesis in 509 s at four threads, each stage's output byte for byte the kept build's, and ``make
release50-checks`` passed 15 of 15 of the tree's project checks in 344 s.

The SRAM clocks
---------------

Sign-off read hold at FF of +8.9 ps on instance bank 0's ``wd_in[37]`` in release 5.0, where the flow's repair had
stopped at its 10 ps margin (+10.15 ps in the flow's timer). The flow's timer, given sign-off's own parasitics of
that run, read +9.45 ps, so about 0.7 ps of the gap lies in the extraction and 0.6 ps in the timers' clock models.
The cause is the lead of the macro's clock: the tree stage climbs each SRAM gate's feed until the macro leads the
registers' mean by 40 ps at the slow corner on placement's estimates, but routed, the instance banks, the second
leaf bank and the first two link banks led by only 14 to 21 ps at FF, and bank 0 led its write data register by
4.1 ps in the flow's timer. Three ECOs were tried on release 5.0's final database, each in about 30 s:

.. table:: ECO trials on release 5.0's final layout (flow's timer, extracted routes)

   =========================================  ==========  ==========  ============  ==============================
   Trial                                      Setup, SS   Hold, FF    Hold cells    SRAM inputs' least hold, FF
   =========================================  ==========  ==========  ============  ==============================
   release 5.0                                +40.72 ps   +10.05 ps   765           +10.15 ps
   A: the seven gates climb one tree level    +27.34 ps   +8.12 ps    908           not read
   B: the SRAM clock pins repaired with 6 ps  +40.72 ps   +10.05 ps   1,073         16 ps by design
      more hold uncertainty
   C: the buffer behind the seven gates       +40.72 ps   +10.05 ps   765           +12.83 ps
      taken out, each gate an ICGx4
   =========================================  ==========  ==========  ============  ==============================

Trial A gained about 20 ps of lead, but the gates' long wires loaded the tree buffer above and unloaded the one
they left, which moved every register under both, cost 13 ps of setup at ``u_quantizer.offset[14]`` and needed 143
hold buffers, most on ``u_update_port.write_box``. Trial B treated the symptom with margin and padded 300 ends. Trial
C changes nothing but the seven macro clocks, which arrive 2 to 3 ps earlier at FF, and needed no hold cell. It is
release 5.1's ECO. Its clock pins switch in 41 to 42 ps at TT against 19 to 20 ps before (limit 60 ps), which the
SRAMs' flat hold tables can't charge (review finding L51-5).

.. table:: Lead over the clk registers' mean at FF, and the SRAM inputs' least hold at FF, in ps

   ======================  =============  =============  ==========================  ==========================
   Macro                   Lead, 5.0      Lead, 5.1      Hold, 5.0 (sign-off SPEF)   Hold, 5.1 (sign-off SPEF)
   ======================  =============  =============  ==========================  ==========================
   instance bank 0         18.1           20.0           9.45                        12.06
   instance bank 1         20.9           23.6           14.22                       17.62
   instance bank 2         16.9           18.9           9.70                        12.67
   instance bank 3         16.7           18.9           9.99                        13.14
   leaf bank 1             19.3           22.1           12.58                       15.93
   link bank 0             14.8           17.2           12.02                       14.85
   link bank 1             14.1           17.2           12.90                       16.35
   ======================  =============  =============  ==========================  ==========================

The hold columns are the flow's timer with each release's sign-off parasitics at FF, which reads 0.6 ps above
sign-off's own timer on this pin. Sign-off itself lists its ten worst ends at FF, all registers, and reads hold at
FF as +9.3 ps at ``u_refit_engine.result_box[25]``'s scan input, where the flow reads +10.05 ps (finding L51-6).
The other ten macros did not change. The spec's section Release 5.1 gives every macro's lead at SS and FF.

Constraints
-----------

The settling constraints gained the registers behind the asynchronously asserted reset copies (finding L7), ran
through the functional loads where a register also drives a scan input (L9), and after the review ended at each
register's own clock (L51-2) and raised the output delay of ``hreadyout`` and ``hrdata*`` by 550 ps (L51-1). None
of this changed a cell: the ECO, rerun under each version, built the same DEF and GDS every time, since every new
bound had 168 ps or more of slack on release 5.0's routes. ``make check-reset-copies`` lists 70 registers behind the
copies on the final netlist, and fails with 34 of them open under release 5.0's constraints.

.. table:: Least settling time at SS of each group, ps (``make report-settle`` on the release layout)

   ===================================================  =======  ========  ========
   Registers                                            Minimum  SS        FF
   ===================================================  =======  ========  ========
   ``u_command_crossing.command_valid``                 430      569.4     688.2
   the other three clk first stages                     530-580  735.9     785.0
   the four hclk first stages                           510-550  3,235.6   3,284.9
   ``u_hclk_reset.stage[0]``                            550      3,226.7   3,278.3
   31 registers behind the hclk reset copies            550      2,788.0   3,047.2
   ``hrdata[31:0]`` and ``hreadyout``, at their ports   550      985.6     1,056.6
   ===================================================  =======  ========  ========

``make report-mtbf`` gives four copies 7.7e8 years at SS with all 72 rows, the same as release 5.0's eight, since
every new row has an MTBF above 1e21 years. The 23 hclk to clk crossing paths keep 571.5 ps or more under their
833 ps bound at SS in the flow's timer.

Stage reports
-------------

Release 5.1's stages are the ECO and the final views. Their reports list every path group, and ``make
check-slack`` reads them:

.. code-block:: text

   scene       group          setup_ws   fails  setup_tns   hold_ws   fails   hold_tns
   func_slow   clk               40.72       0        0.0     23.92       0        0.0
   func_slow   hclk             167.95       0        0.0     28.37       0        0.0
   func_slow   asynchronous     775.27       0        0.0         -       0        0.0
   func_slow   path delay       103.98       0        0.0         -       0        0.0
   func_fast   clk              175.01       0        0.0     10.05       0        0.0

``hclk`` setup is now set by the settling bound of ``word_address[4]`` (167.95 ps, 615.61 ps in release 5.0).

Figures
-------

.. table:: Release 5.1 beside release 5.0, from ``release51_record`` and ``release50_record``

   ======================================  =================================  =================================
   Figure                                  Release 5.0                        Release 5.1
   ======================================  =================================  =================================
   die, core                               249.75 x 167.94 um, 245.43 x       the same (``frozen``: outline, ports,
                                           163.62 um                          pins and their order kept)
   setup at SS, worst                      +46.0 ps                           +46.0 ps (reciprocal ``value[11]`` to
                                                                              quantizer 4's ``product_high[18]``)
   hold at SS, FF                          +22.6 ps, +8.9 ps (SRAM input)     +22.0 ps (``update_box[0]``), +9.3 ps
                                                                              (``result_box[25]``'s scan input);
                                                                              SRAM inputs +12.0 ps or more
   shift setup at SS, hold at FF           +771.1 ps, +8.9 ps                 +771.1 ps, +9.3 ps
   power at TT, leakage                    62.50 mW, 2.31 mW                  62.49 mW, 2.31 mW
   IR drop VDD, VSS                        0.51 %, 0.56 %                     0.51 %, 0.56 %
   clk skew, mean insertion at SS, FF      49.6 ps, 323 ps, 190 ps            50.7 ps, 323 ps, 190 ps
   hold cells                              765                                765
   SLVT share                              10.1 % of 56,772 cells             10.1 % of 56,765 cells
   exceptions, excepted endpoints          22, 167                            54, 812
   wire length                             462,020 um                         462,015 um
   ======================================  =================================  =================================

Project checks
--------------

Every project check passed on the release layout (``make -k checks``): every path group of the ECO's and final
stage's reports non-negative, 70 registers behind the reset copies each covered, 36 shift-mode crossing ends, scan
shift through 8 chains of 1,409 to 1,410 flops (11,276), the four-state reset on the RTL, synthesized and final
netlists, the idle fix (2 of 2 mutants caught), 20 gated SRAM clock pins, SLVT share 10.1 %, 528 slice registers at
their slots, sweep latency 12 cycles over 195,791 instances, utilization 60.83 %, the floorplan, spares (13 of 13
rules), decap fill, the race check (6,984 trials at SS and FF with clk at 0.833 ns), the command field rules (3 of
3 mutants caught) and the release tail REFIT (6 of 6 at 0.833 and 0.909 ns, each run reaching K1's timing). ``make
report-settle`` and ``make report-mtbf`` passed, ``make equiv`` proved the final netlist equal to the RTL in 45 s,
and ``make check-selftest`` saw 43 of 43 checks fail on their bad inputs.

Not checked here
----------------

The SRAMs' timing rests on their typical views, whose flat setup and hold tables don't charge the slower clock edge
that the ECO gives seven of them (L51-5). FF is not characterized for metastability, and no gate-level run resolves a
register late, so the classes of the reset copy check rest on the netlist and the timer. The race check ran at
0.833 ns only. Five mutants survive sign-off's draw, as in release 5.0.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 8b93587, with an empty build folder, an empty HOME and eight threads,
exited 0 in 7,043 s beside the release run and CI. It rebuilt releases 1.1 to 4.0 with their checksums OK, release
4.1 byte for byte, release 5.0 byte for byte from its frozen tree (DEF ``396589c5...``, GDS ``67ce6dc8...``) and
release 5.1 byte for byte (DEF ``7091154d...``, GDS ``0c2c0cbe...``). Sign-off ended ``SIGNOFF PASS`` with 29
checks for release 4.1 and 29 for release 5.1 (``lock`` was not applicable, since the clone has no locked files
beside it). Every project check of both releases passed, among them the race checks (7,056 and 6,984 trials), the
stage slack check and the reset copy check (70 registers). Release 5.1's settling report, failure rate (7.7e8 years
for four copies), equivalence (26 s) and read-back (0 failed) passed, and the self-tests saw 22 and 43 checks fail
on their bad inputs.
