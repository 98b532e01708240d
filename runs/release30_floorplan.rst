Release 3.0 floorplan trials
============================

These runs chose the floorplan of release 3.0, release 2.2's function in a 3:2 outline of at most 25,000 um2 of
die. Each arrangement was judged at placement (``make place``, ``make report-units``) with scan flops, clock gates,
5% OCV and the 30 ps setup uncertainty in and ideal clocks, and the promising ones were taken through routing and
the post-route ECO (``make final``). Trials A to C ran in a scratch checkout on release 2.1's synthesized netlist,
which differs from release 2.2's by the command-field change alone (44,152 against 44,366 cells). C2 to E ran at
the root on release 2.2's netlist. Trial E is the release layout of run ``release30_signoff``.

Outline
-------

The floorplan script takes the tallest 3:2 core on the 0.54 um height grid whose die, with the 2.16 um margin on
each side, stays within 25,000 um2.

==================================  ====================================  ==========================
Figure                              Release 3.0                           Release 2.2
==================================  ====================================  ==========================
die                                 192.24 x 129.60 um, 24,914 um2        212.49 x 143.10 um, 30,407
core                                187.92 x 125.28 um, 23,543 um2        208.17 x 138.78 um, 28,890
next 3:2 core up                    188.73 x 125.82 um, die 25,124 um2    not sized by area
starting utilization                66.85% with planned hold buffers      54.44%
standard-cell density at the start  53% of the 14,519 um2 outside the     38%
                                    macros and halos
==================================  ====================================  ==========================

Trials
------

=====  ===============================================  ==========  ===================================  =====
Trial  Arrangement                                      Placed WNS  Routed: setup SS, hold SS, hold FF   Hold
                                                                                                         cells
=====  ===============================================  ==========  ===================================  =====
A      link banks and leaf order under the update       -42.0 ps    not routed
       pins, the 84 um stores east of them
B      leaf order under the update pins, the other      -41.9 ps    not routed
       stores east of them, link column 2.8 um off
       the east core edge
C      B with the link column on the east core edge     -35.5 ps    +40.1, +24.6, +10.1 ps                1,604
C2     C on release 2.2's netlist                       +3.4 ps     +41.1, +20.3, +10.1 ps                2,168
D      C2 with the slice rows packed under the bins,    +8.0 ps     +40.4, +17.4, +10.1 ps                1,903
       the west pins in the south-west and the spare
       grid scaled to the core
E      D with the scan chains stitched by clock branch  +11.4 ps    +40.9, +25.2, +10.0 ps                723
=====  ===============================================  ==========  ===================================  =====

*A.* The 84 um stores can't stand under the update pins, where the slice rows, the bins and the port band need
the rest of the height, so A put the three 42 um macros there. The worst path ran 100 um from
``u_rebuild_scheduler.current_box[80]`` at (121, 83) through the node area unit's adder to
``u_node_area.extent_z[14]`` at (19, 77), since the link banks' write data pulled the unit west.

*B.* Only the leaf order stays under the update pins, across a channel from the instance banks that its reads
address, and the link banks go east beside the node banks. The link column ended 2.8 um short of the east core
edge, and the placer filled that strip with the refit area unit: ``u_refit_engine.area.xy_high[11]`` at (168, 9) to
``out_area[32]`` at (189, 25), through an adder at (169, 40).

.. figure:: images/release30_trial_b.png
   :width: 100%

   Trial B at placement. Green is the SAH core, yellow the refit engine and cyan the partitioner. The link column
   stands 2.8 um off the east edge.

*C.* With the link column on the east edge the refit area path still crossed the three channels between the
instance, node and link banks, from ``u_refit_engine.result_box[32]`` at (80, 31) to an adder at (123, 45) and
``area.extent_z[14]`` at (161, 39): -35.5 ps, within 4% of the period. The repair after the clock trees closed it,
and the routed layout met setup with +40.1 ps. The review of this plan (*Daleth-BVH design review*, section Release
3.0, J1 to J4) then found trial C's spare check broken: the fixed 26 by 23 um spare pitch gave 7 by 5 grid points,
10 of which fell on macros or on the slice band, which covered the whole 42 um between the leaf order and the bins,
and the west pins, spread over the whole edge, spread the AHB registers over 79 um, so one hclk register lay
35.75 um from its nearest hclk spare flop.

*C2.* Trial C on release 2.2's netlist placed at +3.4 ps: global placement moves the worst path by some tens of
picoseconds between netlists, so the placed figure is read as a band. Hold repair placed 2,168 cells.

*D.* The slice register rows are packed three rows apart under the bins (9.7 um), the west pins stand together in
the south-west at 0.48 um, and the spare grid is 8 by 6 points scaled to the core, with a dropped point retried at
three times the search radius. On the release layout (trial E, the same floorplan) the spare check passes with every
register within 16.1 um of a spare flop. Hold repair in trial D still placed 1,903 cells, 1,482 of them on scan inputs in shift.

*E.* 1,120 of trial D's scan-input hold cells sat on hops between a flop of the refit or rebuild gate's branch and
one of another branch. The tree balances a gated branch against the free one only to some 35 ps at FF, for example
``u_refit_engine.fetched_box[65]`` clocked at 156.4 ps and the next flop on its chain, ``u_command_crossing.ratio[5]``,
at 191.1 ps. The chains are now stitched in one loop for each branch, after the hclk flops, so a chain changes branch
at most three times. Hold repair then placed 723 cells, 336 of them on scan inputs and 20 at SRAM inputs.

.. figure:: images/release30_place.png
   :width: 100%

   Trial E, the release, at placement. Green is the SAH core, yellow the refit engine and cyan the partitioner.

Power grid
----------

The placed drop estimate (``make grid-estimate``: TT, one flat activity of 0.1, the macros at their sheet power)
read trial C at 0.230% on VDD and 0.497% on VSS, against 0.267% and 0.311% for release 2.1's placement in its own
outline. VSS rises because the smaller die holds 6 VSS bumps where release 2.2 had 12. The estimate's ratio to the
routed sign-off drop has been 1.9 to 4.1 in earlier releases, so the straps were left as release 2.2's and the drop
was measured on the routed layout (run ``release30_signoff``).

Not covered
-----------

- Trials A and B were not routed, and their placed figures come from single global placements.
- No floorplan with the macros along the north or east edge was tried, since the north band holds the port
  registers under 237 pins.
