=============================
Daleth-BVH integration notes
=============================

Daleth-BVH is delivered as one hard macro, ``daleth_bvh``, placed four times
on the chip, once in each ray-tracing cluster. The delivered layout is release
4.2. A larger GPU of the same family takes the large-scene derivative
``daleth_bvh_large`` of release 5.2 instead. Section `Release 5.0, the
large-scene derivative`_ gives what changes for its chip, and the sections
`What changes for the chip in releases 5.2 and 4.2`_ and `What changes for the
chip in release 5.1`_ what the later releases change in it. This note tells you
what the hand-off contains, how to read each view, and what the top level
must provide around each copy. The behaviour at the ports is in *Daleth-BVH
interface*, and the design itself in *Daleth-BVH specification*.

Every measured figure below comes from the layout of run ``release40_signoff``
unless another run is named, and the table `Figures of the layout`_ gathers
them. Release 4.1 is that layout with one register moved, and the next section
gives what it changes. When the layout is rebuilt, that table and the next section are the ones
to update.

Release 5.0, the large-scene derivative
=======================================

Release 5.0 is a second hard macro, ``daleth_bvh_large``, for a larger GPU of
the same family whose clusters keep up to 1,024 instances. Its function,
clocks, modes, port budgets, reset rules and signal layers are release 4.1's,
and its top wraps ``daleth_bvh`` as ``u_bvh``, so every internal name in its
views starts with ``u_bvh.``. The design is in *Daleth-BVH specification*,
section Release 5.0, the large-scene derivative. Layout figures below come
from the final views of release 5.0 (commit 955518d), and sign-off figures
from run ``release50_record``, which read that layout and ended with SIGNOFF
PASS. Release 4.1's come from its own final views and run
``release41_record``.

Ports, record and ID
--------------------

.. table:: Ports and fields that change

   ====================  ============================  ==================================
   Port or field         Release 4.1                   Release 5.0
   ====================  ============================  ==================================
   ``update_index``      [8:0]                         [9:0]
   ``node_links``        [22:0]                        [24:0]
   ``node_index``        [8:0]                         [9:0]
   left link             ``node_links[10:0]``          ``node_links[11:0]``
   right link            ``node_links[21:11]``         ``node_links[23:12]``
   kind                  ``node_links[22]``            ``node_links[24]``
   node-out record       128 bits                      131 bits
   COUNT                 [9:0], 3 to 512, reset 512    [10:0], 3 to 1,024, reset 1,024
   ID                    0xDB7E_2203                   0xDB7F_5003
   signal pins           341                           345
   ====================  ============================  ==================================

The record keeps its field order, ``node_box``, ``node_links`` = {kind, right
link, left link} and ``node_index``, and only the links and the index widen.
Note that ``node_links[22]`` is the kind bit in release 4.1 but a bit of the
right link in release 5.0, so a traversal unit that connects by bit name must
take the kind from bit 24. ID reads part number 0xDB7F, revision 0x50 and
``EVALUATOR_COUNT`` 3. Software should read it before it writes COUNT or sizes
the top-node store. The other ports and registers are release 4.1's
(*Daleth-BVH interface*).

Footprint and pins
------------------

The die is 249.75 x 167.94 um (41,943.0 um2, 1.68 times release 4.1's area),
1.487 wide for 1 high, as both the final DEF's DIEAREA and the abstract's SIZE
give. It is not the sheet's 3:2: the core is 245.43 x 163.62 um at (2.16,
2.16) and exactly 3:2, and the 2.16 um margin round it makes the die shorter
in ratio. The long edge is north and the origin at the die's south-west
corner. The two releases share no
footprint.

The north edge carries 241 pins on M5 in the sheet's order, centred at
y = 167.844 um and 1.008 or 1.056 um apart (1.018 um on average, against
0.793 um). No north pin keeps its release 4.1 place, so the neighbours' pins
must move with them. The west edge keeps release 4.1's 104 pins on M4, each
at its release 4.1 centre. ``daleth_bvh_large_pins.csv`` lists each pin
beside its centre in release 4.1. The four new pins, ``update_index[9]``,
``node_links[23]``, ``node_links[24]`` and ``node_index[9]``, have none. The
supply pins are M9 straps, 2.0 um wide at 6.48 um, 37 for VDD and 38 for VSS
(28 and 29 in release 4.1).

.. table:: North pins, x of the pin centres in um (final views of both releases)

   ==================================  ============  ===================  ===================
   Ports                               Pins (4.1)    Release 5.0          Release 4.1
   ==================================  ============  ===================  ===================
   ``update_valid``, ``update_ready``  2             2.652 to 3.708       2.556 to 3.372
   ``update_box``                      96            4.716 to 101.436     4.140 to 79.452
   ``update_index``                    10 (9)        102.492 to 111.660   80.268 to 86.604
   ``node_box``                        96            112.668 to 209.388   87.420 to 162.732
   ``node_links``                      25 (23)       210.396 to 234.876   163.500 to 180.972
   ``node_index``                      10 (9)        235.884 to 245.052   181.740 to 188.076
   ``node_valid``, ``node_ready``      2             246.060 to 247.068   188.892 to 189.660
   ==================================  ============  ===================  ===================

Hand-off views and timing models
--------------------------------

``make handoff`` at the root gathers release 5.0's views under
``build/release50/handoff/`` with their ``MANIFEST.txt``. The set is that of
table `Hand-off views`_ with ``daleth_bvh_large`` in place of ``daleth_bvh``
in every name. The timing models are the libraries ``daleth_bvh_large_slow``
(SS, 0.63 V, 100 C) and ``daleth_bvh_large_fast`` (FF). Each was written in
a session that loaded only its own corner's cell libraries, with the inputs
of a gate on one net timed one by one, and you load them as section `Timing
models`_ describes. The slice files give release 5.0's own slot grid for its
528 slice registers, and the spare map lists its 1,298 spare cells.

``make readback`` on these views ends with 0 failures. The abstract, the 345
ports of the abstract, both models and the netlist, and both parasitics files
pass. The port budgets now count from the clock pins of
``u_bvh.u_rebuild_scheduler.split_axis[0]`` (clk) and
``u_bvh.u_ahb_registers.bus_reset_seen`` (hclk), so move them by these
registers' arrivals when you time a model (section `Port timing`_).

.. table:: Read-back of release 5.0 (final views of release 5.0)

   ================================================  =====================  =====================
   Figure                                            SS                     FF
   ================================================  =====================  =====================
   inputs, model slack less flat slack               -0.18 to +0.10 ps      -0.28 to +0.21 ps
   outputs, model slack less flat slack              -0.71 to +0.18 ps      -0.47 to +0.28 ps
   clock latencies, model against flat, at most      0.93 ps                0.63 ps
   clk reference register, late and early            351.22, 300.77 ps      204.75, 176.78 ps
   hclk reference register, late and early           86.06, 72.86 ps        47.00, 40.32 ps
   top's path to ``rst_n``, at most                  770.7 ps               799.8 ps
   top's path to ``hresetn``, at most                797.5 ps               812.3 ps
   ================================================  =====================  =====================

Clocks
------

The clk root enters at the west edge and must reach the link banks about
235 um east, so the clk registers are clocked later and spread wider than in
release 4.1, while the hclk registers are clocked earlier. Re-balance the
cluster's trees to the means below. The first four rows come from the final
clock reports. The latency rows are the read-back's flat figures, which the
models carry as their clock latency.

.. table:: Clock insertion, SS and FF (final views of both releases)

   ================================================  ======================  ======================
   Figure                                            Release 5.0             Release 4.1
   ================================================  ======================  ======================
   ``clk`` mean register arrival                     325.6, 191.0 ps         294.1, 171.2 ps
   ``clk`` skew, latest less earliest register       50.4, 34.8 ps           38.0, 30.6 ps
   ``hclk`` mean register arrival                    79.5, 43.6 ps           134.8, 78.7 ps
   ``hclk`` skew, latest less earliest register      2.0, 1.5 ps             1.5, 1.3 ps
   ``clk`` latency, earliest to latest sink          234.8 to 364.4 ps,      208.5 to 321.1 ps,
                                                     141.1 to 214.1 ps       119.0 to 192.7 ps
   ``hclk`` latency, earliest to latest sink         75.7 to 82.8 ps,        124.5 to 138.8 ps,
                                                     41.7 to 45.5 ps         72.3 to 80.7 ps
   ================================================  ======================  ======================

The sign-off command (run ``release50_record``) reads the mean arrivals as
322.9 and 190.0 ps for ``clk`` and 81.0 and 44.2 ps for ``hclk``, and holds
every port register within 29.6 ps of its clock's mean (limit 41.65 ps).

Power and drop
--------------

The drop was analysed on the bump grid of the earlier releases, 16 um pads
every 50 um from the block's origin that lie wholly on the die, which gives
20 VDD bumps (x 18.78 to 218.78 um, y 8.78 to 158.78 um) and 12 VSS bumps
(x 43.78 to 193.78 um, y 33.78 to 133.78 um). Feed each copy at least as well.

.. table:: Power and drop at TT on the workload (runs ``release50_record`` and ``release41_record``)

   ==============================================  ======================  ======================
   Figure                                          Release 5.0             Release 4.1
   ==============================================  ======================  ======================
   power (estimate)                                62.50 mW                44.22 mW
   leakage                                         2.31 mW                 1.39 mW
   static IR drop, VDD and VSS (estimate)          0.510 %, 0.565 %        0.540 %, 0.765 %
   chip's share left, VDD and VSS                  1.490 %, 1.435 %        1.460 %, 1.235 %
   bumps of the analysed feed, VDD and VSS         20, 12                  12, 6
   ==============================================  ======================  ======================

The power is within the specification's 69 mW, with 39.68 mW of it in the
seventeen SRAM macros. The sign-off command's single drop figure is that of
the worse rail, VSS. The power and the drop rest on the SRAMs' typical views,
as in release 4.1.

What changes for the chip in releases 5.2 and 4.2
=================================================

Releases 5.2 and 4.2 are releases 5.1 and 4.1 with a metal-only ECO each (runs
``release52_signoff`` and ``release42_signoff``). The footprint, pins, clocks,
port timing, skew, insertion, power and drop are those of their predecessors,
and the timing models are made again from the changed layouts. Take the views of the new hand-offs (``make handoff`` and
``make release42-handoff``). Two things change for the chip.

- STATUS.engine_reset sets for an ``rst_n`` that falls just after the edge on
  which the registers leave ``hresetn``. Software that asserts ``rst_n``
  alone soon after ``hresetn`` now sees the engine's reset.
- ID reads 0xDB7F_5203 and 0xDB7E_4203. Software that keys anything on the
  full ID must take the new revisions.

Neither die is the sheet's 3:2 (1.487 and 1.483 wide for 1 high), and the
outlines are those that the earlier hand-offs gave.

What changes for the chip in release 5.1
========================================

Release 5.1 is release 5.0 with an ECO on its final layout (run
``release51_signoff``). The footprint, pins, function, ID, port budgets at the
sheet's figures, skew, insertion, power and drop are release 5.0's, and the pin
table of its hand-off compares every pin with release 5.0's, not release
4.1's. Take the views of release 5.1's hand-off (``make handoff`` gathers them
under ``build/release51/handoff/``). Three things change for the chip.

- The seven SRAMs of the four instance banks, the second leaf bank and the
  first two link banks are clocked 2 to 3 ps earlier at FF from an ICGx4
  without a buffer, so their clock pins switch in 41 to 42 ps at TT and 62 to
  64 ps at SS, about twice as slowly as before (limit 60 ps at TT). The
  macros' views have flat setup and hold tables, so neither timer charges the
  slower edge. Recheck those SRAMs' inputs against the real macros' views: the
  least hold at FF on them is +12.0 ps in sign-off.
- The constraints give ``hreadyout`` and ``hrdata`` 2,750 ps of maximum output
  delay, the master's 2.2 ns plus the 550 ps that their registers need to
  settle when the fall of ``hresetn`` meets them. The timing models carry the
  ports' own delays, so the top still budgets 2.2 ns. A master outside
  ``hresetn`` can see ``hreadyout`` rise one edge late, and a read caught in
  its wait state return an undefined value (*Daleth-BVH interface*, section
  Resets).
- The settling bounds of the registers behind the reset copies and the
  crossings' bounds are as *Daleth-BVH specification* gives them; they change
  no cell.

What changes for the chip in release 4.1
========================================

Release 4.1 is release 4.0 with an ECO on its routed layout (run
``release41_signoff``). The footprint, pins, function, ID, clocks and power are
release 4.0's. ``command_valid`` now stands beside the engine control and has
489.9 ps at SS to settle (279.6 ps in release 4.0), every first stage meets
the minimum of *Daleth-BVH specification*, section Synchronizer settling time,
and the chip's four copies fail once in 1.47e7 years at SS (8.1 years in
release 4.0, section `Failure rate of the synchronizers`_). Worst setup at SS
reads +33.3 ps, on that register's settling bound, and hold +11.3 ps at SS and
+9.0 ps at FF. Take the timing models of release 4.1's hand-off. Skew,
insertion, port timing, drop and the pin table are release 4.0's.

What changed for the chip in release 4.0
========================================

Release 4.0 is the 1.2 GHz grade of release 3.0. It runs ``clk`` at 1.2 GHz
(0.833 ns) and ``hclk`` at 300 MHz (3.333 ns). The RTL, the function and ID
0xDB7E_2203 are release 3.0's, and so are the outline, the pins, the supply
straps and the bumps that feed them. The sign-off's frozen check against
release 3.0's final DEF found no change to the ports, pins, pin order or
outline, and the abstract is the same file as release 3.0's (SHA-256
d15c68a8). The chip can therefore place either release in the same
footprint, with the same neighbours' pins and the same supply feed.

The block was laid out anew at the new periods from release 3.0's scripts.
Its cells and routes differ from release 3.0's, and every view except the
abstract and the four slice files is new. Replace release 3.0's views as a
set. Around each copy, the top must allow for the following:

* Clocks. Both clocks run faster, and every crossing path and asynchronous
  input is bounded inside the block to one clk period, now 0.833 ns. This
  leaves the top less of each reset's bound (section `Clocks and resets`_).
  The port budgets keep their values in ns against the shorter periods, and
  the scan budgets in functional mode are 333.2 ps, 40 % of the clk period.
* Timing models. The models are new and keep their library names. They are
  written with each input of a gate timed alone, as flat timing and the
  sign-off time it, and every port figure reads within 0.7 ps of the flat
  block (section `Timing models against flat timing`_). The port budgets
  count from new reference registers (section `Port timing`_).
* Clock trees. At SS the mean ``clk`` register arrival is 14.0 ps earlier
  than in release 3.0 and the ``hclk`` arrival 33.6 ps later, and at FF
  7.8 ps earlier and 22.6 ps later. Re-balance the cluster's tree to them.
* Crossings. Each synchronizer's first stage has at least 735.6 ps at SS to
  settle before its next stage samples it (778.3 ps in release 3.0), and
  ``command_valid`` has 279.6 ps (459.6 ps). Compute the failure rates of the
  crossings again with these figures (section `Settling time of the
  synchronizers`_).
* Power. The block draws 44.2 mW at TT on the workload, against 40.7 mW,
  with 2.0 mW of the rise in the SRAM macros. With the same bumps the static
  IR drop is 0.540 % on VDD and 0.765 % on VSS.

.. table:: Release 4.0 against release 3.0 (runs ``release40_signoff`` and ``release30_signoff``)

   ==============================================  ======================  ======================
   Figure                                          Release 4.0             Release 3.0
   ==============================================  ======================  ======================
   ``clk`` and ``hclk`` periods                    0.833 ns, 3.333 ns      0.909 ns, 3.636 ns
   bound on crossings and asynchronous inputs      0.833 ns                0.909 ns
   ``clk`` mean register arrival, SS and FF        291.6 ps, 170.5 ps      305.6 ps, 178.3 ps
   ``hclk`` mean register arrival, SS and FF       134.9 ps, 78.8 ps       101.3 ps, 56.2 ps
   top's path to ``rst_n``, ``hresetn`` at SS      768 ps, 784 ps          834 ps, 876 ps
   setup slack at SS, hold slack at SS and FF      +42.9, +14.9, +8.9 ps   +47.6, +21.0, +9.2 ps
   power at TT on the workload (estimate)          44.2 mW                 40.7 mW
   static IR drop, VDD and VSS (estimate)          0.540 %, 0.765 %        0.56 %, 0.71 %
   model figures outside the read-back tolerance   0                       1
   die, signal pins, VDD and VSS bumps             192.24 x 129.60 um,     the same
                                                   341 pins, 12 and 6
   ==============================================  ======================  ======================

The mean register arrivals in this table are the sign-off command's, in both
columns. The final clock reports, from which the table `Figures of the
layout`_ takes the spread, give a ``clk`` mean 2.4 ps later at SS in both
releases.

*Daleth-BVH specification*, section Release 4.0, the 1.2 GHz grade, gives the
reasons for the layout and its trials.

Hand-off views
==============

In the frozen tree ``releases/4.1/``, ``make handoff`` builds the final layout
if it is out of date and gathers the views under ``build/release41/handoff/``,
or under ``build/release40/handoff/`` with ``RELEASE=4.0``. At the root,
``make release41-handoff`` runs it for release 4.1. ``MANIFEST.txt`` in that
folder lists each file with its SHA-256 checksum, the commit and run that
built it, and the time it was written. None of the views is committed, because each is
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
   ``daleth_bvh_pins.csv``            pin table: each signal pin's edge, layer and centre in um,
                                      beside its centre in release 3.0
   ``daleth_bvh_spares.csv``          spare map: each spare cell's master, kind, cluster, clock,
                                      centre and nearest register
   ``slice/slice_place.tcl``          slice register placement and its slot check
   ``slice/slots.txt``                slot of each slice register in this layout
   ``slice/floorplan_pins.tcl``,      pin and macro placement that fix the slot grid
   ``slice/floorplan_geometry.tcl``
   =================================  ==========================================================

In release 4.0 every pin in the pin table stands at its release 3.0 centre.
The manifest describes the pin table as beside release 2.2, but its second
pair of columns holds release 3.0's centres.

``make readback`` reads the gathered views back as described below and
compares them with each other. It ends with a table of the model's port figures
against the flat timing of the routed block, and fails on any disagreement
beyond the project's tolerance, which lets a model read a port at most 5 ps
better or 10 ps worse than the flat block.

On the views of run ``release40_signoff`` the read-back passes with no
failure. The models read every input within 0.36 ps of flat timing for setup
and hold, every output within 0.67 ps and the clock tree latencies within
0.8 ps. The abstract, the port lists of all views and the parasitics pass as
well.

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
resets ``rst_n`` and ``hresetn``, and in functional mode ``scan_in[0]`` to
``scan_in[2]``, whose chains begin in the hclk domain. A model arc counts from
the clock pin through the block's tree, so it reads these paths better than the
block does by the capturing tree's latency. Bound them in the top as described
under `Clocks and resets`_, and take no figure for them from the model.

The model gives each input pin its whole net capacitance as one lumped load,
while the block's own timing sees the resistance of the wire from the pin to
the first buffer. Every input port buffer is therefore placed at its pin. In
the final DEF of run ``release40_signoff`` no input pin net other than a
clock's is routed longer than 3.2 um (at ``scan_in[2]``, against 2.9 um in
release 3.0).

Timing models against flat timing
---------------------------------

The models are written by the router from the final database, its SPEF and
``daleth_bvh_model.sdc``, one corner a session. Unless told otherwise, the
router's timer takes two inputs of one gate that share a net as switching
together. For a falling edge into parallel pull-ups that is faster than the
Liberty table of either input gives, while flat timing in OpenSTA and the
sign-off timing read every arc alone. From release 4.0 the models are
therefore written with such inputs timed one by one, and each arc then agrees
with the flat block. On the views of run ``release40_signoff`` the models read
hold at ``hwdata`` within 0.07 ps of flat timing at SS.

Release 3.0's models were written before that setting, and its SS model read
hold at ``hwdata[9]`` 12.7 ps worse than flat timing, the one miss of its
read-back. The pin's path to ``u_ahb_registers.count[9]`` passes the port
buffer ``input20``, the hold buffer ``hold5920`` and the AO332x1
``_059095_``, whose inputs B2 and B3 are on one net. The router gave that
gate's falling edge 14.0 ps at SS, flat timing 26.1 ps. The model's hold
check at ``hwdata[9]`` was larger by the difference (39.53 against 27.07 ps
for a falling input at the least slews), so the model read the pin's hold
slack as +30.5 ps where flat timing reads +43.2 ps. The sign-off timing of
run ``release30_signoff`` reads that register's hold from ``hwdata[9]`` as
+41.3 ps at SS and +18.1 ps at FF, close to flat timing. The same setting
removed the 5.2 ps error of ``node_ready`` setup at FF and the 1.0 ps errors
of hold at ``hready``, ``hsel`` and ``htrans`` at SS.

The table shows the setting on release 3.0's layout (run
``release30_signoff``), read back with ``make readback`` once with the models
handed off by that run and once with models that the corrected generator
wrote from the same database, SPEF and constraints. The layout was not
rebuilt, so the flat figures are the same in both. The last column gives
release 4.0's own models against its layout.

.. table:: Model against flat timing, model slack less flat slack

   ============================================  ==================  ==================  ==================
   Figure                                        Release 3.0,        Release 3.0,        Release 4.0
                                                 models of the run   models written
                                                                     again
   ============================================  ==================  ==================  ==================
   ``hwdata[9]`` hold at SS (flat +43.21 ps)     -12.68 ps           -0.21 ps
   ``hwdata[9]`` hold at FF (flat +19.08 ps)     -7.17 ps            -0.29 ps
   ``hwdata`` hold at SS and FF, worst bit                                               -0.09 ps
   ``node_ready`` setup at FF                    -5.18 ps            +0.05 ps            +0.24 ps
   ``hready``, ``hsel``, ``htrans`` hold at SS   -1.01 ps at worst   -0.22 ps at worst   -0.02 ps at worst
   every input, setup and hold                   -12.68 to +0.21 ps  -0.29 to +0.21 ps   -0.36 to +0.28 ps
   every output                                  -0.72 to +0.58 ps   -0.72 to +0.58 ps   -0.66 to +0.67 ps
   figures outside the tolerance                 1                   0                   0
   ============================================  ==================  ==================  ==================

Compare the models only with flat timing that reads every arc alone. A timer
that takes inputs on one net as switching together reads the path from
``hwdata[9]`` of release 3.0 about 12 ps faster at SS than the model does.
The frozen tree of release 3.0 still writes its models the old way, so that
its views stay those signed off.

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

The die is 192.24 x 129.60 um and the core 187.92 x 125.28 um, with the long
edge north. The block's origin is the die's south-west corner, and every
position in this note counts from it. The outline and every pin are release
3.0's, so you can plan the cluster's floorplan on either release.

The north edge abuts the instance-transform and traversal units. Its 237 pins
are on M5, in this order from west to east: ``update_valid``,
``update_ready``, ``update_box[0]`` to ``[95]``, ``update_index[0]`` to
``[8]``, ``node_box[0]`` to ``[95]``, ``node_links[0]`` to ``[22]``,
``node_index[0]`` to ``[8]``, ``node_valid``, ``node_ready``. Their pitch is
0.793 um on average (0.768 to 0.816 um on the M5 tracks), and their centres
stand 0.096 um inside the north edge at y = 129.504 um. Place the neighbours'
pins in the same order and at the same x, so that the buses cross the
abutment without a turn.

The west edge carries AHB-Lite, the two clocks, the two resets and the scan
pins on M4, 104 pins in all. They are stacked in the south-west at 0.48 um
from 3.468 um to 52.908 um above the die's south edge, with their centres at
x = 0.096 um. The tables give the first and last pin of each port group
beside release 2.2's, from the final layouts of runs ``release40_signoff``
and ``release22_signoff``. The pin table gives every pin.

.. table:: North pins, x of the pin centres in um

   =======================================  ====  ===================  =======  ===================  =======
   Ports                                    Pins  Releases 3.0, 4.0    Span     Release 2.2          Span
   =======================================  ====  ===================  =======  ===================  =======
   ``update_valid``, ``update_ready``       2     2.556 to 3.372       0.82     2.604 to 3.468       0.86
   ``update_box``                           96    4.140 to 79.452      75.31    4.332 to 87.804      83.47
   ``update_index``                         9     80.268 to 86.604     6.34     88.668 to 95.724     7.06
   ``node_box``                             96    87.420 to 162.732    75.31    96.588 to 180.012    83.42
   ``node_links``                           23    163.500 to 180.972   17.47    180.924 to 200.220   19.30
   ``node_index``                           9     181.740 to 188.076   6.34     201.084 to 208.140   7.06
   ``node_valid``, ``node_ready``           2     188.892 to 189.660   0.77     209.004 to 209.868   0.86
   =======================================  ====  ===================  =======  ===================  =======

.. table:: West pins, y of the pin centres in um, north to south

   =======================================  ====  ===================  =======  ===================  =======
   Ports                                    Pins  Releases 3.0, 4.0    Span     Release 2.2          Span
   =======================================  ====  ===================  =======  ===================  =======
   ``hsel`` to ``hwdata[31]``               48    52.908 to 30.348     22.56    140.700 to 116.412   24.29
   ``hreadyout`` to ``hrdata[31]``          34    29.868 to 14.028     15.84    115.884 to 98.844    17.04
   ``hclk`` to ``rst_n``                    4     13.548 to 12.108     1.44     98.364 to 96.780     1.58
   ``scan_en`` to ``scan_out[7]``           18    11.628 to 3.468      8.16     96.300 to 87.516     8.78
   =======================================  ====  ===================  =======  ===================  =======

Signals use M1 to M7. M8 and M9 carry only power, and the block's supply
pins are its M9 straps, 2.0 um wide and every 6.48 um for each rail, 28 for
VDD and 29 for VSS. No signal of the top may route over the block.

Clocks and resets
=================

``clk`` is the 1.2 GHz L2 fabric clock (0.833 ns) and ``hclk`` the 300 MHz AHB
fabric clock (3.333 ns), asynchronous to it. Releases 2.0 to 3.0 ran them at
1.1 GHz and 275 MHz, and releases 1.0 to 1.2 at 1.0 GHz and 250 MHz. Both
enter on the west edge, ``clk`` at 12.588 um and ``hclk`` at 13.548 um above
the die's south edge, and each drives its own tree inside the block. Balance
the cluster's tree so that the neighbours' registers are clocked at the
block's mean register arrival, which is given with the spread of the
registers in `Figures of the layout`_. The models carry the earliest and
latest sink of each tree, the SRAM clock pins included, as their clock tree
latency.

``rst_n`` and ``hresetn`` are asynchronous, active low, and are synchronized
inside the block. They enter at 12.108 um and 13.068 um, beside the clocks and
next to their synchronizers. Hold each one low with both clocks running for at
least 16 ns and over at least the clock edges given in *Daleth-BVH
interface*, section Resets. The edges are the longer limit when the clocks run
slower than their functional periods (both at 10 ns, for example). That
section also says what each reset alone does. Inside the block each reset is
bounded to one clk period (833 ps) from the pin's driver to the first
synchronizer stage, without clock latency. Bound the top's path to each reset
pin to the share left of it, given in `Figures of the layout`_. The share
comes from ``make readback`` on the views of run ``release40_signoff``, whose
flat timing reads the slack of each reset's bound with the path from the pin
taken as zero (the rows "bound, not modelled" of its table). The sign-off's
worst ``rst_n`` path in the shift mode, which takes the same bound, leaves
768.6 ps at SS.

Settling time of the synchronizers
----------------------------------

Every signal that crosses between ``clk`` and ``hclk`` enters a two-stage
synchronizer, whose first stage can go metastable when its input changes near
its clock edge. ``command_valid`` can as well, because the clk copy of
``hresetn`` clears its input at any time against ``clk``. The table gives the
time that each of these registers has to settle before its next stage samples
it, from routed timing at SS in functional mode (run ``release40_signoff``'s
layout, ``make report-settle``): the clock period and skew less the path to the
next stage and that stage's setup time. The setup uncertainty (30 ps on
``clk``, 120 ps on ``hclk``) is not taken off. Use the figures with your flop
model's resolution time constant to compute the failure rate of the
crossings. ``build/release40/reports/6_final_settle.txt`` also gives the FF
figures and every next stage.

.. table:: Settling time at SS

   ===================================================  =====  ===========================================================  =========  ==========  ===========
   First stage                                          Clock  Next stage                                                   Path (ps)  Setup (ps)  Settle (ps)
   ===================================================  =====  ===========================================================  =========  ==========  ===========
   ``u_update_reset.stage[0]``                          clk    ``stage[1]``                                                 85.4       10.7        736.4
   ``u_clk_bus_reset.stage[0]``                         clk    ``stage[1]``                                                 79.0       17.8        735.6
   ``u_command_crossing.u_toggle_sync.first_stage``     clk    ``data_out``                                                 78.6       10.1        743.9
   ``u_hclk_engine_reset.stage[0]``                     hclk   ``stage[1]``                                                 78.3       19.3        3,235.3
   ``u_hclk_bus_reset.stage[0]``                        hclk   ``stage[1]``                                                 77.4       19.1        3,236.4
   ``u_completion_crossing.u_toggle_sync.first_stage``  hclk   ``data_out``                                                 71.5       11.5        3,249.8
   ``u_idle_sync.first_stage``                          hclk   ``data_out``                                                 81.1       13.2        3,238.5
   ``u_command_crossing.command_valid``                 clk    23 registers, the least ``u_engine_control.built_count[2]``  512.6      24.2        279.6
   ``command_valid``, release 4.1                       clk    23 registers, the least ``u_engine_control.built_count[0]``  318.6      23.2        489.9
   ===================================================  =====  ===========================================================  =========  ==========  ===========

Failure rate of the synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first stages use three flop masters. ``command_valid`` is an
SDFHx1_ASAP7_75t_L, the toggle, idle and ``u_update_reset`` first stages are
DFFHQNx1_ASAP7_75t_L, and the first stages of the three asynchronously
asserted reset synchronizers are DFFASRHQNx1_ASAP7_75t_L. In the reset
synchronizers D is tied high, so the edge that can make them metastable is the
release of RESETN. ``make report-mtbf`` simulates each master from the PDK's
extracted transistor netlist in ngspice, with an INVx1 and 1 fF on QN and
20 ps ramps on CLK and the input. It bisects the offset of the input edge
against CLK down to the simulator's noise (1e-21 to 1e-19 s) and records when QN
settles within 10% of its rail. On each side of the balance point the settling
time is fitted to t0 - tau * ln(offset) between 0.1 ps and a hundred times the
last bisection step. The two sides resolve with different time constants, so
each keeps its own. T0 refers to the settling time with the edge 80 ps before
CLK, and the window for an extra settling time t is the sum of
T0 * exp(-t / tau) over both sides. The check fails when a side has fewer than
five points, spans less than two decades or fits with R2 under 0.995. Every
fit below has R2 of 0.996 or more and is off by at most 2.5 ps.

.. table:: Resolution time constant and window, capture side and hold side

   =======================  ============  ======  ==============  ===========  ==============  ===========
   Master                   Input edge    Corner  tau, capture    T0, capture  tau, hold       T0, hold
   =======================  ============  ======  ==============  ===========  ==============  ===========
   SDFHx1_ASAP7_75t_L       D falls       SS      12.47 ps        2.05 ps      15.17 ps        0.045 ps
   DFFHQNx1_ASAP7_75t_L     D rises       SS      12.28 ps        1.19 ps      14.54 ps        0.044 ps
   DFFHQNx1_ASAP7_75t_L     D falls       SS      12.24 ps        1.79 ps      15.32 ps        0.034 ps
   DFFASRHQNx1_ASAP7_75t_L  RESETN rises  SS      10.00 ps        9.65 ps      18.81 ps        0.62 ps
   SDFHx1_ASAP7_75t_L       D falls       TT      7.65 ps         1.64 ps      9.69 ps         0.018 ps
   DFFHQNx1_ASAP7_75t_L     D rises       TT      7.49 ps         0.68 ps      9.19 ps         0.013 ps
   DFFHQNx1_ASAP7_75t_L     D falls       TT      7.66 ps         1.31 ps      9.50 ps         0.016 ps
   DFFASRHQNx1_ASAP7_75t_L  RESETN rises  TT      6.31 ps         7.18 ps      11.88 ps        0.30 ps
   =======================  ============  ======  ==============  ===========  ==============  ===========

The mean time between failures of a first stage is
1 / (f_clk * f_event * W(t_r)), where W is the window above at the settling
time t_r from the table of settling times, averaged over the input edges that
reach the stage. The event rates are assumptions, and you should replace them
with your own where they differ:

- a command every 1,056 clk cycles (a full refit, back to back), which is one
  edge a command on each toggle and two on the idle level,
- 1,000 resets a second of each reset, with its release as the event for the
  asynchronously asserted synchronizers and both edges of ``rst_n`` for
  ``u_update_reset``,
- 1,000 ``hresetn`` falls a second for ``command_valid``. This is pessimistic
  because a fall changes its input only in the clk cycle in which it is high
  for a command, at most one cycle in 1,056.

.. table:: Mean time between failures at SS, per block

   ===================================================  =====  ===========  ===========  ===============
   First stage                                          Clock  Settle (ps)  Events (Hz)  MTBF (years)
   ===================================================  =====  ===========  ===========  ===============
   ``u_command_crossing.command_valid``                 clk    279.6        1,000        32.3
   ``command_valid``, release 4.1                       clk    489.9        1,000        6.0e7
   ``u_clk_bus_reset.stage[0]``                         clk    735.6        1,000        4.1e9
   ``u_update_reset.stage[0]``                          clk    736.4        2,000        5.3e14
   ``u_command_crossing.u_toggle_sync.first_stage``     clk    743.9        1.14e6       1.5e12
   ``u_hclk_engine_reset.stage[0]``                     hclk   3,235.3      1,000        8.6e67
   ``u_hclk_bus_reset.stage[0]``                        hclk   3,236.4      1,000        9.1e67
   ``u_idle_sync.first_stage``                          hclk   3,238.5      2.27e6       1.8e83
   ``u_completion_crossing.u_toggle_sync.first_stage``  hclk   3,249.8      1.14e6       7.5e83
   ===================================================  =====  ===========  ===========  ===============

``command_valid`` sets the block's figure. The block fails once in 32.3 years
at SS and the chip's four copies once in 8.1 years. With ``hresetn`` falling
only in the cycles in which the input of ``command_valid`` is high, both grow
by 1,056 times (about 34,000 and 8,500 years). Near 279.6 ps both sides of its
window count about equally, and every 10 ps less settling time halves the
figure. These figures come from ``make report-mtbf`` on release 4.0's final
layout with ngspice-45, in 347 s on four processes. The report is
``build/release40/reports/6_final_mtbf.txt``. On release 4.1's layout
``command_valid`` has 489.9 ps, the block fails once in 6.0e7 years and the
four copies once in 1.47e7 years (``build/release41/reports/6_final_mtbf.txt``),
above the specification's goal of 1,000 years.

The figures leave out the real wire load and next stage, the scan path of
SDFHx1 (SE is held low), supply noise and drop, and device mismatch, and the
PDK's models are predictive, not fitted to silicon. The FF corner is not
characterized. There the capture side of DFFASRHQNx1 stops growing at 97.5 ps
below 1e-18 s of offset, so its fit fails (R2 0.964), and the target runs SS
and TT alone.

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
   ``update_*``, ``node_*``        0.4 ns of 0.833 ns      0.4 ns of 0.833 ns
   AHB-Lite                        2.2 ns of 3.333 ns      2.2 ns of 3.333 ns
   scan                            40 % of the period      40 % of the period
   ==============================  ======================  ======================

The scan budgets come to 333.2 ps in functional mode. The minimum input and
output delays are 0. The drivers are modelled as BUFx2 cells and the loads as
4 fF on the north edge and 10 fF elsewhere. Keep the neighbours' pin loads
within those.

To apply these budgets to a model in the top, where no register of the block
can be named, move each input delay later and each output delay earlier by the
reference register's clock arrival (late for ``-max``, early for ``-min``).
The reference registers of release 4.0 and their arrivals, from ``make
readback`` on the views of run ``release40_signoff``, are these:

.. table:: Reference register arrivals

   ==================================================  ===================  ===================
   Reference register (clock pin)                      SS, late and early   FF, late and early
   ==================================================  ===================  ===================
   ``u_rebuild_scheduler.degraded[105]`` (clk)         322.25, 274.36 ps    189.91, 163.18 ps
   ``spare_b0_flop_0`` (hclk)                          144.43, 124.65 ps    84.03, 73.31 ps
   ==================================================  ===================  ===================

The hclk reference is a spare flop. The constraints name its clock pin, so a
metal-only ECO that uses the flop must keep it on the hclk tree. Release 3.0's references
were ``u_instance_store.bank_write_box[0][11]`` and
``u_ahb_registers.hrdata[0]``. ``make readback`` moves the budgets by these
figures, and its model and flat figures then agree within the tolerance given
under `Hand-off views`_.

Test
====

In the mode ``shift`` both clocks run at 100 MHz in phase from the tester.
``scan_mode`` high holds both internal resets inactive, and ``scan_en`` high
selects shift and opens the refit and rebuild clock gates. The SRAM clock
gates follow their enable registers in shift as in function, because no scan
flop sits behind them. The eight chains run from ``scan_in[k]`` to
``scan_out[k]`` and hold 1,234 or 1,235 flops each. Chains 0 to 2 begin in the
hclk domain and cross to clk through a lockup latch. Hold ``scan_mode`` and
``scan_en`` low in functional mode. The models do not cover the shift mode, so
time the scan ports flat with ``daleth_bvh_shift.sdc``.

Power
=====

The static IR drop of each rail is held to 2 % of the supply inside the
block, with 2.4 mW for each 256x128 SRAM and 1.2 mW for each other macro, the
1.0 GHz grade's figures scaled with the clock. The drops of the levels add,
so the chip's grid must keep its own drop, up to the block's straps, within
what the block leaves of the chip's 2 %.

The block's drop was analysed with the supply fed as a flip-chip package would
feed it, from bumps on the M9 straps. Each rail's bumps stand on a grid of
about 50 um from the block's origin, staggered by about 25 um against the
other rail's, the same grid as in releases 2.2 and 3.0. A bump counts only
where its whole 16 um pad lies on the die, which leaves 12 bumps for VDD and
6 for VSS. Each pad lands on every strap of its rail under it, over 12 um of
the strap's length. A bump of the chip whose pad overhangs the block's edge
does not count toward the block's feed. Feed each copy of the block at least
as well as the table below, at these places or closer together, with no more
resistance from the chip's grid to the straps.

.. table:: Bump centres of the analysed supply feed (um from the block's origin)

   ======  ===================================  ===========================
   Rail    x                                    y
   ======  ===================================  ===========================
   VDD     19.44, 68.04, 116.64, 168.48         8.78, 58.78, 108.78
   VSS     42.12, 93.96, 145.80                 33.78, 83.78
   ======  ===================================  ===========================

Slice placement
===============

The box datapath is placed in bit slices by ``slice/slice_place.tcl``, which
runs in the router on a floorplanned database. It takes the six slice columns
from the ``update_box`` pins (16 pins each), the free rows under all six
columns between the south macros that stand under them and the bin macros
(``fakeregfile_64x64``), and the fixed tap cells in those rows. It finds the
slice registers by name, as its table ``slice_stages`` lists them, and places
each one at its slot with the status ``FIRM``.

The register rows are packed at most three rows apart at the top of the free
span, right under the bins, so that the band stays clear of the logic and
spare clusters south of it however tall the span is. In releases 3.0 and 4.0
the leaf-order macro under the east end of the update pins bounds the span
from below, and the 528 slice registers stand in 12 register rows 0.81 um
apart, from y = 75.60 um to 84.78 um, nine to a row in each column.
``slice_band`` gives that band, which the spare placement keeps clear.

To place this block or a derivative, load the floorplanned database with its
pins, macros and taps, then run:

.. code-block:: tcl

   source slice_place.tcl
   slice_place_registers [ord::get_db_block] slots.txt
   # global and detailed placement
   slice_check_slots [ord::get_db_block] slots.txt

Run the first command before global placement, so that the placer packs the
slice logic around the registers. The check fails when any slice register lies
more than 2 um from its slot after detailed placement, which is the
specification's limit. In the layout of run ``release40_signoff`` every slice
register lies at its slot (0.000 um) after the post-route ECO. A derivative
with the same outline gets the same slot grid from
``slice/floorplan_pins.tcl`` and ``slice/floorplan_geometry.tcl``, and can
compare its slots with ``slice/slots.txt``. Release 4.0 is such a derivative
of release 3.0, and its four slice files are release 3.0's, unchanged. A
derivative with another outline, as release 3.0 is of release 2.2, gets its
own grid from the same script. A derivative that renames the slice registers
or moves the ``update_box`` pins must change ``slice_stages`` or keep the
pins' order, and the script stops with a message when a stage matches no
register or the free rows are too few.

Spare cells and metal-only ECOs
===============================

Release 4.0 is a new layout on all layers and a base for metal-only ECOs, as
releases 1.1, 2.1 and 3.0 were. It holds 857 spare cells and uses none of
them. ``daleth_bvh_spares.csv`` lists every spare cell with its master, its
cluster, the clock of a spare flop, its centre in um and the nearest register
of the block. *Daleth-BVH specification*, section Spare cells, gives the
clusters and their mix. As in release 3.0, the 48 base clusters stand on an 8
by 6 grid scaled to the core, beside 6 control and 3 AHB clusters. The spares
keep their names, but 233 of them stand elsewhere than in release 3.0
(spare maps of runs ``release40_signoff`` and ``release30_signoff``), so take
every place from release 4.0's map.

To use a spare, you take its inputs off the cluster's tie net
(``spare_<cluster>_tie_low``), connect them and its output to the logic being
changed, and route the changed nets on M1 to M7. The base layers, every cell
and every place stay as they are, so the sign-off command's ``[frozen]``
table can keep ``base_layers`` for the ECO. A spare flop already hangs on its
clock tree, ``clk`` or ``hclk`` as the map says, and is off the scan chains,
so a flop that the ECO uses is left out of scan. The kit has no MUX2 cell, so
a multiplexer is an AO22 with one of the cluster's inverters on the select.
Every spare and its tie net is dont_touch in the database, so the ECO script
must clear that on the cells and nets it rewires and set it again.
``releases/2.2/flow/metal_eco.tcl`` in the frozen tree of releases 2.1 and
2.2 is the script that made release 2.2's ECO and can serve as a start.
Release 2.2's change list belongs to that release and is not part of release
4.0's hand-off.

.. table:: Spare cells by kind, from the spare maps of runs ``release40_signoff``, ``release30_signoff`` and ``release22_signoff``

   ==========================  ==================  ============
   Kind                        Releases 3.0, 4.0   Release 2.2
   ==========================  ==================  ============
   INVx1                       132                 130
   NAND2x1                     132                 130
   NOR2x1                      132                 130
   AOI21x1                     66                  65
   OAI21x1                     66                  65
   AO22x1                      66                  65
   XOR2x1                      66                  65
   BUFx2                       66                  65
   DFFHQNx1 on ``clk``         60                  59
   DFFHQNx1 on ``hclk``        6                   6
   cluster tie (TIELOx1)       57                  56
   revision tie                8                   8
   all                         857                 844
   ==========================  ==================  ============

Every register lies within 16.1 um of a spare flop, and every hclk register
within 18.8 um of an hclk spare flop (``make check-spares`` on the layout of
run ``release40_signoff``). The same check read 16.1 um and 20.0 um on the
layout of run ``release30_signoff``, and 19.1 um and 15.6 um on that of run
``release22_signoff``.

ID reads 0xDB7E_2203 in releases 2.2, 3.0 and 4.0, and 0xDB7E_1203 in
releases 1.2, 2.0 and 2.1. STATUS[5] is the ``large_rebuild`` bit
(*Daleth-BVH interface*, section Registers). The block does not tell the
grades or the layouts apart, so the chip must. This matters most for
releases 3.0 and 4.0, which fit the same place. Each bit of the revision
field, ID[15:8], comes from a tie cell
``u_ahb_registers.g_revision[N].u_tie.g_cell.u_cell``, with a tie cell of the
other value, ``spare_revision_N``, beside it, so a later revision can move any
bit to its spare. Release 2.2 moved bits 4 and 5 to theirs. Releases 3.0 and
4.0 give 0x22 from the bits' own tie cells, so all eight revision spares are
free.

Figures of the layout
=====================

All figures come from the views of the run ``release40_signoff`` (release
4.0), and the run ``release40_record`` read the same layout with the same
sign-off figures. The slack, the mean register arrivals, the clock skew, the
drop and the power come from the sign-off command, the spread of the register
arrivals and the SRAM clock pins' arrivals from the final stage's clock
report, and the sinks and reset bounds from ``make readback`` on its views.
Figures that rest on the SRAMs' typical-only views are estimates, as marked.

.. table:: Timing figures

   ==============================================  ===================  ===================
   Figure                                          SS                   FF
   ==============================================  ===================  ===================
   ``clk`` mean register arrival                   291.6 ps             170.5 ps
   ``clk`` register arrivals, earliest to latest   275.3 to 313.3 ps    157.1 to 187.8 ps
   ``hclk`` mean register arrival                  134.9 ps             78.8 ps
   ``hclk`` register arrivals, earliest to latest  134.1 to 135.6 ps    78.1 to 79.3 ps
   ``clk`` earliest and latest sink, nominal       208 to 321 ps        119 to 193 ps
   ``hclk`` earliest and latest sink, nominal      125 to 139 ps        72 to 81 ps
   SRAM clock pins, latest arrival                 230 to 279 ps        129 to 158 ps
   ``clk`` port register farthest from the mean    16.1 ps              9.5 ps
   Top's path to ``rst_n``, at most                768 ps               798 ps
   Top's path to ``hresetn``, at most              784 ps               805 ps
   Internal setup slack, functional (estimate)     +42.9 ps             +217.1 ps
   Internal hold slack, functional (estimate)      +14.9 ps             +8.9 ps
   ==============================================  ===================  ===================

The sign-off command holds every port register within 5 % of its clock's
period of that clock's mean (41.65 ps for ``clk``), and reads the clock skew
between the ``clk`` registers as 38.0 ps at SS (50.8 ps in release 3.0). The
mean register arrival at TT, the power analysis's corner, is 214.1 ps for
``clk`` and 99.2 ps for ``hclk``.

.. table:: Power figures

   ================================================  ==================
   Figure                                            VDD, VSS
   ================================================  ==================
   Static IR drop in the block (estimate)            0.540 %, 0.765 %
   Chip's share left, up to the block's straps       1.460 %, 1.235 %
   ================================================  ==================

.. table:: Power at TT on the workload by group, in mW (estimate)

   ==========================  ===========  ===========
   Group                       Release 4.0  Release 3.0
   ==========================  ===========  ===========
   SRAM macros                 25.18        23.19
   clock network               4.93         4.56
   sequential                  11.55        10.58
   combinational               2.55         2.33
   all                         44.22        40.66
   ==========================  ===========  ===========

The sign-off command gives the leakage as 1.39 mW (1.38 mW in release 3.0).
The drop and the internal slack rest on the SRAMs' typical views, the drop
through the specification's SRAM power figures. No port figure of the models
passes through an SRAM, but their clock tree latencies take in the SRAM clock
pins, whose capacitance comes from the typical views.

Earlier releases
================

Release 2.1 gated each SRAM clock for power. The block drew 41.1 mW at TT on
the sustained workload against release 2.0's 69.9 mW (runs
``release21_signoff`` and ``release20_signoff``), because each SRAM clock pin
passes an edge only for an access. Release 2.2 changed the ID and what the
command fields do under ``hresetn``. ID reads 0xDB7E_2203. COMMAND, RATIO and
COUNT keep their values for the first two hclk edges of an ``hresetn`` and
clear on the third. A command whose transfer ``hresetn`` meets is either
started with the fields written or dropped, never started with reset or old
fields, and a write that ends on the first edge of the reset still has no
effect at the ports. Releases 3.0 and 4.0 keep both changes.

Release 3.0 laid release 2.2's function out again on all layers in a smaller
outline. The function, ID, clocks, modes, port budgets, signal and supply
layers and strap pitch stayed release 2.2's. The die took 82 % of release
2.2's area, 192.24 x 129.60 um (core 187.92 x 125.28 um) against 212.49 x
143.10 um (core 208.17 x 138.78 um), with the same shape (a 3:2 core, a die
1.483 wide for 1 high), the long edge north and the origin at the die's
south-west corner. Every signal pin kept
its edge, layer and place in the order, but none kept its position. The
north pitch closed from 0.878 um to 0.793 um on average, and the west pins
moved from the north part of their edge to the south-west, at 0.48 um
instead of 0.48 to 0.528 um. The tables under `Outline and pins`_ give each
port group's span in both releases. A chip that moves from release 2.2 takes
the neighbours' new places from release 3.0's pin table, which lists each
pin beside its release 2.2 centre.

Every view of release 3.0 was new and replaced release 2.2's as a set. The
scan chains were stitched again, and the chains that begin in the hclk domain
became those of ``scan_in[0]`` to ``scan_in[2]`` (``scan_in[4]`` to ``[7]``
in release 2.2). The reset pins moved beside their synchronizers, which left
the top more of each reset's bound. The bumps kept release 2.2's 50 um grid,
on which only 6 VSS bumps fit on the smaller die (12 in release 2.2), with 12
VDD bumps in both.

.. table:: Release 3.0 against release 2.2 (runs ``release30_signoff`` and ``release22_signoff``)

   ==============================================  ======================  ======================
   Figure                                          Release 3.0             Release 2.2
   ==============================================  ======================  ======================
   ``clk`` mean register arrival, SS and FF        308.0 ps, 179.2 ps      279.6 ps, 162.7 ps
   ``hclk`` mean register arrival, SS and FF       102.6 ps, 56.7 ps       145.4 ps, 83.7 ps
   top's path to ``rst_n``, ``hresetn`` at SS      834 ps, 876 ps          801 ps, 767 ps
   power at TT on the workload (estimate)          40.7 mW                 41.1 mW
   static IR drop, VDD and VSS (estimate)          0.56 %, 0.71 %          0.50 %, 0.60 %
   ==============================================  ======================  ======================

The arrivals in this table come from the final clock reports. On release
3.0's views the read-back fails on one figure, the SS model's hold at
``hwdata[9]``, which reads 12.7 ps pessimistic (section `Timing models
against flat timing`_). The error can hide no hold miss. If the top shows a
hold miss at ``hwdata[9]`` with a release 3.0 model, time that pin flat
before you repair it.

Releases 2.0 to 2.2 share one footprint, pin set and pin order, so a copy of
any of them drops into the place of another. Releases 3.0 and 4.0 share
another footprint in the same way.
