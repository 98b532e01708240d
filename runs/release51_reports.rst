Release 5.1 stage reports
=========================

Each stage of the layout flow after placement writes ``reports/STAGE_slack.txt`` with the worst setup and hold
slack, the failing ends and their total in each of the four scenes (``func_slow``, ``func_fast``, ``shift_slow``,
``shift_fast``). Up to release 5.0 the report read the path groups ``clk`` and ``hclk`` alone. The crossing and
reset bounds of the functional and shift constraints (``set_max_delay -ignore_clock_latency``) are timed in the
timer's ``path delay`` group, and the recovery checks at the reset synchronizers in ``asynchronous``, so a layout
that broke one of them read clean at every stage (review finding L50-2). The settling bounds set no
``-ignore_clock_latency``, so the timer keeps them in their clock's group, where the report already read them.

Cause and fix
-------------

On release 5.0's final layout the timer names six path groups: ``clk``, ``hclk``, ``asynchronous``,
``path delay``, ``gated clock`` and ``unconstrained``. The report now takes the list from the timer, leaves out
``unconstrained``, whose paths have no slack, and writes one line for every other group in every scene. A group
without paths in a scene, such as ``gated clock`` in this design or the hold side of the bounds, which carry
``set_false_path -hold``, reads ``-``.

Two hazards of the timer are guarded. A group name is given as a one-element list, because the timer splits
``path delay`` at the space, and an unknown name gives every group's paths with only a warning (STA-0527), so
each path read is checked against the group asked for. Before the report is written, the worst path of every
group that ends paths in each scene must be in the list, or the stage stops. Both guards were seen to fail once in
a probe on release 5.0's final database:

.. code-block:: text

   session: asked for path group foo in func_slow, got clk
   session: path group path delay ends paths in func_slow but is not among the groups clk hclk asynchronous {gated clock}

No stage stops on negative slack in any group, ``clk`` included: the tree stage stops only on a slow clock edge and
the global route stage on overflow. Slack was judged only by reading the reports into the table of runs. The new
check ``make check-slack`` reads the reports of the tree, global route, route, ECO and final stages, prints each
group's worst setup and hold slack over the scenes, and fails on any below zero, on a missing report and on a report
that reads the clocks alone. It runs with the project checks. The reports written before the repairs
(``_before_repair``, ``_before``) are the repair's input and are not judged.

A crossing bound broken on purpose
----------------------------------

Run ``release51_tight_crossing`` timed release 5.0's final database (DEF 396589c5) with its slow SPEF and the
functional constraints followed by ``tests/cases/stage_slack_tight_crossing.sdc``, which tightens the hclk to clk
bound from 833 ps to 250 ps. At SS the command fields reach the clk side 222 to 256 ps after their hclk edge
(``count[6]`` 255.9 ps), so three ends break it. The same database and constraints were reported once with release
5.0's report and once with the new one. Release 5.0's report gives exactly the lines of the clean layout:

.. code-block:: text

   scene       clock  setup_ws   fails  setup_tns   hold_ws   fails   hold_tns
   func_slow   clk       40.72       0        0.0     24.62       0        0.0
   func_slow   hclk     615.61       0        0.0     28.37       0        0.0

The new report shows the break, and ``checks/stage_slack.py`` fails on it:

.. code-block:: text

   scene       group          setup_ws   fails  setup_tns   hold_ws   fails   hold_tns
   func_slow   clk               40.72       0        0.0     24.62       0        0.0
   func_slow   hclk             615.61       0        0.0     28.37       0        0.0
   func_slow   asynchronous     775.27       0        0.0         -       0        0.0
   func_slow   path delay       -23.40       3      -36.3         -       0        0.0
   func_slow   gated clock           -       0        0.0         -       0        0.0
   func_fast   path delay       107.12       0        0.0         -       0        0.0

   stage_slack: 1 worst slack below zero, first 6_final path delay setup -23.40 ps in func_slow, 3 ends, total -36.3 ps FAIL

======================  ==================  ==================  ===================
``path delay`` at SS    release 5.0 report  new report, clean   new report, 250 ps
======================  ==================  ==================  ===================
worst setup slack       not listed          +103.94 ps          -23.40 ps
ends below zero         not listed          0                   3
total                   not listed          0.0 ps              -36.3 ps
check-slack             not run             PASS                FAIL
======================  ==================  ==================  ===================

The self-test holds both: case ``stage_slack`` reads the report above (``tests/cases/stage_slack_tight_crossing.txt``)
and runs in CI, and case ``stage_slack_tight_crossing`` times the final database again under the tightened bound,
so it runs only in ``make check-selftest``, after release 5.0's layout is built. Both failed their bad input as they
must.

Release 5.0's stages with every group
-------------------------------------

Run ``release51_reports`` opened each stage database of release 5.0 in a copy of its build folder, timed it as its
stage does (placement estimate with clock wires on M5 after the tree stage, the stored global routes, extraction
after routing and the ECO, and the final SPEF), and wrote its report with the new procedure. No stage was run
again. The worst slack of each group is over the four scenes. Setup is at SS in functional mode throughout, and the
worst hold of each stage is clk's at FF. Figures are in ps, and ``gated clock`` has no paths at any stage.

====================  ========  ========  ==========  ============  ========  ============
Stage                 clk       hclk      path delay  asynchronous  Hold      Ends below 0
====================  ========  ========  ==========  ============  ========  ============
4_cts                 +17.56    +615.71   +60.80      +768.55       +10.01    0
5_1_global_route      +17.01    +615.37   +83.34      +772.44       +9.99     0
5_route               +22.82    +615.61   +103.95     +775.27       +7.59     0
5_eco, 6_final        +40.72    +615.61   +103.94     +775.27       +10.05    0
====================  ========  ========  ==========  ============  ========  ============

``make check-slack`` passed on these five reports. The route, ECO and final reports give release 5.0's own
``clk`` and ``hclk`` figures exactly. The tree stage's setup figures are its own too, but its hold at SS reads
+16.13 ps on clk against the stage's +17.40 ps and hclk at FF +10.88 ps against +10.54 ps. The global route
stage's clk setup reads +17.01 ps against +17.36 ps and its hold at FF +9.99 ps against +10.01 ps. These two
stages time wire estimates, and the database keeps the cells and routes that the stage left but not the whole
session that timed them. On the final layout the ``path delay`` worst is ``scan_in[0]`` to ``hrdata[29]``'s scan
input. Sign-off's run ``release50_signoff`` gives the same path +106.8 ps at SS with its own
extraction.

Not checked
-----------

The reports written before each repair were not regenerated, since no database holds those states. The placement
stage's own timing (``reports/3_place_clk.txt``, ``reports/3_place_hclk.txt`` and its log line) and
``make report-units`` still read the clocks alone; both time ideal clocks at one scene and judge nothing. The
stages of release 5.1 were not run with the new report, so their figures remain open.
