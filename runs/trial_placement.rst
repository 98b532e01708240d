Trial placement
===============

This run decided the arrangement of the slice columns and the bin macros. It was made on the flow of commit
3370c27 with the netlist synthesized at 22:38, at full size with ``EVALUATOR_COUNT = 3``. Clocks were ideal, and
the figures come from placement parasitics.

Design and outline
------------------

========================  ===========================
Figure                    Value
========================  ===========================
Cells                     43,347, of them 9,883 flops
Core                      207.36 x 138.24 um
Die                       211.68 x 142.56 um
Starting utilization      54.32%
========================  ===========================

Slice registers
---------------

The slice registers were first fixed after global placement. The placer had then already spread their logic
over the free rows, and the fixed registers pulled the paths long. You can see this in the placed slack of that
try, -480 ps on clk. Fixing the registers at their slots before global placement lets the placer pack each
slice's logic around them, and that order stayed.

Bin macros
----------

Three orientations of the bin macros were placed. Bins facing east between the two columns of their axis gave
the lowest wirelength, 1.7% less HPWL than the next arrangement, and 18 gcell edges over capacity at global
route instead of 36.

Result
------

========================  ================  ================
Figure                    Earlier netlist   Netlist of 22:38
========================  ================  ================
Placed WNS, clk           -18.0 ps          +40.8 ps
Placed WNS, hclk          \-                +1256.7 ps
Placed TNS                \-                0
========================  ================  ================

The netlist of 22:38 was carried on to the clock trees. Hold was not timed, since clocks were ideal.
