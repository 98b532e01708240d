Trial placement at 1.1 GHz
==========================

This run placed release 1.2's function at clk 0.909 ns and hclk 3.636 ns, before anything was routed, to decide
what the faster grade needs. It was made on the flow of commit 3e9f773 with the work tree's constraints at the
new periods, at full size with ``EVALUATOR_COUNT = 3``. Scan flops, clock gates, 5% OCV and the 30 ps setup
uncertainty were in. Clocks were ideal, and the figures come from placement parasitics (``make place``,
``make report-units``, ``make grid-estimate``).

.. figure:: images/trial_1g1_placement.png
   :width: 100%

   Placement of the second try. Green is the SAH core with its bin macros, yellow the refit engine and cyan the
   partitioner. The pins, macros and slice rows are release 1.2's.

Design and outline
------------------

========================  ==================================================
Figure                    Value
========================  ==================================================
Synthesis                 43,983 cells, 9,894 flops, 2,279 SLVT (5.2%)
Placed                    47,815 cells with scan, spares and port buffers
SLVT at placement         3,879 of 47,815 cells, 8.1% (limit 32%)
Core, die                 208.17 x 138.78 um, 212.49 x 143.10 um
Utilization               54.01% of the core, 54.43% with planned hold buffers
Scan                      9,878 scan flops on 8 chains of 1,234 to 1,236
========================  ==================================================

Worst paths by unit
-------------------

The table gives each unit's worst endpoint at SS in functional mode, from ``build/release20/reports/3_place_units.txt``
of the second try. The refit area unit and the third evaluator's area multiplier, which set the 1.0 GHz grade, are
no longer the worst. Every unit but the SAH core meets the period at placement.

=====================================  =========  =============================================================
Unit                                   Slack      Worst path
=====================================  =========  =============================================================
``u_rebuild_scheduler.u_sah_core``     -34.6 ps   bin read data of axis 2 to the extent register of evaluator 0
``u_refit_engine.area``                +5.1 ps    extent to the YZ product in the area unit
``u_rebuild_scheduler.u_partitioner``  +28.2 ps   quantizer offset to the lower product
``u_rebuild_scheduler.u_node_area``    +30.8 ps   operand feed to the lower product
``u_refit_engine``                     +38.2 ps   held ratio to the threshold multiplier
``u_node_stream``                      +106.6 ps  ``node_ready`` to the record register
=====================================  =========  =============================================================

The one failing path runs from the bin macros in the north-west corner to the evaluators in the north-east, about
150 um of wire. In the first try, with the same netlist and the idle stage still off scan, the same unit's worst
path was +4.3 ps inside a quantizer's multiplier. Global placement moves the SAH core's wires by some tens of
picoseconds between runs, so its slack at placement is read as a band, not a figure. The post-placement repair of
the 1.0 GHz grade, which sizes and buffers after the clock trees, recovered more than that in every run. The
decision was to change no RTL, no threshold mix and no macro place before the clock trees, and to judge the SAH
core on the routed layout.

Power grid
----------

Dynamic power rises with the clock, and the 1.0 GHz grade's sign-off drop was 1.48% on VDD and 1.66% on VSS, at
the bin macros. The drop was estimated at placement by ``flow/grid_estimate.tcl``, at TT, with the macros at the
grade's 2.2 and 1.1 mW, fed from the sign-off configuration's bump points. The workload's activity needs a routed
netlist, so a flat toggle rate of 0.1 was taken, and each figure is read as a ratio against release 1.1's
placement in the same estimate. Clock gates and tie cells were left out, because with ideal clocks a gate carries
its whole tree's power in one cell (over 100 mV at that cell), and a tie cell never switches.

=============================  ==========  ==========  ==============================================
Placement, grid                VDD         VSS         Drop scaled to sign-off's 1.0 GHz figures
=============================  ==========  ==========  ==============================================
Release 1.1, M5/M6 at 5.4 um   2.48 mV     2.86 mV     1.48%, 1.66% (the measured ones)
1.1 GHz, M5/M6 at 5.4 um       2.46 mV     3.00 mV     1.47%, 1.85% at the bin macros
1.1 GHz, M5/M6 at 2.7 um       1.73 mV     2.22 mV     1.03%, 1.29%
=============================  ==========  ==========  ==============================================

With the grid of the 1.0 GHz grade the estimate left VSS about 8% under its 2% bar at the bin macros, which is
less than the estimate's own error. The M5 and M6 straps were therefore halved in pitch to 2.7 um, which takes
about two more tracks in every 5.4 um on both layers. The estimate then gives about 1.3% on VSS. The sign-off
run on the routed layout measures the real figure.

Scan
----

The scan script had kept every flop fed only from an earlier synchronizer stage off the chains, so the idle
level's extra hclk stage of release 1.2 stayed unscanned. A data synchronizer now holds two stages, and a flop
behind its second stage is ordinary state. The idle stage and the two toggle edge detectors went onto the chains
(9,878 scan flops from 9,875), and the chains stayed balanced within two flops. The three large_rebuild flops are
plain RTL flops in this grade and were on the chains in both tries.

Result
------

========================  ================  ================
Figure                    First try         Second try
========================  ================  ================
Placed WNS, clk           +4.3 ps           -34.6 ps (3.8%)
Placed TNS, clk           0                 -72.3 ps
Placed WNS, hclk          +954.0 ps         +939.8 ps
Grid, M5/M6 pitch         5.4 um            2.7 um
Scan flops                9,875             9,878
========================  ================  ================

The second try was within 5% of the period and was carried on to the clock trees. Hold was not timed, since
clocks were ideal.
