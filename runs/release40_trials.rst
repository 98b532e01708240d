Release 4.0 trials
==================

These runs decided how release 4.0, release 3.0's function, outline and pins with clk at 1.2 GHz (0.833 ns) and
hclk at 300 MHz (3.333 ns), closes timing. The constraints changed from release 3.0's only in the periods and the
bounds and budgets that follow them: the clk period, the reset and crossing bounds at 0.833 ns, the scan budgets at
40% of it (333.2 ps) and hclk at 3.333 ns. Uncertainty, OCV, the north and AHB budgets and shift at 100 MHz are
release 3.0's. Each trial ran release 3.0's floorplan and layout scripts unchanged at four threads (``make place``,
``make report-units``, then ``make final``), in results folders of their own, ``build/trial40_a`` and
``build/trial40_b``. Trial B is the release: the root's ``make final`` gave the same synthesized netlist and
placement byte for byte, and its final layout is the one of runs ``release40_record`` and ``release40_signoff``.

Placed, release 3.0's netlist at 0.833 ns
-----------------------------------------

Trial A placed release 3.0's synthesized netlist, made at 0.909 ns, in release 3.0's floorplan at the new periods,
before any change. Slack is with ideal clocks, scan flops and clock gates in, 5% OCV and the 30 ps uncertainty, and
placement runs no timing repair. Worst slack -29.7 ps, total -233.8 ps over 20 of 20,580 clk endpoints; hclk
+709.6 ps.

======================================  =======  ==========  ==========  ================================================
Unit                                    Failing  Worst (ps)  Total (ps)  Worst path
======================================  =======  ==========  ==========  ================================================
``u_rebuild_scheduler.u_sah_core``      7        -29.7       -115.8      evaluator 2's ``area[7]`` to
                                                                         ``product_high[21]``: the register's QN drives
                                                                         13 loads with a 321 ps slew (190 ps), then the
                                                                         multiplier's compressor
``u_refit_engine.area``                 12       -20.4       -108.8      ``xy_low[6]`` to ``out_area[23]``: the final
                                                                         adder's carry chain, mostly LVT, 800 ps of path
``u_refit_engine``                      1        -9.2        -9.2        ``gather_near`` to ``result_box[32]``: the child
                                                                         compare and select, ending on a wire with a
                                                                         104 ps slew
``u_rebuild_scheduler.u_partitioner``   0        +0.4        0           ``offset_high[3]`` to
                                                                         ``product_high_lower[22]``
======================================  =======  ==========  ==========  ================================================

Each of the three misses is a drive or Vt question that the layout's repair answers: an undersized register
driving a fanout of 13, an adder chain in LVT that SLVT cells shorten within the 32% bound, and a slow final wire.
None is a logic depth that needs a pipeline stage, so the RTL was left as it is, and the function, the ID and the
cycle counts stay release 3.0's. The refit's 44 cycles of headroom and the sweep's none were not needed.

Trials
------

=====  ===========================================  =========  =========  =================  ======================  =====  =====  =====
Trial  What changed                                 Placed     Global     Reserve edges      Routed: setup SS, hold  Hold   SLVT   Skew
                                                    WNS (ps)   route      (first pass,       SS, hold FF (ps)        cells         (ps)
                                                               WNS (ps)   after repair)
=====  ===========================================  =========  =========  =================  ======================  =====  =====  =====
A      release 3.0's netlist at 0.833 ns            -29.7      +0.97      16, not counted    +39.2, +25.3, +10.1     1,021  16.4%  34.0
B      release 3.0's RTL synthesized at 0.833 ns    -165.3     +2.49      5, 3               +34.6, +17.2, +10.0     716    11.0%  38.0
=====  ===========================================  =========  =========  =================  ======================  =====  =====  =====

Routed figures are the layout stage's own timer after the post-route ECO, and skew the spread of the registers'
clk arrivals at SS from the flow's clock report (release 3.0's layout reads 52.0 ps there, 50.8 ps in sign-off).
Both trials had no overflow.

*A.* Closes with +39.2 ps at SS, but the netlist was made for 0.909 ns: the layout's repair did the whole step to
0.833 ns, with 8,221 SLVT cells against B's 5,442 and 1,021 hold cells against 716. Its first global route filled
16 gcell edges into the detailed router's reserve, against release 3.0's 15.

*B.* Synthesis at 0.833 ns gave 44,766 cells against 44,376, 10.9% SLVT against 6.3%, and 0.3% more area. Its layout
estimate met the clock with 9 ps to spare, while its own timing of the netlist read -79.6 ps at the clk registers,
and at placement the refit area unit missed by 165.3 ps on four endpoints
(``result_box[16]`` to ``extent_y[13]``), on a structure that synthesis had chosen for its estimate of the wires,
and the SAH core by 83.8 ps on eight. The tree stage's repair took the whole design to +9.95 ps, global routing to
+2.49 ps, within 5% of the period, and the routed layout to +34.6 ps. Its first global route filled 5 edges into the
reserve, and after the repair's incremental routing 3 remained, all between the bin macros at x = 32.5 um; the
leaf-to-instance channel, where release 3.0 had 7, has none. B keeps the release's own synthesis at its own clock,
the hold cells at release 3.0's count and SLVT lower than A, so B is the release.

No third trial was run: B met every target with room at its first routing, and nothing in its placed report called
for an RTL change.

Worst paths
-----------

Before is release 3.0's sign-off layout at 0.909 ns (run ``release30_signoff``), and trial A placed at 0.833 ns;
after is release 4.0's final layout (run ``release40_record``). Sign-off times with 5% OCV, the uncertainties and
the SRAMs' 10% derate.

================  ============================================  ============================================
Check             Before                                        After, release 4.0
================  ============================================  ============================================
setup, func, SS   +47.6 ps at 0.909 ns: evaluator 1's           +42.9 ps: ``u_sweep.g_slice[1].u_quantizer``
                  ``area_count[6]`` to ``product_high[22]``;    ``offset[0]`` to ``product_high[15]``
                  trial A placed at 0.833 ns: -29.7 ps,
                  evaluator 2's ``area[7]`` to
                  ``product_high[21]``
setup, func, FF   +288.6 ps: ``node_ready`` to                  +217.1 ps: ``node_ready`` to
                  ``u_node_stream.node_box[17]``                ``u_node_stream.record_ready``
hold, func, SS    +21.0 ps: ``scan_in[5]`` to                   +14.9 ps: ``update_box[27]`` to
                  ``u_update_port.ready_sampled`` (SI)          ``u_update_port.write_box[27]``
hold, func, FF    +9.2 ps: a scan hop in the partitioner        +8.9 ps: ``u_instance_store.bank_write_box[1][31]``
                                                                to instance bank 1's ``wd_in[31]``
setup, shift, SS  +835.3 ps: ``rst_n`` to                       +768.6 ps: the same path, under the 833 ps bound
                  ``u_update_reset.stage[0]``, 909 ps bound
================  ============================================  ============================================

Pictures
--------

.. figure:: ../doc/images/release40_layout.png
   :width: 100%

   Release 4.0's final layout (``build/release40/6_final_small.png``, the layout of run ``release40_record``).

.. figure:: ../doc/images/release40_congestion.png
   :width: 100%

   Its routing congestion (``build/release40/6_final_congestion_small.png``): 80 to 100% under the bins, over the
   slice rows and between the leaf-order macro and the instance banks, 40 to 80% elsewhere, as in release 3.0.
