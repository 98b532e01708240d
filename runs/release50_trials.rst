Release 5.0 trials
==================

These runs took release 5.0, the large-scene derivative ``daleth_bvh_large``, from its first synthesis through
global routing in the floorplan of *Daleth-BVH specification*, section Release 5.0, the large-scene derivative. Each
ran the root's flow at four threads (``make groute``, then ``make report-units`` and ``make pictures-groute``) on
the RTL of commit 14cc4ed, in ``build/release50``. Slack is clk's at SS in functional mode with scan flops, clock
gates, 5% OCV and the 30 ps uncertainty in. Placement runs no timing repair and times ideal clocks; the tree stage
and the global route stage repair and time propagated clocks, both modes at SS and FF. Trial C is the layout that
the root builds.

Synthesis at 0.833 ns
---------------------

Synthesis gave 51,054 cells, 17 of them macros, so 51,037 standard cells against release 4.1's 44,766 (+6,271,
+14.0 %), with 11,292 flops (9,894) and 11.8 % SLVT (10.9 %). The area budget estimated about 49,900 cells. After
the scan swap the cells take 8,214.5 um2 (7,249.1), against the budget's 8,184.8 um2, and the floorplan's starting
utilization is 60.82 % with taps, spares and the planned hold buffers on 1,515 registered SRAM inputs (budget
60.8 % and 1,505). Synthesis names only registers by their unit, so ``flow/unit_registers.py`` counts registers by
unit; the other cells grew by 4,873.

=======================================  ========  ========  =======  ============================================
Unit                                     4.1       5.0       Growth   Cause
=======================================  ========  ========  =======  ============================================
``u_rebuild_scheduler``                  1,229     1,820     +591     degraded vector, 511 to 1,023 flags, and
                                                                      the wider slot and count registers
``u_node_store``                         369       632       +263     two more banks' edge registers, wider words
``u_instance_store``                     310       523       +213     two more banks' edge registers
``u_link_store``                         193       338       +145     two more banks' edge registers, wider links
``u_rebuild_scheduler.u_partitioner``    1,397     1,449     +52      wider positions, counts and links
``u_leaf_store``                         75        118       +43      the second leaf bank
``u_rebuild_scheduler.u_sah_core``       3,476     3,501     +25      11-bit bin counts
the other units                          2,845     2,911     +66      wider indices, the 131-bit record
registers                                9,894     11,292    +1,398   (budget 1,406)
=======================================  ========  ========  =======  ============================================

Trials
------

=====  ========================================  ===============  ==============  ==============  ========  =======
Trial  What changed                              Placed WNS, TNS  Tree stage WNS  Global route    Reserve   Hold
                                                 (unrepaired)     after repair    WNS             edges     cells
=====  ========================================  ===============  ==============  ==============  ========  =======
A      the specification's floorplan, release    -69.9 ps,        -44.4 ps,       +24.5 ps        9, 7      not
       4.1's scripts with the names of           -415.6 ps        -44.4 ps                                  counted
       ``u_bvh``
B      A with each ``scan_out`` buffer beside    -187.1 ps,       +19.4 ps        +26.2 ps        9, 8      not
       its pin                                   -1,258.6 ps                                                counted
C      B with a second buffer beside each        -69.9 ps,        +18.9 ps, 0     +23.6 ps, 0     5, 3      1,353
       chain's last flop                         -438.0 ps
=====  ========================================  ===============  ==============  ==============  ========  =======

Reserve edges are the gcell edges of the first global route, then of the repair's incremental routing, that eat
into the fifth of each layer held back for the detailed router. No trial overflowed. The hold cells are trial C's
at global route (1,170 after the tree stage; release 4.0 ended with 716).

*A.* The floorplan script placed every macro where the specification's table puts it, the 241 north pins at
1.018 um and the west pins from 3.24 um. The placed worst path ran from a quantizer's ``product_high[0]`` to bin
merge 1's ``read_address[2]``, an LVT FAx1 whose sum drives 10 fF at a 356 ps slew; every unit but the SAH core
was above 0 ps. The tree stage's repair left one endpoint at -44.4 ps: chain 4 ends on ``u_refit_engine``'s
``landed_slot[9]``, 230 um east of ``scan_out[4]``, and its output buffer stood beside that flop. The port net and
its buffer carry ``dont_touch`` so that no repair hangs logic on a port, which left the BUFx2 to drive 63 fF over
the whole run at a 323 ps slew::

     2    1.2   28.3   66.6  500.3 ^ u_bvh.u_refit_engine.landed_slot[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1   63.0  322.9  114.7  615.0 ^ scan_out_buffer_4/Y (BUFx2_ASAP7_75t_L)
               970.5  304.3  919.4 ^ scan_out[4] (out)

The chains are stitched by location after global placement, so any chain whose last flop lies far east meets the
same. Release 4.0's die was 58 um narrower, and its longest run fit.

*B.* The buffer was moved beside the pin, as the ``scan_in`` buffers stand, so that the run lies on the free net
before it. The tree stage's repair buffered the run, and the design met with 19.4 ps. The placed figure fell to
-187.1 ps, because each chain's last flop now drove its run on its own output net, loading its functional fan-out
as well (chain 7 ends on evaluator 0's ``extent_x[2]``, whose path to ``area[16]`` read -91.1 ps).

*C.* A second buffer beside each chain's last flop isolates the flop's own net, so the placed figure is the
logic's own again, -69.9 ps, and the run between the two buffers is repaired at the tree stage. Trial C met at both
bars with about 60 ps to spare against the -42 ps limit, so no RTL change was asked for, and the sweep keeps its
12 cycles.

Worst paths of trial C
----------------------

==================  =========  ==============================================================================
Stage               Slack      Path
==================  =========  ==============================================================================
placement           -69.9 ps   ``u_sweep.g_slice[1].u_quantizer.product_high[0]`` to
                               ``u_sweep.g_axis[1].u_merge.read_address[2]``: an LVT FAx1 sum into a long wire
                               (248 ps), then the carry chain
placement           -57.7 ps   ``u_refit_engine.landed_slot[9]`` to ``scan_out[4]``, before the run is
                               buffered
tree stage          +18.9 ps   ``u_sah_core.u_reciprocal.value[4]`` to
                               ``u_sweep.g_slice[5].u_quantizer.product_low[23]``
tree stage          +19.0 ps   ``u_refit_engine.area.extent_y[0]`` to ``yz_high[20]``
global route        +20.4 ps   ``g_evaluator[1].u_evaluator.extent_z[4]`` to ``area[15]``
global route        +23.0 ps   ``g_evaluator[2].u_evaluator.extent_z[2]`` to ``area[16]``
==================  =========  ==============================================================================

The stage slacks in the table of trials are each stage's own, at the end of its repair. The paths above come from
a fresh session on the saved database, which reads the port budgets' reference registers anew and gives +18.9 ps
after the tree stage and +20.4 ps at global route. hclk's worst is +616.5 ps, shift mode's +4,792 ps. Hold is
+21.9 ps at SS and +10.0 ps at FF in both modes. The clk tree's mean insertion is 413.9 ps at SS (release 4.0:
292 ps), with 34.5 ps of skew at SS and 24.7 ps at FF, and the slowest clock-pin edge 32.5 ps. Sign-off has not
timed any of these layouts, so every figure here is the flow's own and rests on the SRAMs' typical views.

Fourteen of the seventeen macro clocks lead the registers' mean by 41 to 63 ps at SS. Instance bank 0 (10.0 ps),
leaf bank 0 (11.9 ps) and link bank 2 (3.1 ps) lead by less, and instance bank 2 lags by 25.5 ps: the climb toward
the root stops at the 80 um reach before it gains the 40 ps, because the root enters on the west edge and reaches
the link banks 235 um east. Their inputs take hold cells instead, which is part of the 1,353. The layout that was
signed off climbs 200 um instead and adds a fourth hclk spare cluster (run record *Release 5.0 sign-off*), so its
placement, tree and figures differ from trial C's.

Settling bounds at global route
-------------------------------

The settling bounds of the functional constraints (``constraints/settle.sdc``) are timed with the rest at every
stage, so trial C's +23.6 ps covers them. Each first stage's own slack was read once more in a session on
``build/release50/5_1_global_route.odb`` with propagated clocks and the global routes' parasitics
(``report_checks -from`` each register, SS)::

    u_command_crossing.command_valid       -> u_engine_control.built_count[3]   max 752.9  actual 698.0  slack  55.0
    u_command_crossing.u_toggle_sync       -> data_out                          max 690.2  actual 505.0  slack 185.2
    u_update_reset.stage[0]                -> stage[1]                          max 792.7  actual 508.6  slack 284.0
    u_clk_bus_reset.stage[0]               -> stage[1]                          max 636.7  actual 511.2  slack 125.5
    u_hclk_engine_reset.stage[0]           -> stage[1]                          max 818.7  actual 201.6  slack 617.2
    u_hclk_bus_reset.stage[0]              -> stage[1]                          max 818.8  actual 202.4  slack 616.5
    u_completion_crossing.u_toggle_sync    -> data_out                          max 825.8  actual 197.0  slack 628.9
    u_idle_sync.first_stage                -> data_out                          max 823.3  actual 191.8  slack 631.5

``command_valid`` keeps 55.0 ps against release 4.1's 29.9 ps on its final layout. The placer put it at (128.1,
110.7) um beside the engine control's state registers, so the north-west region and the move that the specification
planned for it were not applied. ``make report-settle`` and ``make report-mtbf`` judge the final layout.

Checks
------

On trial C's placement ``make check-place`` passed (17 macros fixed, inside the core and on the grid, every supply
pin on its net, ``check_setup`` clean), ``make check-floorplan`` passed with 0 failures (outline 249.75 x 167.94 um,
41,943.0 um2, 3:2, 241 north pins from the design's ports in the sheet's order, 104 west pins, 14 south-row macros,
8 chains of 1,409 to 1,410 flops holding all 11,276 scan flops, layers), ``make check-utilization`` read 60.82 %
against the specification's 60.8 %, ``make early`` gave ``SIGNOFF PARTIAL`` with lock, placement (taps),
exceptions, constrained and sdc passed (48,531 timed endpoints, 20 exceptions), and ``make equiv
EQUIV_STAGE=3_place`` proved the placed netlist ``EQUIVALENT`` to the RTL in 24 s, with the 17 macros compared at
their pins. SLVT is 12.6 % of 57,249 cells at global route.

After the tree, ``check_setup`` lists the 27 AHB inputs that the RTL never reads (``haddr[1:0]``, ``hsize``,
``htrans[0]``, ``hwdata[31:11]``) as unconstrained endpoints, as it lists release 4.0's 28 on its own tree stage;
the sign-off configuration allows them as unread inputs. Every register and every port that is read is
constrained.

The changed checks still fail on their bad inputs: the self-test cases ``floorplan_pin_order``
(``tests/cases/north_pins_swapped.def``, order broken at position 2), ``floorplan_north_pins`` (the same DEF's 237
north pins against the sheet's 241) and ``utilization`` (73.00 % against 60.8 %), and ``pin_table`` on the swapped
DEF. ``flow/check_floorplan.py --north-pins 241`` on release 4.0's placement fails with 237 north pins.

Not run: detailed routing, the post-route ECO, the final views and any sign-off of the layout beyond the early run,
which are the next part of release 5.0.

Pictures
--------

.. figure:: images/release50_place.png
   :width: 100%

   Trial C placed (``build/release50/3_place.png``): the SAH core in green, the refit engine in cyan and the
   partitioner in yellow, over the south row of fourteen macros and the three bins under the update pins.

.. figure:: images/release50_congestion.png
   :width: 100%

   Its routing congestion at global route (``build/release50/5_1_global_route_congestion.png``): 80 to 100 % in a
   band just above the south row from the instance banks to the node banks, where the stores' read data turns
   north into the slice columns and the refit engine, between the bins and in channels 2 to 5, and 40 to 80 %
   elsewhere. The three reserve edges left after the repair all lie between the bins (x 40 and 56.4 um), as in
   release 4.0.
