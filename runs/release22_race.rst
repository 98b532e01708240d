Release 2.2 reset race
======================

This run made the race of finding G3 of *Daleth-BVH design review* visible, or showed that it can't happen, before
release 2.2 changed the command crossing. ``checks/reset_race.py`` (``make check-race``) ran on the final layouts of
release 2.1 (``build/release21``, the signed-off DEF da9465d6) and release 2.2 (``build/release22``, the ECO of the
change list of commit ce3489f). For each corner it writes an SDF file from the final database and the corner's SPEF with
``flow/write_sdf.tcl``, simulates the final netlist with the kit's cell models, their timing checks on, and checks
that every cell but the 419 tie cells, which have no timing arc, has its delays (50,367 cells of 2.2, every delay, wire and
check row annotated, no parse error). A violated check makes its register unknown, which is how metastability shows.

Each trial resets both domains, writes RATIO, COUNT and COMMAND with values that differ from the reset values and
from the command before, drops ``hresetn`` alone at an offset from the hclk edge that accepts the COMMAND write, and
watches the clk side's ``command_valid`` and field registers. A trial fails if ``command_valid`` is 1 or unknown
with any field that is not the one written. The offsets run from one clk period before the accepting edge to one
after the clk edge that takes the command, every 50 ps and every 2 ps around each change of outcome, over 24 phases
of hclk against clk (every 38 ps of the clk period). Eight simulations run side by side. One layout, both corners,
took 213 s (2.1) and 234 s (2.2).

Results
-------

Offsets are from the clk edge at the port that takes the command, which comes 2.01 to 2.88 ns (SS) and 1.90 to
2.77 ns (FF) after the accepting edge, depending on the phase. The pattern is the same at every phase.

.. table:: Outcomes of hresetn falling alone, by offset from the take edge

   =======  ======  ======  ==============  ================================  ==========  =====
   Release  Corner  Trials  Dropped up to   ``command_valid`` unknown,        Taken from  Wrong
                                            fields as written
   =======  ======  ======  ==============  ================================  ==========  =====
   2.1      SS      3,672   -99 ps          -98 to -77 ps (264 trials)        -76 ps      0
   2.1      FF      3,600   -38 ps          -37 to -25 ps (159 trials)        -24 ps      0
   2.2      SS      3,696   -106 ps         -105 to -84 ps (264 trials)       -83 ps      0
   2.2      FF      3,624   -36 ps          -36 to -22 ps (169 trials)        -21 ps      0
   =======  ======  ======  ==============  ================================  ==========  =====

Release 2.1 does not fail at any offset or corner, so G3 as written is wrong for the routed block. The fields clear
only on an hclk edge, and the take edge comes at most 2.88 ns after the accepting edge, so the next hclk edge, 3.64 ns
after it, follows the take, and its cleared values reach the clk field inputs 882 ps (SS) and 904 ps (FF) after
their hold window. Two orders that no timing check bounds decide the outcome instead:

.. table:: Delays from the hresetn pin, in ps, timer on the SDF rows (SS max, FF min)

   ==============================================  ===========  ===========  ===========  ===========
   Path                                            2.1 SS       2.1 FF       2.2 SS       2.2 FF
   ==============================================  ===========  ===========  ===========  ===========
   to ``clk_bus_reset_n`` at its synchronizer      271          132          272          132
   to the input of ``command_valid``               393          196          402          193
   to the 20 clk field inputs (load enables)       591 to 668   285 to 321   no path      no path
   to the 20 hclk field inputs (``hrst_n``)        468 to 525   188 to 207   no path      no path
   hclk field clock to output                      65 to 128    32 to 61     65 to 128    32 to 61
   hclk field output to clk field input            221 to 324   101 to 139   221 to 324   101 to 139
   ==============================================  ===========  ===========  ===========  ===========

- Every clk field's load enable closes after ``command_valid``'s input, by 157 ps (SS) and 60 ps (FF) as simulated,
  and by 97 and 42 ps taking the early delays of one path against the late of the other. This is what keeps
  release 2.1 right: where ``command_valid`` is unknown, the fields still load the written values.
- Where an hclk edge falls between accept and take, which a slower clk allows, a field cleared on it reaches the clk
  side after ``command_valid``'s input closes, by 315 and 91 ps as simulated, 129 and 73 ps early against late.

Both orders rest on the asynchronous clears' paths, which no timing check covers. The timer does not time a clear
pin through to the flop's output, so the 909 ps bound of the reset pins ends at the synchronizers' clear pins, and
``make report-eco`` finds the path from ``hresetn`` to ``command_valid`` untimed in every scene, in release 2.2 as in
2.1. Three runs on release 2.1 break them, each with the delay file edited:

.. table:: Release 2.1 with one hold-off delayed

   ==================================================  =========================================================
   Run                                                 Outcome
   ==================================================  =========================================================
   ``command_valid``'s input 300 ps later (692 ps      fails at all 24 phases at both corners: commands start
   at SS, which no check flags),                       with old and unknown fields. This is the check's bad
   ``--late-valid-gate 300``                           input in ``make check-selftest`` (FF, 4 phases: 47
                                                       wrong, 40 unknown)
   clk period 1.818 ns, ``--clk-period 1818``          passes
   clk period 1.818 ns and the clk side's clear 400    fails at 3 phases (SS) and 6 (FF): commands start with
   ps later, ``--late-gate 400``                       the reset fields, COMMAND 0 and COUNT 512, which is G3
   ==================================================  =========================================================

Release 2.2 passes at both corners, and with ``command_valid``'s input 300 ps later as well (7,296 trials, every
start with its written fields). ``hresetn`` reaches no field register's input on either side: the hclk fields
clear on the delayed register reset, at least two hclk periods (7.27 ns) after the hold-off, which reaches
``command_valid`` 0.40 ns after the pin at SS, so the margin is 6.87 ns, 7.5 clk periods, at SS and more at FF. The
clk fields load on the toggle edge while the engine is idle, whatever the bus reset does. Only the single bit
``command_valid`` decides, and an unknown ``command_valid`` always comes with the written fields.

Not covered
-----------

- hclk runs at exactly four clk periods with a fixed phase in each simulation, so an hclk edge never falls between
  accept and take unless ``--clk-period`` slows clk.
- A violated check makes its register unknown. A late or random resolution is not simulated, and the nine
  synchronizer first stages keep their notifiers at rest, so they resolve to the old or the new value.
- Each corner takes one set of SDF values (SS max, FF min) without OCV derates. The early-against-late margins come
  from the timer.
- The simulator reports 9,878 negative check offsets that it can't meet. Whether any lies on the 41 watched flops was
  not determined.
- A bad window narrower than 50 ps between two coarse points with the same outcome would be missed.
- Only ``hresetn`` alone and the command crossing are simulated. The bench (``test=reset_transfer``) and
  ``make check-fields`` cover the RTL's side.
