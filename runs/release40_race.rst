Release 4.0 reset race
======================

Release 4.0 keeps release 3.0's command crossing at clk 0.833 ns and hclk 3.333 ns, which are no longer four to one
(4 x 833 = 3,332 ps). This run checked the crossing's order on the release layout at the functional clocks and with
clk slowed, and measured the figures of the crossing's clock bounds (*Daleth-BVH specification*, section Clock
bounds of the command crossing).

The race check now reads both periods from the layout's ``6_final_func.sdc`` and takes ``--clk-period`` and
``--hclk-period`` to change them. Since 3,333 ps and 833 ps share no factor, no whole number of hclk periods makes a
trial a whole number of clk periods, as the check needed up to release 3.0 (it refused 1,800 ps then). The bench now
stretches one hclk cycle inside each trial's reset, while both domains are held there, so that every trial starts a
whole number of clk periods after the one before: by 801 ps at clk 833 ps, 1,634 ps at 1,666 ps and not at all at
1,111 ps, exactly a third of hclk. Any clk period now runs, and the slowed periods are the exact 4/3 and 2 times
the functional one. The hclk field inputs are now watched for three hclk periods after the fall, so their clearing
is measured at the functional clocks too. Release 2.1's layout with the late ``command_valid`` gate, the check's bad
input, still fails at its own 0.909/3.636 ns (``make check-selftest``).

``make check-race`` ran on release 4.0's final layout (``build/release40``, the layout of run
``release40_signoff``) at SS and FF, 24 hclk phases each. ``checks/reset_race.py`` then ran twice more on the same
layout with ``--clk-period 1111`` and ``--clk-period 1666``, into ``build/checks/reset_race/release40_clk1111`` and
``release40_clk1666``. Each run wrote its delay files from the final database and annotated all 49,166 timed
cells (985,262 delays, 163,011 wires, 418,489 checks, no parse error). ``make report-settle`` ran on the same
layout. The machine ran a sign-off run beside these, so the times are long.

Results
-------

Offsets are of the ``hresetn`` fall from the clk edge at the port that takes the command. A trial fails if
``command_valid`` is 1 or unknown with any field that is not the one written.

.. table:: Outcomes of hresetn falling alone, release 4.0

   ========  ======  ======  ==============  ========  =============  ===================  ==========  =====
   clk (ns)  Corner  Trials  Accept to take  hclk      Dropped up to  ``command_valid``    Taken from  Wrong
                             (ns)            edge                     unknown, fields as
                                             between                  written
   ========  ======  ======  ==============  ========  =============  ===================  ==========  =====
   0.833     SS      3,528   1.84 to 2.64    0 of 24   114 to 115 ps  116 to 136 ps (251)  137 ps      0
   0.833     FF      3,432   1.77 to 2.57    0 of 24   68 to 69 ps    70 to 82 ps (155)    83 ps       0
   1.111     SS      4,152   2.41 to 3.47    4 of 24   114 to 115 ps  116 to 136 ps (252)  137 ps      0
   1.111     FF      4,080   2.32 to 3.38    2 of 24   68 to 69 ps    70 to 82 ps (154)    83 ps       0
   1.666     SS      5,496   3.54 to 5.14    24 of 24  114 to 115 ps  116 to 136 ps (252)  136 ps      0
   1.666     FF      5,400   3.47 to 5.07    24 of 24  68 to 69 ps    70 to 82 ps (157)    83 ps       0
   ========  ======  ======  ==============  ========  =============  ===================  ==========  =====

::

   reset_race: 6960 trials in 281 s at slow, fast with clk at 833 ps and hclk at 3333 ps, every start with its written fields PASS
   reset_race: 8232 trials in 341 s at slow, fast with clk at 1111 ps and hclk at 3333 ps, every start with its written fields PASS
   reset_race: 10896 trials in 270 s at slow, fast with clk at 1666 ps and hclk at 3333 ps, every start with its written fields PASS

Every run passes. With an hclk edge between accept and take the outcome is the same as without it, because the
hclk fields clear on the delayed register reset, two hclk edges after the hold-off of ``command_valid``: the first
hclk field input changes 4.19 to 5.10 ns after the fall, and ``command_valid``'s input closes 0.17 to 0.18 ns (SS)
and 0.09 ns (FF) after it. The window in which ``command_valid`` goes unknown is as wide as in release 3.0 (about
21 ps at SS, 13 ps at FF), and lies about 120 ps later against the take edge at SS and 55 ps at FF, because the
path from ``hresetn`` to ``command_valid``'s input is shorter.

.. table:: Release 3.0 against release 4.0, each at its functional clocks

   ==========================================  ================  ================  ================  ================
   Figure                                      3.0 SS            4.0 SS            3.0 FF            4.0 FF
   ==========================================  ================  ================  ================  ================
   ``hresetn`` to ``clk_bus_reset_n``          152.7 ps          153 to 167 ps     70.4 ps           79 to 86 ps
   ``hresetn`` to ``command_valid``'s input    313.7 ps          177.3 ps          152.7 ps          86.7 ps
   clk arrival at the 21 clk registers         315 to 343 ps     299 to 322 ps     173 to 186 ps     164 to 175 ps
   hclk field output to the clk field inputs   339 to 456 ps     275 to 357 ps     159 to 201 ps     118 to 165 ps
   accept to take                              2.05 to 2.92 ns   1.84 to 2.64 ns   1.93 to 2.80 ns   1.77 to 2.57 ns
   ==========================================  ================  ================  ================  ================

Release 3.0's ``hresetn`` to ``clk_bus_reset_n`` is the timer's figure of run ``release30_race``; release 4.0's is
the range simulated over the trials.

Clock bounds
------------

From the timer rows of the delay files, with Dv the path from ``hresetn`` through the clear of its clk copy to
``command_valid``'s input, sv its setup, hf the clk fields' hold, and qf + wf + sf an hclk field register's
clock-to-output, its path to the clk field input and that input's setup (largest rows each):

=========  ========  ========  ========  ==================================  ==================================
Corner     Dv (ps)   sv (ps)   hf (ps)   qf + wf + sf (ps)                   Bounds
=========  ========  ========  ========  ==================================  ==================================
SS         177.3     26.1      7.2       115.3 + 357.3 + 25.1 = 497.7        Th > 105 ps, Tc > 249 ps,
                                                                             Tc > 203 ps
FF         86.7      12.0      6.8       55.4 + 164.7 + 12.1 = 232.2         Th > 53 ps, Tc > 116 ps,
                                                                             Tc > 99 ps
=========  ========  ========  ========  ==================================  ==================================

At the functional periods the first condition holds with 6.46 ns to spare at SS, the second with 1.17 ns and the
third with 630 ps. No trial at the periods simulated can break the third condition: that needs clk faster than
about 4.9 GHz.

Settling
--------

``make report-settle`` on the same layout, time left at SS for each first stage before its next stage samples it:

==========================================================  =========  =====================
Register                                                    SS (ps)    Release 3.0, SS (ps)
==========================================================  =========  =====================
``u_update_reset.stage[0]``                                 736.4      778.3
``u_clk_bus_reset.stage[0]``                                735.6      810.7
``u_command_crossing.u_toggle_sync.first_stage``            743.9      806.8
``u_hclk_engine_reset.stage[0]``                            3,235.3    3,510.9
``u_hclk_bus_reset.stage[0]``                               3,236.4    3,537.8
``u_completion_crossing.u_toggle_sync.first_stage``         3,249.8    3,521.9
``u_idle_sync.first_stage``                                 3,238.5    3,550.8
``u_command_crossing.command_valid``                        279.6      459.6
==========================================================  =========  =====================

The first stages lose about the 76 ps and 303 ps by which the clk and hclk periods shrank. ``command_valid`` loses
180 ps: its next stages are the engine's control registers, whose paths the faster clock leaves with less room
(the worst, to ``u_engine_control.built_count[2]``).
