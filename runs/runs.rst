Runs
====

Each row is one run of the layout flow, and of the sign-off command where it reached it. Setup is the worst
slack of clk at the slow corner in functional mode, hold the worst of any clock, mode and corner. Layout figures
come from the flow's own timing with extracted parasitics, sign-off figures from the sign-off command. A commit
marked with an asterisk is the work tree on top of that commit, before its changes landed.

Rows before release 5.1 read the groups ``clk`` and ``hclk`` alone. From release 5.1 on, the setup cell of a
layout run also gives the worst setup slack of the groups ``path delay`` (the crossing and reset bounds) and
``asynchronous`` (recovery at the reset synchronizers), and its hold cell is the worst of every group, both from
the final stage's slack report as ``make check-slack`` prints it. The table *Path groups by stage* below gives every
group at each stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Commit
   * - `trial_placement <trial_placement.rst>`_
     - detailed placement
     - +40.8 ps (ideal clocks)
     - 0
     - not timed
     - 18 edges over capacity in a trial global route
     - not routed
     - core 207.36 x 138.24 um, 54.32% at start
     - 3370c27
   * - `first_route <first_route.rst>`_
     - final views, GDS
     - +28.9 ps, sign-off +38.4 ps
     - 0
     - +8.0 ps FF, sign-off +2.4 ps
     - 0
     - 1 router marker
     - 49,865 cells, 55%
     - 21e90b9*
   * - `first_signoff <first_signoff.rst>`_
     - whole sign-off, FAIL (ir)
     - +30.8 ps, sign-off +34.9 ps
     - 0
     - +7.1 ps FF, sign-off +6.7 ps
     - 0
     - 0 router, 0 deck
     - 49,842 cells, 55%, cells 7,612 um2
     - c1a4212*
   * - `first_signoff <first_signoff.rst>`_ (grid)
     - power and drop only, PASS
     - +28.9 ps
     - 0
     - +6.9 ps FF
     - 0
     - 0 router
     - 55%
     - c1a4212*
   * - `second_signoff <second_signoff.rst>`_
     - whole sign-off, FAIL (crossings entry named the RTL of 3614b0b)
     - +31.0 ps, sign-off +39.1 ps
     - 0
     - +5.2 ps FF, sign-off +7.5 ps
     - 0
     - 0 router, 0 deck
     - 50,283 cells, 55.3%, cells 7,645 um2
     - 1ca2655*
   * - `second_signoff <second_signoff.rst>`_ (again)
     - whole sign-off, PASS
     - sign-off +39.1 ps
     - 0
     - sign-off +7.5 ps
     - 0
     - 0 router, 0 deck
     - same layout
     - 1ca2655*
   * - `third_signoff <third_signoff.rst>`_
     - whole sign-off, FAIL (gatesim, pending)
     - +29.3 ps, sign-off +34.3 ps
     - 0
     - +8.1 ps FF, sign-off +7.9 ps
     - 0
     - 0 router, 0 deck
     - 49,929 cells, 55.0%, cells 7,662 um2
     - 3614b0b*
   * - `final_signoff <final_signoff.rst>`_
     - whole sign-off, PASS
     - +29.3 ps, sign-off +34.3 ps
     - 0
     - +8.1 ps FF, sign-off +7.9 ps
     - 0
     - 0 router, 0 deck
     - 49,929 cells, 55.0%, cells 7,662 um2
     - 8444174
   * - `closure_route <closure_signoff.rst>`_
     - timing, layout and logic groups, PASS
     - +27.1 ps, sign-off +32.9 ps
     - 0
     - +4.8 ps FF, sign-off +3.6 ps
     - 0
     - 0 router
     - 49,888 cells, 55%, cells 7,656 um2
     - 2360e96*
   * - `closure_signoff <closure_signoff.rst>`_
     - whole sign-off, PASS (28 of 30 mutants)
     - +26.6 ps, sign-off +32.6 ps
     - 0
     - +10.0 ps FF, sign-off +9.7 ps
     - 0
     - 0 router, 0 deck
     - 49,833 cells, 55%, cells 7,654 um2
     - 705d887
   * - `closure_function <closure_signoff.rst>`_
     - bench, coverage, mutants and gatesim, PASS (29 of 30 mutants)
     - same layout
     - 0
     - same layout
     - 0
     - same layout
     - same layout
     - a00f3b4
   * - `release_signoff <release_signoff.rst>`_
     - whole sign-off with ``--release``, PASS
     - +32.2 ps, sign-off +40.0 ps
     - 0
     - +9.3 ps FF, sign-off +8.9 ps
     - 0
     - 0 router, 0 deck
     - 49,724 cells, 55%, cells 7,640 um2
     - 0e5c53a
   * - `release_signoff <release_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder, PASS, 715 s
     - sign-off +40.0 ps
     - 0
     - sign-off +8.9 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 0e5c53a
   * - `spares_trial <release11_signoff.rst>`_
     - final views on the 1.0 RTL; sign-off placement, routing, drc, electrical, slack, clocks, PASS
     - sign-off +36.1 ps
     - 0
     - +12.0 ps FF, sign-off +11.6 ps
     - 0
     - 0 router, 0 deck
     - 811 spare cells, 54.25% at start
     - 189febd*
   * - `spares_first <release11_signoff.rst>`_
     - final views on the 1.1 RTL, without the ECO's setup pass
     - +21.0 ps
     - 0
     - +11.7 ps FF
     - 0
     - 0 router
     - 844 spare cells, 54.24% at start
     - ce968a9*
   * - `spares_signoff <release11_signoff.rst>`_
     - whole sign-off with ``--record``, PASS
     - +40.0 ps, sign-off +44.6 ps
     - 0
     - +11.7 ps FF, sign-off +11.3 ps
     - 0
     - 0 router, 0 deck
     - 52,167 cells, 56%, cells 7,821 um2
     - 0dd4772*
   * - `release11_signoff <release11_signoff.rst>`_
     - whole sign-off with ``--release``, PASS
     - +40.0 ps, sign-off +44.6 ps
     - 0
     - +11.7 ps FF, sign-off +11.3 ps
     - 0
     - 0 router, 0 deck
     - 52,167 cells, 56%, cells 7,821 um2
     - 0e8f3eb
   * - `release11_signoff <release11_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder, PASS, 717 s
     - sign-off +44.6 ps
     - 0
     - sign-off +11.3 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 0e8f3eb
   * - `metal_trial <release11_signoff.rst>`_
     - revision 0x11 to 0x12 in metal; sign-off frozen, routing, drc, structure, placement, PASS
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router, 0 deck
     - no cell added or moved
     - c484be9*
   * - `metal_first <release12_signoff.rst>`_
     - metal-only ECO, 22 spares; sign-off frozen, equiv, rtl, crossings, slack PASS, power ERROR (1.1 bench)
     - +40.0 ps, sign-off +44.6 ps
     - 0
     - +11.7 ps FF, sign-off +11.3 ps
     - 0
     - 0 router, 0 deck
     - no cell moved or resized; 2 counted added, 2 removed; 44 nets rerouted
     - d300938*
   * - `revision_moves <release12_signoff.rst>`_
     - revision bits by load moves; sign-off frozen PASS
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router
     - 2 counted added, 0 removed; 46 nets rerouted
     - d300938*
   * - `metal_idle <release12_signoff.rst>`_
     - idle fix, 26 spares; sign-off frozen, equiv, crossings, slack PASS
     - +40.0 ps, sign-off +44.6 ps
     - 0
     - +10.3 ps FF, sign-off +9.7 ps
     - 0
     - 0 router
     - 2 counted added, 0 removed; 53 nets rerouted
     - 12067d6*
   * - `metal_idle_pad <release12_signoff.rst>`_
     - hold pad from a spare buffer, 27 spares; sign-off frozen, equiv, slack PASS
     - +40.0 ps, sign-off +44.6 ps
     - 0
     - +11.7 ps FF, sign-off +11.3 ps
     - 0
     - 0 router
     - 2 counted added, 0 removed; 56 nets rerouted
     - 12067d6*
   * - `release12_record <release12_signoff.rst>`_
     - whole sign-off with ``--record``, PASS
     - +40.0 ps, sign-off +44.6 ps
     - 0
     - +11.7 ps FF, sign-off +11.3 ps
     - 0
     - 0 router, 0 deck
     - 52,167 cells, 56%, cells 7,821 um2
     - b5c9950
   * - `release12_signoff <release12_signoff.rst>`_
     - whole sign-off with ``--release``, PASS
     - +40.0 ps, sign-off +44.6 ps
     - 0
     - +11.7 ps FF, sign-off +11.3 ps
     - 0
     - 0 router, 0 deck
     - 52,167 cells, 56%, cells 7,821 um2
     - 6b507af
   * - `release12_signoff <release12_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder, PASS, 765 s
     - sign-off +44.6 ps
     - 0
     - sign-off +11.3 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 7642a6e
   * - `trial_1g1_placement <trial_1g1_placement.rst>`_
     - detailed placement at 0.909 ns, two tries
     - +4.3 ps, then -34.6 ps (ideal clocks)
     - 0, then -72.3 ps
     - not timed
     - not routed
     - not routed
     - 47,815 cells, 54.01% at start
     - 3e9f773*
   * - `release20_record <release20_signoff.rst>`_
     - whole sign-off with ``--record``, PASS
     - +39.3 ps, sign-off +46.1 ps
     - 0
     - +10.1 ps FF, sign-off +8.6 ps
     - 0
     - 0 router, 0 deck
     - 50,316 cells, 55%, cells 7,746 um2
     - 3e9f773*
   * - `release20_signoff <release20_signoff.rst>`_
     - whole sign-off with ``--release``, PASS
     - +39.9 ps, sign-off +46.6 ps
     - 0
     - +10.1 ps FF, sign-off +8.6 ps
     - 0
     - 0 router, 0 deck
     - 50,291 cells, 55%, cells 7,741 um2
     - 4569a26
   * - `release20_signoff <release20_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder, PASS, 971 s
     - sign-off +46.6 ps
     - 0
     - sign-off +8.6 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 18219d6
   * - `trial21 placement <release21_signoff.rst>`_
     - detailed placement with the SRAM clock gates; placed power estimate not made (sign-off power needs routes)
     - +18.7 ps (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 53.58% at start
     - 5bceb69*
   * - `trial21_a <release21_signoff.rst>`_
     - final views, GDS; ICGx1 gates on the macro pins, 236 ps clock edges
     - +39.7 ps
     - 0
     - +10.1 ps FF
     - 0
     - 0 router
     - 56%, 2,338 hold cells
     - 5bceb69*
   * - `trial21_b <release21_signoff.rst>`_
     - whole sign-off, FAIL (electrical: a scan_mode net at 398 ps; record)
     - +41.3 ps, sign-off +48.2 ps
     - 0
     - +10.1 ps FF, sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - 50,776 cells, 55%, 41.1 mW
     - 5bceb69*
   * - `trial21_e <release21_signoff.rst>`_
     - whole sign-off, FAIL (record only)
     - +41.3 ps, sign-off +48.2 ps
     - 0
     - +10.1 ps FF, sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - 50,776 cells, 55%, 41.1 mW
     - 3a2f0a3*
   * - `release21_record <release21_signoff.rst>`_
     - whole sign-off with ``--record``, PASS
     - +41.3 ps, sign-off +48.2 ps
     - 0
     - +10.1 ps FF, sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - 50,776 cells, 55%, cells 7,782 um2
     - 3a2f0a3
   * - `release21_signoff <release21_signoff.rst>`_
     - whole sign-off with ``--release``, PASS
     - +41.3 ps, sign-off +48.2 ps
     - 0
     - +10.1 ps FF, sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - 50,776 cells, 55%, cells 7,782 um2, 41.1 mW
     - 3a2f0a3
   * - `release21_signoff <release21_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder, PASS, 1,386 s
     - sign-off +48.2 ps
     - 0
     - sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - a38757a
   * - `trial22_a <release22_signoff.rst>`_
     - metal-only ECO, 8 spares; sign-off frozen, equiv and rtl, PASS
     - +41.3 ps
     - 0
     - +10.1 ps FF
     - 0
     - 0 router
     - 50,776 cells, none added
     - 9650401
   * - `trial22_b <release22_signoff.rst>`_
     - whole sign-off, FAIL (gatesim: bench round H7)
     - +41.3 ps, sign-off +48.2 ps
     - 0
     - +10.1 ps FF, sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - 50,776 cells, 9 spares used, 41.1 mW
     - ce3489f*
   * - `release22_race <release22_race.rst>`_
     - reset race at gate level on 2.1 and 2.2, PASS both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,272 and 7,320 trials, none wrong
     - ce3489f*
   * - `trial22_c <release22_signoff.rst>`_
     - whole sign-off, PASS
     - +41.3 ps, sign-off +48.2 ps
     - 0
     - +10.1 ps FF, sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - 50,776 cells, 9 spares used, 41.1 mW
     - 40a8b23
   * - `release22_record <release22_signoff.rst>`_
     - whole sign-off with ``--record``, PASS
     - +41.3 ps, sign-off +48.2 ps
     - 0
     - +10.1 ps FF, sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - 50,776 cells, cells 7,782 um2
     - 40a8b23*
   * - `release22_signoff <release22_signoff.rst>`_
     - whole sign-off with ``--release``, PASS
     - +41.3 ps, sign-off +48.2 ps
     - 0
     - +10.1 ps FF, sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - 50,776 cells, cells 7,782 um2, 41.1 mW
     - 4a2d8ef*
   * - `release22_signoff <release22_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder, PASS, 3,117 s beside two other runs
     - sign-off +48.2 ps
     - 0
     - sign-off +8.7 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 4a2d8ef
   * - `release30_trial_a <release30_floorplan.rst>`_
     - detailed placement
     - -42.0 ps (ideal clocks)
     - -46.5 ps
     - not timed
     - not routed
     - not routed
     - core 187.92 x 125.28 um, 66.58% at start, release 2.1's netlist
     - 888eb5c*
   * - `release30_trial_b <release30_floorplan.rst>`_
     - detailed placement
     - -41.9 ps (ideal clocks)
     - -105.8 ps
     - not timed
     - not routed
     - not routed
     - the same outline, release 2.1's netlist
     - 888eb5c*
   * - `release30_trial_c <release30_floorplan.rst>`_
     - final views after the post-route ECO
     - placed -35.5 ps, routed +40.1 ps
     - 0 routed
     - +10.1 ps FF
     - 0, 7 gcell edges into the router's reserve
     - 0 router
     - 1,604 hold cells, release 2.1's netlist
     - 888eb5c*
   * - `release30_trial_c2 <release30_floorplan.rst>`_
     - final views after the post-route ECO
     - placed +3.4 ps, routed +41.1 ps
     - 0
     - +10.1 ps FF
     - 0, 9 gcell edges into the reserve
     - 0 router
     - 2,168 hold cells
     - 3bc0e4d*
   * - `release30_trial_d <release30_floorplan.rst>`_
     - final views after the post-route ECO
     - placed +8.0 ps, routed +40.4 ps
     - 0
     - +10.1 ps FF
     - 0
     - 0 router
     - 1,903 hold cells, 857 spares
     - 888eb5c*
   * - `release30_race <release30_race.rst>`_
     - reset race on the final netlist at SS and FF, clk at 0.909, 1.212 and 1.818 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,816 trials, none wrong
     - 94956a2
   * - `release30_signoff <release30_signoff.rst>`_ (first run)
     - whole sign-off with ``--release``, FAIL on ``record`` alone (no row yet)
     - +40.9 ps, sign-off +47.6 ps
     - 0
     - +10.0 ps FF, sign-off +9.2 ps
     - 0, 15 gcell edges into the reserve
     - 0 router, 0 deck
     - 49,353 cells, cells 7,685 um2, 723 hold cells, 40.7 mW
     - e37557a*
   * - `release30_record <release30_signoff.rst>`_
     - whole sign-off with ``--record``, PASS
     - +40.9 ps, sign-off +47.6 ps
     - 0
     - +10.0 ps FF, sign-off +9.2 ps
     - 0
     - 0 router, 0 deck
     - 49,353 cells, cells 7,685 um2
     - 443d389*
   * - CI on a fresh clone
     - ``bash .ci/run``: 8 of 8 steps, 645 s beside the record run
     - placed, ideal clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - release 3.0 through placement, equivalence of the placed netlist
     - 91f696f
   * - `release30_signoff <release30_signoff.rst>`_
     - whole sign-off with ``--release``, PASS
     - +40.9 ps, sign-off +47.6 ps
     - 0
     - +10.0 ps FF, sign-off +9.2 ps
     - 0, 15 gcell edges into the reserve
     - 0 router, 0 deck
     - 49,353 cells, cells 7,685 um2, 40.7 mW, die 24,914 um2
     - 8a586a8*
   * - `release30_signoff <release30_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder, PASS, 3,216 s beside the release run
     - sign-off +47.6 ps
     - 0
     - sign-off +9.2 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 8a586a8
   * - CI on a fresh clone
     - ``bash .ci/run``: 8 of 8 steps, 552 s alone on the machine
     - placed, ideal clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - release 3.0 through placement, equivalence of the placed netlist
     - d3dbd70
   * - `release40_trial_a <release40_trials.rst>`_
     - release 3.0's netlist at 0.833 ns: placed -29.7 ps, routed +39.2 ps
     - +39.2 ps
     - 0
     - +10.1 ps FF
     - 0, 16 gcell edges into the reserve
     - 0 router
     - 50,087 cells, 1,021 hold cells, 16.4% SLVT
     - 21b707a*
   * - `release40_trial_b <release40_trials.rst>`_
     - release 3.0's RTL synthesized at 0.833 ns: placed -165.3 ps, routed +34.6 ps; the release layout
     - +34.6 ps
     - 0
     - +10.0 ps FF
     - 0, 5 gcell edges into the reserve, 3 after the repair
     - 0 router
     - 49,573 cells, 716 hold cells, 11.0% SLVT
     - 21b707a*
   * - `release40_record <release40_signoff.rst>`_
     - whole sign-off with ``--record``, PASS
     - +34.6 ps, sign-off +42.9 ps
     - 0
     - +10.0 ps FF, sign-off +8.9 ps
     - 0
     - 0 router, 0 deck
     - 49,573 cells, cells 7,704 um2, 44.2 mW
     - 4554206
   * - `release40_race <release40_race.rst>`_
     - reset race on the final netlist at SS and FF, clk at 0.833, 1.111 and 1.666 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,088 trials, none wrong
     - 5af0aa7
   * - `release40_signoff <release40_signoff.rst>`_
     - whole sign-off with ``--release``, PASS, 30 checks, ``frozen`` 0 changes to release 3.0's ports, pins, pin order and outline
     - +34.6 ps, sign-off +42.9 ps
     - 0
     - +10.0 ps FF, sign-off +8.9 ps
     - 0, 5 gcell edges into the reserve
     - 0 router, 0 deck
     - 49,573 cells, cells 7,704 um2, 44.2 mW, die 24,914 um2
     - 5af0aa7*
   * - `release40_signoff <release40_signoff.rst>`_ (second run)
     - whole sign-off with ``--release`` after the ``tb/pending`` row, PASS, 30 checks
     - sign-off +42.9 ps
     - 0
     - sign-off +8.9 ps
     - 0
     - 0 router, 0 deck
     - same figures
     - 4a7389d
   * - CI on a fresh clone
     - ``bash .ci/run``: 8 of 8 steps, 763 s beside the release run and the clean-clone build
     - placed, ideal clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - release 4.0 through placement, equivalence of the placed netlist
     - 4a7389d
   * - `release40_signoff <release40_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder: sign-off PASS, 30 checks; project checks but ``check-fields`` (listed miss) and self-test 18 of 18 passed; 4,830 s
     - sign-off +42.9 ps
     - 0
     - sign-off +8.9 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - b36be10
   * - CI on a fresh clone
     - ``bash .ci/run``: 8 of 8 steps, 515 s, with the metastability self-test case
     - placed, ideal clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - release 4.0 through placement, equivalence of the placed netlist
     - b25ef57
   * - `rel41_layout, rel41_layout2 <release41_signoff.rst>`_
     - ``--only`` layout checks on release 4.1's first layout: the first settling bounds stopped ``crossings``, ``power`` and ``ir`` (no register matched a bracketed pattern) and broke the 0.833 ns limit on ``set_max_delay`` (``sdc``); both mended, layout unchanged
     - +33.3 ps
     - 0
     - +9.0 ps FF
     - n/a
     - 0 router, 0 deck
     - same layout as the release
     - e590785*
   * - `release41_record <release41_signoff.rst>`_
     - whole sign-off with ``--record``, PASS, 29 checks
     - +29.9 ps, sign-off +33.3 ps
     - 0
     - +10.0 ps FF, sign-off +9.0 ps
     - 0, 9 and 71 nets rerouted by the ECO rounds
     - 0 router, 0 deck
     - 49,575 cells, cells 7,705 um2, 44.2 mW
     - 5da9fd9
   * - `release41_signoff <release41_signoff.rst>`_ (first run)
     - whole sign-off with ``--release``, PASS, 30 checks, ``frozen`` 0 changes to release 4.0's ports, pins, pin order and outline
     - sign-off +33.3 ps
     - 0
     - sign-off +9.0 ps
     - 0
     - 0 router, 0 deck
     - 2 cells added, 18 resized, 8 moved, die 24,914 um2
     - 3b1fe01
   * - `release41_bench <release41_signoff.rst>`_
     - ``--only`` lock, design, bench, coverage, mutants, gatesim after the engine rule took edge 5 only with ``+late_sync``: PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 16 of 16, gatesim 24 of 24, mutants 29 of 30 and 20 of 20, coverage 98.3 / 97.7 %
     - 1dd1745*
   * - `release41_signoff <release41_signoff.rst>`_ (second run)
     - whole sign-off with ``--release`` after the engine rule's edge 5 change (review L1), PASS, 30 checks
     - sign-off +33.3 ps
     - 0
     - sign-off +9.0 ps
     - 0
     - 0 router, 0 deck
     - same figures
     - 678c2cf
   * - CI on a fresh clone
     - ``bash .ci/run``: 9 of 9 steps, 698 s beside the release run and the clean-clone build, with the release tail REFIT step
     - placed, ideal clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - release 4.0 through placement, equivalence of the placed netlist
     - 699a23b
   * - `release41_signoff <release41_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder and HOME: exit 0 in 4,159 s; sign-off PASS, 29 checks (``lock`` not applicable without the locked files); project checks and self-test 22 of 22 passed; every release's checksums OK
     - sign-off +33.3 ps
     - 0
     - sign-off +9.0 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 678c2cf
   * - `release50_trials <release50_trials.rst>`_ (trial C)
     - global route of release 5.0; placed -69.9 ps before repair (trial A -44.4 ps after the tree stage's repair)
     - +18.9 ps after the tree stage, +23.6 ps at global route
     - 0
     - +10.0 ps
     - 0, 3 gcell edges into the detailed router's reserve
     - not routed
     - die 249.75 x 167.94 um (41,943.0 um2), 60.82% at start
     - 14cc4ed*
   * - `release50_signoff <release50_signoff.rst>`_ (first)
     - release 5.0's first routed layout, whole sign-off: FAIL on ``record`` alone (no row yet), 28 checks passed
     - +40.6 ps, sign-off +47.6 ps
     - 0
     - +10.1 ps FF, sign-off +8.6 ps
     - 0, 10 gcell edges into the reserve
     - 0 router, 0 deck
     - 875 hold cells, 60.83% at start
     - c9223ff*
   * - `release50_signoff <release50_signoff.rst>`_ (record)
     - release layout after the shift-mode crossing fix, ``--record``: PASS, 28 checks, 16 figures written
     - +40.7 ps, sign-off +46.0 ps
     - 0
     - +10.1 ps FF, sign-off +8.9 ps
     - 0, 10 gcell edges into the reserve
     - 0 router, 0 deck
     - 765 hold cells, die 41,943.0 um2, 62.50 mW
     - 955518d
   * - `release50_signoff <release50_signoff.rst>`_ (release)
     - whole sign-off with ``--release`` on the release layout: PASS, 29 checks, ``record`` 18 of 18
     - sign-off +46.0 ps
     - 0
     - sign-off +8.9 ps
     - 0
     - 0 router, 0 deck
     - same figures
     - 0765530
   * - CI on a fresh clone
     - ``bash .ci/run``: 13 of 13 steps, 828 s beside the clean-clone build, with the simulator checks' bad inputs at 1,024 instances
     - placed, ideal clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - release 5.0 through placement, equivalence of the placed netlist
     - a157dee
   * - `release50_signoff <release50_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder and HOME: exit 0 in 7,461 s; sign-off PASS for releases 4.1 (29 checks) and 5.0 (28, ``lock`` not applicable without the locked files); project checks of both and self-tests 22 and 24 passed; every release's checksums OK
     - sign-off +46.0 ps
     - 0
     - sign-off +8.9 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 0765530
   * - `release51_reports <release51_reports.rst>`_
     - release 5.0's stage databases timed again with every path group, no stage run; final layout with the hclk to clk bound tightened to 250 ps: ``path delay`` -23.40 ps at SS, 3 ends, ``make check-slack`` FAIL as it must
     - +40.7 ps, path delay +103.9 ps, asynchronous +775.3 ps
     - 0
     - +10.1 ps FF
     - n/a
     - n/a
     - same layout
     - 99b943e*
   * - `release51_signoff <release51_signoff.rst>`_ (trials)
     - ECOs on release 5.0's final layout: A, the seven SRAM gates one tree level up; B, SRAM clock pins repaired with 6 ps more hold uncertainty; C, the buffer behind the seven gates taken out and each gate an ICGx4
     - A +27.3 ps, B and C +40.7 ps
     - 0
     - A +8.1 ps, B and C +10.1 ps FF; SRAM inputs C +12.8 ps
     - n/a
     - 0 router
     - hold cells A 908, B 1,073, C 765
     - c2cd22a*
   * - `release50 frozen tree <release51_signoff.rst>`_
     - ``make release50`` from ``releases/5.0``: no stage rebuilt on the kept build folder; every stage from an empty one in 509 s at four threads; 15 of 15 of the tree's project checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - DEF 396589c5, GDS 67ce6dc8, byte for byte
     - 7d3d33f
   * - `release51_signoff <release51_signoff.rst>`_ (first)
     - release 5.1's ECO layout, whole sign-off: FAIL on ``record`` alone (release 5.0's counts of exceptions), 29 checks passed
     - +40.7 ps (path delay +104.0 ps, asynchronous +775.3 ps), sign-off +46.0 ps
     - 0
     - +10.1 ps FF, sign-off +9.3 ps; SRAM inputs +12.0 ps
     - n/a
     - 0 router, 0 deck
     - 765 hold cells, 62.49 mW
     - 2d7ef50
   * - `release51_signoff <release51_signoff.rst>`_ (record)
     - release layout after the review's constraint fixes, ``--record``: PASS, 29 checks, 16 figures written
     - +40.7 ps (path delay +104.0 ps, asynchronous +775.3 ps), sign-off +46.0 ps
     - 0
     - +10.1 ps FF, sign-off +9.3 ps
     - n/a
     - 0 router, 0 deck
     - DEF 7091154d, 54 exceptions
     - 8275b94
   * - `release51_signoff <release51_signoff.rst>`_ (release)
     - whole sign-off with ``--release`` on the release layout: PASS, 30 checks, ``frozen`` 4 of 4, ``record`` 18 of 18
     - sign-off +46.0 ps
     - 0
     - sign-off +9.3 ps
     - n/a
     - 0 router, 0 deck
     - same figures
     - 8b93587
   * - CI on a fresh clone
     - ``bash .ci/run``: 13 of 13 steps, 747 s beside the clean-clone build
     - placed, ideal clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - release 5.0's tree through placement, equivalence of the placed netlist
     - 8b93587
   * - `release51_signoff <release51_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder and HOME: exit 0 in 7,043 s; sign-off PASS for releases 4.1 and 5.1 (29 checks each, ``lock`` not applicable without the locked files); project checks of both and self-tests 22 and 43 passed; every release's checksums OK
     - sign-off +46.0 ps
     - 0
     - sign-off +9.3 ps
     - 0
     - 0 router, 0 deck
     - same layout, byte for byte
     - 8b93587
   * - `release52_signoff <release52_signoff.rst>`_ (first)
     - release 5.2's metal-only ECO on release 5.1's final layout (4 nets routed again, one spare tie), whole sign-off: PASS, 30 checks, ``frozen`` 4 of 4, ``record`` 18 of 18
     - +40.7 ps (path delay +104.0 ps, asynchronous +775.3 ps), sign-off +46.0 ps
     - 0
     - +10.1 ps FF, sign-off +9.3 ps
     - n/a
     - 0 router, 0 deck
     - no cell added or moved, 62.49 mW
     - d38e4ca*
   * - `release52_signoff <release52_signoff.rst>`_ (record)
     - ``--record`` on the release layout: PASS, 29 checks, 16 figures written
     - sign-off +46.0 ps
     - 0
     - sign-off +9.3 ps
     - n/a
     - 0 router, 0 deck
     - DEF 43a07ae0, reference synthesis 50,994 cells
     - 979f822
   * - `release52_signoff <release52_signoff.rst>`_ (release, killed)
     - ``--release`` of release 5.2 and ``--record`` of release 4.2 side by side with the project checks: both killed by the kernel for memory after ``crossings``; the race check timed out in 7 of 48 simulations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same layouts
     - 027be76
   * - `release52_signoff <release52_signoff.rst>`_ (release)
     - ``--release`` on release 5.2's layout: PASS, nothing open, 30 checks, ``frozen`` 4 of 4, ``record`` 18 of 18
     - sign-off +46.0 ps
     - 0
     - sign-off +9.3 ps
     - n/a
     - 0 router, 0 deck
     - same figures
     - cbb9260
   * - `release52_signoff <release52_signoff.rst>`_ (release 4.2, record)
     - release 4.2's metal-only ECO on release 4.1's final layout (6 nets routed again, two spare ties), ``--record``: PASS, 29 checks, 16 figures written
     - +29.9 ps, sign-off +33.3 ps
     - 0
     - +10.0 ps FF, sign-off +9.0 ps
     - n/a
     - 0 router, 0 deck
     - DEF e18b8d37, 44.22 mW
     - cbb9260
   * - `release52_signoff <release52_signoff.rst>`_ (release 4.2, release)
     - ``--release`` on release 4.2's layout: PASS, nothing open, 30 checks, ``frozen`` 5 of 5, ``record`` 18 of 18
     - sign-off +33.3 ps
     - 0
     - sign-off +9.0 ps
     - n/a
     - 0 router, 0 deck
     - same figures
     - f96771b
   * - CI on a fresh clone
     - ``bash .ci/run``: 13 of 13 steps, 436 s beside the clean-clone build
     - placed, ideal clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - release 5.0's tree through placement, equivalence of the placed netlist
     - f96771b
   * - `release52_signoff <release52_signoff.rst>`_ (clean checkout)
     - ``make signoff`` from an empty build folder and HOME: exit 0 in 4,061 s; sign-off PASS for releases 4.2 and 5.2 (29 checks each, ``lock`` not applicable without the locked files); project checks of both passed or OPEN on ``tb/pending``; self-tests 48 and 22 passed; every release's checksums OK
     - sign-off +46.0 ps and +33.3 ps
     - 0
     - sign-off +9.3 ps and +9.0 ps
     - 0
     - 0 router, 0 deck
     - same layouts, byte for byte
     - f96771b

Path groups by stage
--------------------

Worst slack in ps of each path group over the four scenes, from each stage's slack report after its repair. Hold
is the worst of every group, and a group with no paths at any stage (``gated clock``) has no column. Release 5.0's
figures come from its stage databases timed again by run ``release51_reports``, whose setup figures are all at SS
in functional mode and hold figures at FF.

=======  ================  ========  ========  ==========  ============  ========  ============
Release  Stage             clk       hclk      path delay  asynchronous  Hold      Ends below 0
=======  ================  ========  ========  ==========  ============  ========  ============
5.0      4_cts             +17.56    +615.71   +60.80      +768.55       +10.01    0
5.0      5_1_global_route  +17.01    +615.37   +83.34      +772.44       +9.99     0
5.0      5_route           +22.82    +615.61   +103.95     +775.27       +7.59     0
5.0      5_eco             +40.72    +615.61   +103.94     +775.27       +10.05    0
5.0      6_final           +40.72    +615.61   +103.94     +775.27       +10.05    0
5.1      5_eco             +40.72    +167.95   +103.98     +775.27       +10.05    0
5.1      6_final           +40.72    +167.95   +103.98     +775.27       +10.05    0
5.2      5_eco             +40.72    +167.99   +103.98     +775.27       +10.05    0
5.2      6_final           +40.72    +167.99   +103.98     +775.27       +10.05    0
=======  ================  ========  ========  ==========  ============  ========  ============
