=============================
Daleth-BVH integration notes
=============================

Daleth-BVH is delivered as one hard macro, ``daleth_bvh``, placed four times
on the chip, once in each ray-tracing cluster. This note tells you what the
hand-off contains, how to read each view, and what the top level must provide
around each copy. The behaviour at the ports is in *Daleth-BVH interface*, and
the design itself in *Daleth-BVH specification*.

Every measured figure below comes from one layout and is gathered in the table
`Figures of the layout`_, which names the run that made it. When the layout
is rebuilt, that table is the one to update.

Hand-off views
==============

``make handoff`` builds the final layout if it is out of date and gathers the
views under ``build/release22/handoff/``. ``MANIFEST.txt`` in that folder
lists each file with its SHA-256 checksum, the commit and run that built it,
and the time it was written. None of the views is committed, because each is
rebuilt from the committed sources.

.. table:: Hand-off views

   =================================  ==========================================================
   File                               Contents
   =================================  ==========================================================
   ``daleth_bvh.gds``                 layout, with the kit's cells as instances and the SRAM
                                      macros as empty cells
   ``daleth_bvh.lef``                 abstract
   ``daleth_bvh_slow.lib``            timing model at SS (0.63 V, 100 C), library
                                      ``daleth_bvh_slow``
   ``daleth_bvh_fast.lib``            timing model at FF, library ``daleth_bvh_fast``
   ``daleth_bvh.v``                   final netlist, scan included, without fill and tap cells
   ``daleth_bvh_slow.spef``,          parasitics of the routed block
   ``daleth_bvh_fast.spef``
   ``daleth_bvh_func.sdc``,           constraints of the two modes, as the layout resolved them
   ``daleth_bvh_shift.sdc``
   ``daleth_bvh_model.sdc``           functional constraints without port drivers, from which
                                      the timing models were written
   ``daleth_bvh_spares.csv``          spare map: each spare cell's master, kind, cluster, clock,
                                      place and nearest register, whether the release uses it,
                                      and the nets of a used one
   ``daleth_bvh_eco_changes.txt``     change list of the metal-only ECO: each spare used, its
                                      function and nets, and each pin moved
   ``slice/slice_place.tcl``          slice register placement and its slot check
   ``slice/slots.txt``                slot of each slice register in this layout
   ``slice/floorplan_pins.tcl``,      pin and macro placement that fix the slot grid
   ``slice/floorplan_geometry.tcl``
   =================================  ==========================================================

``make readback`` reads the gathered views back as described below and
compares them with each other. It ends with a table of the model's port figures
against the flat timing of the routed block, and fails on any disagreement
beyond its tolerance.

Reading the views
=================

Abstract
--------

Read ``daleth_bvh.lef`` after the kit's technology LEF. The macro is of class
``BLOCK``. It carries obstructions over the whole die on M1 to M9 and on the
threshold-voltage layers, so a top router meets the block only at its pins.
The signal pins are on M5 along the north edge and on M4 along the west edge.
The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run from
the south edge to the north edge.

Timing models
-------------

Load one model at a time with the kit's cells of the same corner, the SRAM
views included. A session that holds both corners gives the fast view the slow
clock-to-output delays and hides hold misses. Each model describes the
functional mode only, and its times are in ps and its capacitances in fF.

Time the block with propagated clocks once the chip's clock tree is built. The
model's arcs then count from the block's clock pins. Under an ideal clock the
timer takes the clock edge as the arrival at the block's registers, and moves
the block's clock pin earlier by the model's clock tree latency (the least for
setup, the greatest for hold), so an ideal-clock run of the top must set its
clock latencies to the arrival at the registers.

The model's setup and hold figures already contain the block's derates (5% on
cells and wires, 10% on the SRAMs). Its clock-to-output delays and clock tree
latencies are nominal, so the top's own cell derates apply to them. Do not
exclude the model from the top's derates, and do not add a check derate to it.

The paths from some inputs are bounded inside the block by
``set_max_delay -ignore_clock_latency`` and not by a setup check. These are the
resets ``rst_n`` and ``hresetn``, and in functional mode ``scan_in[4]`` to
``scan_in[7]``, whose chains begin in the hclk domain. A model arc counts from
the clock pin through the block's tree, so it reads these paths better than the
block does by the capturing tree's latency. Bound them in the top as described
under `Clocks and resets`_, and take no figure for them from the model.

The model gives each input pin its whole net capacitance as one lumped load,
while the block's own timing sees the resistance of the wire from the pin to
the first buffer. Every input port buffer is therefore placed at its pin, so
that no input pin net is longer than 2.7 um, and the model's input figures
agree with the flat block within 0.3 ps for hold and 7 ps for setup, the
setup error on the pessimistic side.

Netlist, parasitics and constraints
-----------------------------------

For flat timing across the boundary, read ``daleth_bvh.v`` as the module
``daleth_bvh`` with the kit's cells and SRAM views of one corner, and each copy's
parasitics with ``read_spef -path``. The kit has one set of extraction rules,
so the two SPEF files hold the same extraction. The mode constraints name the
block's ports and leaf pins only. Their port budgets refer to one register's
clock pin (``-reference_pin``), the register nearest the mean clock arrival,
so they serve the block timed alone or flat in the top, but not a model. The
driving cells name no library, so that either corner's cells serve.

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
two clocks, the two resets and the scan pins on M4, 104 pins in all.

Signals use M1 to M7. M8 and M9 carry only power, and the block's supply
pins are its M9 straps (VDD and VSS, 2.0 um wide, every 6.48 um for each
rail). No signal of the top may route over the block.

Clocks and resets
=================

``clk`` is the 1.1 GHz L2 fabric clock (0.909 ns) and ``hclk`` the 275 MHz AHB
fabric clock (3.636 ns), asynchronous to it. Release 1.2, the 1.0 GHz grade,
ran them at 1.0 GHz and 250 MHz. Both enter on the west edge and each drives its own
tree inside the block. Balance the cluster's tree so that the neighbours'
registers are clocked at the block's mean register arrival, which is given
with the spread of the registers in `Figures of the layout`_. The models carry
the earliest and latest sink of each tree, the SRAM clock pins included, as
their clock tree latency.

``rst_n`` and ``hresetn`` are asynchronous, active low, and are synchronized
inside the block. Hold each one low with both clocks running for at least
16 ns and over at least the clock edges given in *Daleth-BVH interface*,
section Resets. The edges are the longer limit when the clocks run slower than
their functional periods (both at 10 ns, for example). That section also says
what each reset alone does. Inside the block each reset is bounded to one clk
period (909 ps) from the pin's driver to the first synchronizer stage,
without clock latency.
Bound the top's path to each reset pin to the share left of it, given in
`Figures of the layout`_.

Port timing
===========

The block was closed with these budgets, counted from the mean clock arrival
at its registers. Every north-edge output comes straight from a register, and
every north-edge input goes straight into one except ``node_ready``, which
drives the node port's load enables through about 0.35 ns of logic (finding
G2 of *Daleth-BVH design review*), so the neighbours can count on the rest of
the cycle.

.. table:: Port budgets

   ==============================  ======================  ======================
   Ports                           Input delay             Output delay
   ==============================  ======================  ======================
   ``update_*``, ``node_*``        0.4 ns of 0.909 ns      0.4 ns of 0.909 ns
   AHB-Lite                        2.2 ns of 3.636 ns      2.2 ns of 3.636 ns
   scan                            40 % of the period      40 % of the period
   ==============================  ======================  ======================

The minimum input and output delays are 0. The drivers are modelled as BUFx2
cells and the loads as 4 fF on the north edge and 10 fF elsewhere. Keep the
neighbours' pin loads within those.

To apply these budgets to a model in the top, where no register of the block
can be named, move each input delay later and each output delay earlier by the
reference register's clock arrival (late for ``-max``, early for ``-min``).
``make readback`` does so, and its model and flat figures then agree within
the tolerance that the run record states.

Test
====

In the mode ``shift`` both clocks run at 100 MHz in phase from the tester.
``scan_mode`` high holds both internal resets inactive, and ``scan_en`` high
selects shift and opens the refit and rebuild clock gates. The SRAM clock
gates follow their enable registers in shift as in function, because no scan
flop sits behind them. The eight chains run from
``scan_in[k]`` to ``scan_out[k]`` and are balanced within one flop. A chain
that crosses from one clock to the other has a lockup latch there. Hold
``scan_mode`` and ``scan_en`` low in functional mode. The models do not cover
the shift mode, so time the scan ports flat with ``daleth_bvh_shift.sdc``.

Power
=====

The static IR drop of each rail is held to 2 % of the supply inside the
block, with 2.2 mW for each 256x128 SRAM and 1.1 mW for each other macro, the
1.0 GHz grade's figures scaled with the clock. The
drops of the levels add, so the chip's grid must keep its own drop, up to the
block's straps, within what the block leaves of the chip's 2 %.

The block's drop was analysed with the supply fed as a flip-chip package would
feed it, from bumps on the M9 straps. Each rail has 12 bumps on a grid of about
50 um, staggered by about 25 um against the other rail's, and each bump's 16 um
pad lands on every strap of its rail under it, over 12 um of the strap's
length. Feed each copy of the block at least as well: at these places or
closer together, with no more resistance from the chip's grid to the straps.

.. table:: Bump centres of the analysed supply feed (um from the block's origin)

   ======  ===================================  ===========================
   Rail    x                                    y
   ======  ===================================  ===========================
   VDD     19.44, 68.04, 116.64, 168.48         8.78, 58.78, 108.78
   VSS     42.12, 93.96, 145.80, 191.16         33.78, 83.78, 133.78
   ======  ===================================  ===========================

Slice placement
===============

The box datapath is placed in bit slices by ``slice/slice_place.tcl``, which
runs in the router on a floorplanned database. It takes the six slice columns
from the ``update_box`` pins (16 pins each), the free rows between the SRAM
row on the core's south edge and the bin macros (``fakeregfile_64x64``), and
the fixed tap cells in those rows. It finds the slice registers by name, as
its table ``slice_stages`` lists them, and places each one at its slot with
the status ``FIRM``.

To place this block or a derivative, load the floorplanned database with its
pins, macros and taps, then run:

.. code-block:: tcl

   source slice_place.tcl
   slice_place_registers [ord::get_db_block] slots.txt
   # global and detailed placement
   slice_check_slots [ord::get_db_block] slots.txt

Run the first command before global placement, so that the placer packs the
slice logic around the registers. The check fails when any slice register lies
more than 2 um from its slot after detailed placement, which is the sheet's
limit. A derivative with the same outline gets the same slot grid from
``slice/floorplan_pins.tcl`` and ``slice/floorplan_geometry.tcl``, and can
compare its slots with ``slice/slots.txt``. A derivative that renames the
slice registers or moves the ``update_box`` pins must change ``slice_stages``
or keep the pins' order, and the script stops with a message when a stage
matches no register or the free rows are too few.

Spare cells and metal-only ECOs
===============================

Release 2.1 is a new layout and a base for metal-only ECOs, as release 1.1
was, and release 2.2 is the first ECO on it. ``daleth_bvh_spares.csv`` lists every spare cell with its master, its
cluster, the clock of a spare flop, its center in um and the nearest register
of the block. *Daleth-BVH specification*, section Spare cells, gives the
clusters and their mix. To use a spare, you take its inputs off the cluster's
tie net (``spare_<cluster>_tie_low``), connect them and its output to the
logic being changed, and route the changed nets on M1 to M7. The base layers,
every cell and every place stay as they are, so the sign-off command's
``[frozen]`` table can keep ``base_layers`` for the ECO. A spare flop already
hangs on its clock tree, ``clk`` or ``hclk`` as the map says, and is off the
scan chains, so a flop that the ECO uses is left out of scan. The kit has no
MUX2 cell, so a multiplexer is an AO22 with one of the cluster's inverters on
the select. Every spare and its tie net is dont_touch in the database, so the
ECO script must clear that on the cells and nets it rewires and set it again.
``flow/metal_eco.tcl`` is the script that made release 2.2's ECO and can
serve as a start. ``daleth_bvh_eco_changes.txt`` in the hand-off is release 2.2's
change list, and the spare map marks the spares that it uses.

.. table:: Spares of release 2.2, from its spare map

   ==========================  ======  ======
   Kind                        Used    Free
   ==========================  ======  ======
   INVx1                       2       128
   NAND2x1                     2       128
   NOR2x1                      2       128
   AOI21x1                     0       65
   OAI21x1                     0       65
   AO22x1                      0       65
   XOR2x1                      0       65
   BUFx2                       1       64
   DFFHQNx1 on ``clk``         0       59
   DFFHQNx1 on ``hclk``        0       6
   revision tie                2       6
   ==========================  ======  ======

Every register lies within 19.1 um of a spare flop, and every hclk register
within 15.6 um of an hclk spare flop.

ID reads 0xDB7E_2203 in release 2.2, and 0xDB7E_1203 in releases 1.2, 2.0 and
2.1. STATUS[5] is the
``large_rebuild`` bit (*Daleth-BVH interface*, section Registers). The block
does not tell the grades apart, so the chip must. Each bit of the revision
field, ID[15:8], comes from a tie cell
``u_ahb_registers.g_revision[N].u_tie.g_cell.u_cell``, with a tie cell of the
other value, ``spare_revision_N``, beside it, so a later revision can move any
bit to its spare. Release 2.2 moved bits 4 and 5 to theirs.

Figures of the layout
=====================

All figures come from the views of the run ``release22_signoff`` (release
2.2): the mean register arrivals from its final stage's clock report, the
slack and the drop from the sign-off command, and the sinks and reset bounds
from ``make readback`` on its views. Figures that rest on the SRAMs'
typical-only views are estimates, as marked.

.. table:: Timing figures

   ==============================================  ===================  ===================
   Figure                                          SS                   FF
   ==============================================  ===================  ===================
   ``clk`` mean register arrival (spread)          279.6 ps             162.7 ps
                                                   (268.9 to 307.2)     (154.9 to 179.7)
   ``hclk`` mean register arrival (spread)         145.4 ps             83.7 ps
                                                   (144.2 to 146.3)     (81.9 to 85.4)
   ``clk`` earliest and latest sink, nominal       218 to 314 ps        125 to 183 ps
   ``hclk`` earliest and latest sink, nominal      138 to 149 ps        78 to 87 ps
   SRAM clock pins, latest arrival                 240 to 305 ps        136 to 178 ps
   Top's path to ``rst_n``, at most                801 ps               851 ps
   Top's path to ``hresetn``, at most              767 ps               831 ps
   Internal setup slack, functional (estimate)     +48.2 ps             +274.1 ps
   Internal hold slack, functional (estimate)      +23.8 ps             +8.7 ps
   ==============================================  ===================  ===================

.. table:: Power figures

   ================================================  ==================
   Figure                                            VDD, VSS
   ================================================  ==================
   Static IR drop in the block (estimate)            0.50 %, 0.60 %
   Chip's share left, up to the block's straps       1.50 %, 1.40 %
   Power at TT on the workload (estimate)            41.1 mW, 23.2 mW in the SRAMs
   ================================================  ==================

The drop and the internal slack rest on the SRAMs' typical views, the drop
through the sheet's SRAM power figures. No port figure of the models passes
through an SRAM, but the earliest sink of ``clk`` is an SRAM clock pin, whose
capacitance comes from its typical view.

For the chip, release 2.1 changes the power and the SRAM clocks. The block
draws 41.1 mW at TT on the sustained workload against release 2.0's 69.9 mW,
because each SRAM clock pin now passes an edge only for an access. The SRAM
clock pins sit behind a clock gate and a buffer each, so their latest arrival
at SS is 240 to 305 ps against release 2.0's 218 to 267 ps, and the clk tree's
mean register arrival is 279.6 ps against 268.4 ps. The block's IR drop is
about half of release 2.0's, which leaves the chip's grid a larger share. The
internal path from the ``hresetn`` pin to its first synchronizer stage is
longer in this layout, so the top's share of that reset's 909 ps bound falls
from 833 ps to 767 ps at SS. The footprint, the pins and their order, the
layers, the supply straps on M9, the clocks, the port budgets and the ID value
are release 2.0's, so a copy of release 2.1 drops into the place of a release
2.0 copy. Re-balance the cluster's tree to the new mean arrival, and check the
reset paths against the new shares.

For the chip, release 2.2 changes the ID and what the command fields do
under ``hresetn``. ID reads 0xDB7E_2203. COMMAND, RATIO and COUNT keep their
values for the first two hclk edges of an ``hresetn`` and clear on the third.
A command whose transfer ``hresetn`` meets is either started with the fields
written or dropped, never started with reset or old fields, and a write that
ends on the first edge of the reset still has no effect at the ports. The
release is a metal-only change of release 2.1: the footprint, the pins and
their order, the base layers, the clocks and their arrivals, the port budgets,
the reset shares and the power are release 2.1's, so a copy of release 2.2
drops into the place of a release 2.1 copy with nothing to re-balance.
