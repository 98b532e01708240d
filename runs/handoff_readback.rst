Hand-off read-back
==================

The hand-off views were gathered and read back as chip integration will, three times. The first run read the
views of the signed-off run ``final_signoff`` (commit 8444174) and found the faults in the view scripts described
below. The second read the views of ``closure_signoff`` (commit 705d887) and found ``update_box`` hold still
outside the tolerance. The third read the views of ``release_signoff`` (commit 0e5c53a), whose input port buffers
sit at their pins, and found no disagreement. Its figures are the ones in *Daleth-BVH integration notes*,
section Figures of the layout.

What was run
------------

``make handoff`` gathers the GDS, the abstract, both timing models, the netlist, both SPEF files, the SDC of both
modes and the models' SDC, with the slice placement script, its slots and the floorplan that fixes them, and writes
``MANIFEST.txt`` with each file's SHA-256 checksum, commit and run. ``make readback`` then reads them from the
hand-off folder, in separate sessions:

- the abstract in OpenROAD, against the pin sheet's order and layers
- the netlist with the SPEF and the functional SDC in OpenSTA, one corner a session, for each port's worst setup
  and hold slack, each clock's reference arrival and the nominal clock latencies
- a top that holds only the block, from each corner's model, in OpenSTA with the same SDC, propagated clocks and
  each port delay moved by the reference arrival of the flat session
- the port names, directions and widths of the netlist, the abstract and both models against each other

The final views were written again from the routed database of ``final_signoff`` after the change below. The
netlist, abstract, SPEF and both models came out identical to the signed-off ones, apart from their headers, and the
final stage reported the same slack (setup +29.27 ps at SS, hold +8.11 ps at FF).

Faults and fixes
----------------

The first gathering stopped on the models' SDC, which was a copy of ``constraints/func.sdc`` and so sources the
sign-off command's helper, a file that integration does not receive::

    handoff: .../6_final_model.sdc:3 reads a file that the hand-off does not hold: source /opt/signoff/sdc.tcl

The functional SDC as written by the layout could not be read at the fast corner, because ``write_sdc`` names the
slow library in every ``set_driving_cell``::

    Error 115: daleth_bvh_func.sdc line 887, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

``flow/final.tcl`` now takes the ``-library`` option out of both modes' written SDC, so that the driving cell is
found in whichever corner is loaded, and writes the models' SDC from the resolved functional SDC, without the
driving cells, in place of the committed one. The models did not change, since their port arcs do not depend on
how the budgets are referenced. ``flow/timing_model.tcl`` needed no change.

A first comparison kept the top's derates off the model, and the clock-to-output delays then read 18 to 22 ps
better than the flat block at SS and 10 to 12 ps at FF, 5 % of the delay. The model's delay arcs and clock tree
latencies are nominal while its setup and hold figures carry the block's derates, so the top's own cell derates
must apply to it. With them, clock to output agreed within 0.6 ps. The integration notes say so, and say that an
ideal clock in the top is taken as the arrival at the block's registers, since OpenSTA then moves the block's clock
pin earlier by the model's clock tree latency (``macro clock tree delay``, -207.91 ps for setup at SS).

Result
------

Tolerance: a model figure may read a port at most 5 ps better than the flat block, since a larger error could hide
a hold miss at the top. That is half of the layout's hold margin of 10 ps, whose other half covers the 4 to 6 ps by
which flat timing at the top reads hold worse than the block alone. The layout read here was still repaired to 5 ps.
A figure may read a port up to 10 ps worse, 1 % of the clk period, which costs the top only slack. Each figure is judged by the difference of the port's slacks in the top
and in the flat block (model less flat), which equals the error of its figure since both sessions apply the same
budgets and drivers::

    readback: PASS north edge holds its 237 pins in the sheet's order
    readback: PASS VDD is POWER on M9, 31 straps from edge to edge, 2.000 um wide at 6.480 um
    readback: PASS M1 to M7 obstructed over the whole die (whole-die obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP)
    readback: PASS liberty_fast against the netlist: 341 ports
    slow  update_box    hold at input              96           40.24           46.27    -0.18     6.70  outside
    fast  update_box    hold at input              96           17.15           20.29    -0.16     6.18  outside
    slow  rst_n         setup at input              1          882.37         1007.11   124.74   124.74  bound, not modelled
    readback: 2 failed

.. table:: Model against flat timing, model slack less flat slack over every port of each kind (ps)

   =====================================  ================  ================  ================================
   Figure                                 SS                FF                Outside the tolerance
   =====================================  ================  ================  ================================
   Setup at input                         -6.70 to +0.12    -6.95 to +0.12    none
   Hold at input                          -0.31 to +6.70    -0.23 to +6.18    ``update_box``
   Clock to output, late                  -0.61 to +0.02    -0.46 to -0.09    none
   Clock to output, early                 -0.16 to +0.16    -0.05 to +0.18    none
   Clock latency, earliest and latest     +0.22, +0.64      +0.02, +0.50      none
   Bounded paths (not modelled)           +73 to +252       +72 to +144       ``rst_n``, ``hresetn``,
                                                                              ``scan_in[4]`` to ``[7]``
   =====================================  ================  ================  ================================

``update_box`` hold reads up to 6.7 ps better in the model. The model gives each input its whole net capacitance
as one lumped load, so the top's BUFx2 driver is slower into the model's pin than into the real wire, whose
resistance shields part of that capacitance. With the drivers taken out of both sessions, every such port agreed
within 1 ps. The writer cannot express the shielding, so the integration notes ask for 7 ps of hold margin on the
north inputs or flat hold timing across the boundary. The same effect makes setup up to 7 ps pessimistic there.

The resets and ``scan_in[4]`` to ``[7]`` (chains that begin in the hclk domain) are bounded in the block by
``set_max_delay -ignore_clock_latency``. A model arc counts from the clock pin through the block's tree and reads
them better by the capturing tree's latency, so they are listed apart, and the integration notes give the reset
bounds from the flat slack (882 and 841 ps at SS). ``hready``, ``hsel`` and ``htrans[1]`` read 6.7 ps worse at SS,
within the tolerance. The writer warns that it leaves out exceptions with ``-to``, and the cause was not traced
further.

.. table:: Before and after the fix

   ====================================  ==================================  ==================================
   Item                                  Views as signed off                 Views written again
   ====================================  ==================================  ==================================
   Gathering                             refused, models' SDC reads a file   14 files and the manifest
                                         outside the hand-off
   Functional SDC at FF                  stops at line 887                   read, 610 port checks
   Shift SDC at FF                       stops the same way                  read, hold +8.25 ps (clk)
   Port figures at SS                    the same as after, file for file    update_box hold outside
   Ports of netlist, LEF and models      341, agree (SS model only)          341, all agree
   ====================================  ==================================  ==================================

Each check was seen to fail once: the gathering on the models' SDC above, the flat session at FF on the driving
cell, and the abstract checks on a copy of the LEF with ``update_box[0]`` and ``[1]`` swapped and the M3
obstruction removed (``north edge breaks the sheet's order at position 2``, ``open: M3``).

Closure and release layouts
---------------------------

On the views of ``closure_signoff`` the read-back again failed only on ``update_box`` hold, up to 7.92 ps at SS
and 6.29 ps at FF. Its worst bits had their port buffers 80 to 110 um from the pin (``update_box[75]``: 110 um,
16.1 fF of net, about 2.5 kOhm), and the error grew with that length: under 0.3 ps below 20 um, 5 ps at 80 to
100 um. With the driving cells removed and an ideal ramp at the pin, model and flat hold agreed within 0.01 ps at
0 and 42 ps of input slew, so the hold tables are right, and the error is the lumped load alone. Models written
with a ``set_input_transition`` or a driving cell on those inputs came out byte for byte the same, so no setting
of the writer changes it.

``flow/place.tcl`` now moves every input port buffer to its pin after global placement (commit 0e5c53a). Every
input pin net is then at most 2.7 um long, and the read-back of ``release_signoff``'s views passed::

    slow  update_box    hold at input              96           31.59           31.55    -0.13     0.07  within
    fast  update_box    hold at input              96           16.19           16.11    -0.09     0.02  within
    slow  rst_n         setup at input              1          970.21         1113.67   143.46   143.46  bound, not modelled
    readback: abstract checks, 0 failed
    readback: 0 failed

.. table:: Release layout, model slack less flat slack over every port of each kind (ps)

   =====================================  ================  ================  ================================
   Figure                                 SS                FF                Outside the tolerance
   =====================================  ================  ================  ================================
   Setup at input                         -6.90 to +0.09    -5.18 to +0.06    none
   Hold at input                          -0.24 to +0.07    -3.43 to +0.02    none
   Clock to output, late                  -0.60 to -0.03    -0.33 to -0.08    none
   Clock to output, early                 -0.25 to +0.16    -0.18 to +0.08    none
   Clock latency, earliest and latest     +0.05, +0.40      +0.04, +0.22      none
   Bounded paths (not modelled)           +137 to +237      +82 to +135       ``rst_n``, ``hresetn``,
                                                                              ``scan_in[4]`` to ``[7]``
   =====================================  ================  ================  ================================

.. table:: update_box before and after the port buffers moved (ps, model slack less flat slack, worst port)

   ==================  ==============================  ==============================
   Figure              ``closure_signoff``             ``release_signoff``
   ==================  ==============================  ==============================
   Hold at input, SS   +7.92                           +0.07
   Hold at input, FF   +6.29                           +0.02
   Setup at input, SS  -8.92                           -0.11
   Flat hold, SS, FF   +59.7, +27.9                    +31.6, +16.2
   ==================  ==============================  ==============================

Flat hold on ``update_box`` fell, since the top's driver now sees under 1 fF and the data arrives earlier, and
stays positive. The clock trees were built again with the new placement, and the models' latencies still agree
with the flat block within 0.4 ps.

Left unchecked
--------------

The GDS was checksummed but not read back (top cell, layers, pins). The shift mode is not in the models and was
read only once, flat, at FF, on the first views. The models' pulse-width, period and clock-gating arcs were not
compared, nor the supply pins of the Liberty against the abstract. The slice script was not run on a derivative.
The read-back times with OpenSTA, while the sign-off command times in OpenROAD. The two SPEF files hold the same
extraction, since the kit has one set of rules. In the first run the copy's build stamps did not match its
content, so it ran with ``make -o`` on the routed database; the release read-back ran in the project's own build
folder.
