=============================
Daleth-BVH integration notes
=============================

Daleth-BVH is delivered as one hard macro, ``daleth_bvh``, placed four times
on the chip, once in each ray-tracing cluster. This note tells you what the
hand-off contains and what the top level must provide around each copy. The
behaviour at the ports is in *Daleth-BVH interface*, and the design itself in
*Daleth-BVH specification*.

Hand-off views
==============

``make final`` writes every view under ``build/daleth_bvh/``. None of them is
committed, because each is rebuilt from the committed sources.

.. table:: Views

   ==========================  ==================================================
   File                        Contents
   ==========================  ==================================================
   ``6_final.gds``             layout, with the kit's cells as instances and the
                               SRAM macros as empty abstracts
   ``6_final.lef``             abstract LEF of the block
   ``6_final_slow.lib``        timing model at SS (0.63 V, 100 C)
   ``6_final_fast.lib``        timing model at FF
   ``6_final.v``               final netlist, scan included, no physical cells
   ``6_final_slow.spef``,      parasitics of the routed block
   ``6_final_fast.spef``
   ``6_final_func.sdc``,       constraints of the two modes as the block was
   ``6_final_shift.sdc``       closed with them
   ``6_final.def``             routed design
   ==========================  ==================================================

Each timing model is written in a session of its own with only its corner
loaded, from a copy of the functional SDC without the driving-cell lines that
name the slow library. A model written with both corners loaded would give the
fast view the slow clock-to-output delay and hide hold misses at the top.

The SRAM views of the kit are typical only. The block derates them by 10 %
at both corners, so every figure that rests on them is an estimate.

Outline and pins
================

The die is 212.49 x 143.10 um and the core 208.17 x 138.78 um, with the long
edge north. The outline is frozen, so you can plan the cluster's floorplan on
it.

The north edge abuts the instance-transform and traversal units. Its 237 pins
are on M5 at a pitch of about 0.88 um, in this order from west to east:
``update_valid``, ``update_ready``, ``update_box[0]`` to ``[95]``,
``update_index[0]`` to ``[8]``, ``node_box[0]`` to ``[95]``,
``node_links[0]`` to ``[22]``, ``node_index[0]`` to ``[8]``, ``node_valid``,
``node_ready``. Place the neighbours' pins in the same order, so that the
buses cross the abutment without a turn. The west edge carries AHB-Lite, the
two clocks, the two resets and the scan pins on M4.

Signals use M1 to M7. M8 and M9 carry only power, and the block's supply
pins are its M9 straps (VDD and VSS, 2.0 um wide, every 6.48 um for each
rail). Connect
the cluster's grid to those straps. No signal of the top may route over the
block on M1 to M7.

Clocks and resets
=================

``clk`` is the 1.0 GHz L2 fabric clock and ``hclk`` the 250 MHz AHB fabric
clock, asynchronous to it. Both enter on the west edge and each drives its own
tree inside the block. In the run ``final_signoff`` the mean insertion delay at
SS was 277 ps for ``clk`` and 136 ps for ``hclk`` (161 ps and 81 ps at FF).
Balance the cluster's tree against those figures.

``rst_n`` and ``hresetn`` are asynchronous, active low, and are synchronized
inside the block. Hold each one low for at least 16 ns with both clocks
running. *Daleth-BVH interface* says what each reset alone does.

Port timing
===========

The block was closed with these budgets, counted from the mean clock arrival
at its registers. Every north-edge input goes straight into a register and
every north-edge output comes straight from one, so the neighbours can count
on the rest of the cycle.

.. table:: Port budgets

   ==============================  ======================  ======================
   Ports                           Input delay             Output delay
   ==============================  ======================  ======================
   ``update_*``, ``node_*``        0.4 ns of 1.0 ns        0.4 ns of 1.0 ns
   AHB-Lite                        2.2 ns of 4.0 ns        2.2 ns of 4.0 ns
   scan                            40 % of the period      40 % of the period
   ==============================  ======================  ======================

The drivers are modelled as BUFx2 cells and the loads as 4 fF on the north
edge and 10 fF elsewhere. Keep the neighbours' pin loads within those.

Test
====

In the mode ``shift`` both clocks run at 100 MHz in phase from the tester.
``scan_mode`` high holds both internal resets inactive, and ``scan_en`` high
selects shift and opens both clock gates. The eight chains run from
``scan_in[k]`` to ``scan_out[k]`` and are balanced within one flop. A chain
that crosses from one clock to the other has a lockup latch there. Hold
``scan_mode`` and ``scan_en`` low in functional mode.

Power
=====

The static IR drop of each rail is held to 2 % of the supply inside the
block, with 2 mW for each 256x128 SRAM and 1 mW for each other macro. Drops of
the levels add, so the cluster's grid must keep its own drop to what is left of
the chip's budget at the block's straps.
