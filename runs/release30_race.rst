Release 3.0 reset race
======================

Release 3.0 keeps release 2.2's command crossing, but its new layout moves the clock roots and the reset
synchronizers to the south-west and changes every delay on which the crossing's order could rest (finding J4 of
*Daleth-BVH design review*). This run checked the order on the release layout and measured the time between the
accepting hclk edge and the clk take edge, from which the slowed clk periods were chosen.

``make check-race`` ran on the final layout of commit 94956a2 (``build/release30``) at SS and FF, 24 hclk phases
each. ``checks/reset_race.py`` then ran twice more on the same layout with ``--clk-period``, into
``build/checks/reset_race/release30_slow1212`` and ``release30_slow``. Each run wrote its delay files from the final
database with the router and annotated every one of the 48,946 timed cells (1,046,946 delays, 163,244 wires,
418,489 checks, no parse error). The 418 tie cells have no timing arc. ``make report-settle`` ran on the same
layout.

Choice of the slowed periods
----------------------------

At the functional periods the take edge comes 2.05 to 2.92 ns after the accepting edge at SS and 1.93 to 2.80 ns
at FF, so the next hclk edge, 3.636 ns after accept, always follows it. The take edge is the third clk edge after
the toggle reaches the first synchronizer stage, which places it between two and three clk periods plus the
toggle's path after accept. That path is 0.19 to 0.23 ns at SS and 0.08 to 0.12 ns at FF, read from the two
ends of the range. An hclk edge falls between accept and take at some phase once three clk periods and the path
exceed 3.636 ns (clk above about 1.15 ns at SS and 1.19 ns at FF), and at every phase once two periods and the
path do (above about 1.72 ns at SS and 1.78 ns at FF).

The check keeps the phase of the two clocks fixed only when the clk period divides its trial of 32 hclk periods
(116,352 ps). A first try at 1,800 ps was refused before any trial was judged:

::

   reset_race: 48 of 48 runs failed, first: slow_phase000_coarse: the trials without a reset took the command at
   [4285, 5365] ps from the accepting edge FAIL

The runs therefore used the nearest periods that divide it, 1,212 ps (hclk three clk periods) and 1,818 ps (two).

Results
-------

Offsets are of the ``hresetn`` fall from the clk edge at the port that takes the command. A trial fails if
``command_valid`` is 1 or unknown with any field that is not the one written.

.. table:: Outcomes of hresetn falling alone, release 3.0

   ========  ======  ======  ==============  ========  =============  ===================  ==========  =====
   clk (ns)  Corner  Trials  Accept to take  hclk      Dropped up to  ``command_valid``    Taken from  Wrong
                             (ns)            edge                     unknown, fields as
                                             between                  written
   ========  ======  ======  ==============  ========  =============  ===================  ==========  =====
   0.909     SS      3,696   2.05 to 2.92    0 of 24   -6 to -4 ps    -4 to 17 ps (256)    18 ps       0
   0.909     FF      3,600   1.93 to 2.80    0 of 24   12 to 13 ps    14 to 27 ps (168)    28 ps       0
   1.212     SS      4,752   2.68 to 3.84    5 of 24   -5 to -4 ps    -3 to 17 ps (258)    18 ps       0
   1.212     FF      4,176   2.53 to 3.69    2 of 24   12 to 13 ps    14 to 27 ps (168)    28 ps       0
   1.818     SS      5,880   3.86 to 5.61    24 of 24  -5 to -4 ps    -3 to 17 ps (255)    18 ps       0
   1.818     FF      5,712   3.79 to 5.53    24 of 24  12 to 13 ps    14 to 27 ps (168)    28 ps       0
   ========  ======  ======  ==============  ========  =============  ===================  ==========  =====

::

   reset_race: 7296 trials in 208 s at slow, fast, every start with its written fields PASS
   reset_race: 8928 trials in 133 s at slow, fast, every start with its written fields PASS
   reset_race: 11592 trials in 174 s at slow, fast, every start with its written fields PASS

Every run passes. With an hclk edge between accept and take the outcome is the same as without it, because the
fields in hclk clear on the delayed register reset, two hclk edges after the hold-off of ``command_valid``. In the
slowed runs the first hclk field input changes 4.5 to 5.5 ns after ``hresetn`` falls, and the field itself one
hclk edge later, where ``command_valid``'s input closes 0.30 to 0.32 ns (SS) and 0.15 to 0.16 ns (FF) after the
fall. The window in which ``command_valid`` goes unknown is as wide as in release 2.2 but lies later against the
take edge, by about 100 ps at SS and 50 ps at FF:

.. table:: Release 2.2 against release 3.0, clk at 0.909 ns, SS max and FF min delays

   ==========================================  ================  ================  ================  ================
   Figure                                      2.2 SS            3.0 SS            2.2 FF            3.0 FF
   ==========================================  ================  ================  ================  ================
   ``hresetn`` to ``clk_bus_reset_n``          272.2 ps          152.7 ps          132.0 ps          70.4 ps
   ``hresetn`` to ``command_valid``'s input    401.9 ps          313.7 ps          192.7 ps          152.7 ps
   clk arrival at the 21 clk registers         296 to 302 ps     315 to 343 ps     163 to 172 ps     173 to 186 ps
   hclk field output to the clk field inputs   221 to 324 ps     339 to 456 ps     101 to 139 ps     159 to 201 ps
   accept to take                              2.01 to 2.88 ns   2.05 to 2.92 ns   1.90 to 2.77 ns   1.93 to 2.80 ns
   last dropped fall from the take edge        -106 ps           -4 ps             -36 ps            13 ps
   ==========================================  ================  ================  ================  ================

``hresetn`` now enters 13.1 um above the south edge, near its synchronizers, and the hold-off is 88 ps shorter at
SS, while the clk tree reaches the crossing's registers up to 41 ps later. A fall up to 4 ps before the take edge at
the port (SS) still drops the command. The longer paths from the hclk fields (up to 456 ps) stay well inside the
two clk periods between the toggle's arrival and the take. Where ``command_valid`` goes unknown, its next stages
leave it 459.6 ps at SS to settle, against 480.6 ps in release 2.2 (``make report-settle``, the engine's
``built_count`` registers in 3.0 and ``update_ready`` in 2.2).

Not covered
-----------

- Only these three clk periods were simulated, and hclk ran at 3.636 ns in every run. The check refuses a period
  that does not divide its trial and, above 2.075 ns, one whose falls would reach past 9.4 ns after accept.
- As in run ``release22_race``: one phase each simulation, one set of delays a corner without OCV derates, the
  synchronizers' first stages resolving to the old or the new value, and a violated check shown as an unknown,
  not as a late resolution. The simulations report 756 to 996 timing check violations a run and corner, which
  were not traced to the watched registers.
- Only ``hresetn`` alone is simulated. The third condition of *Daleth-BVH specification*, section Clock bounds of
  the command crossing, can't be broken at the simulated periods, so no trial exercises it.
- The check's own bad input (``make check-selftest``) was not run again for this record.
