Release 2.0 power, the basis of release 2.1
===========================================

This record breaks down the power of release 2.0 on the sustained workload, as the sign-off run
``release20_signoff`` measured it at the typical corner (TT) over the whole bench run ``test=workload``
(37,148 ns, 40,861 clk cycles), and gives each SRAM clock pin's access duty over the same run. Release 2.1's
plan (*Daleth-BVH specification*, section Release 2.1, the 1.1 GHz grade at lower power) rests on these figures.
Every figure that involves a macro comes from its typical-only view and is an estimate.

How the figures were made
-------------------------

``make report-power POWER_RUN=build/signoff/release20_signoff`` (``flow/power_breakdown.py``) reads the run's
figures from its ``report.json`` and sorts the 137,414 rows of its ``power/instances.tsv`` into groups, registers
by unit and macros by instance. The groups add up to the run's own ``clock_``, ``sequential_``,
``combinational_`` and ``macro_power_mw`` to within 0.001 mW. ``flow/macro_duty.py`` ran ``test=workload`` on
release 2.0's RTL (``--tree releases/2.0 --design design_1g1.json``) with ``checks/macro_duty_probe.sv`` bound
into every macro model, which counts the edges at each macro clock pin and the clk edges with the pin's enable
high. Both ran on the working tree of commit e7de7e8.

Figures of the run::

    power_mw                     69.892 mW
    internal_power_mw            47.931 mW
    switching_power_mw            5.179 mW
    leakage_power_mw              1.382 mW
    clock_power_mw                4.814 mW
    sequential_power_mw          10.548 mW
    combinational_power_mw        2.409 mW
    macro_power_mw               52.121 mW
    macro sheet figures          15.400 mW (macro_power_mw less the views' own)

By group
--------

===================================  =======  ========  =========  =======  ========
Group                                Cells    Internal  Switching  Leakage  Total mW
===================================  =======  ========  =========  =======  ========
SRAM macros, the sheet's figures     10                                     15.400
SRAM macros, their views             10       35.395    0.037      1.289    36.721
registers and latches                9,962    10.244    0.275      0.029    10.548
clock gates and clock buffers        531      1.519     3.294      0.001    4.814
other logic cells                    39,798   0.773     1.573      0.063    2.409
fill, decap and tap cells            87,113   0         0          0        0
===================================  =======  ========  =========  =======  ========

The standard cells leak 0.093 mW in all at TT. The macros' views leak 1.289 mW, 0.129 mW each.

By macro
--------

Each view charges 1.345 pJ on every rising and every falling edge of each clock pin, enabled or not, which is
2.959 mW for a pin clocked in every cycle of the run. The stores run on the free ``clk``. The bins run on the
rebuild clock, which was open in 33,807 of the 40,861 cycles (82.7 %).

========================  ====================  ========  ========  ==============  ===========
Macro                     View power (mW)       Pin       Clock     Accesses        Duty
========================  ====================  ========  ========  ==============  ===========
instance store, bank 0    3.090                 clk       100 %     7,308           17.9 %
instance store, bank 1    3.089                 clk       100 %     8,460           20.7 %
leaf store                3.099                 clk       100 %     10,923          26.7 %
link store, bank 0        3.088                 clk       100 %     2,488           6.1 %
link store, bank 1        3.088                 clk       100 %     2,452           6.0 %
node store, bank 0        3.088                 clk       100 %     1,765           4.3 %
node store, bank 1        3.087                 clk       100 %     1,703           4.2 %
bins, x, y and z axis     5.031 each            rclk      82.7 %    12,394 each     30.3 %
                                                wclk      82.7 %    5,584 each      13.7 %
========================  ====================  ========  ========  ==============  ===========

At these duties the accesses alone would take 6.45 mW of clock power (2.54 mW in the stores, 3.91 mW in the
bins), against the 35.40 mW that the views charged. The other 28.9 mW buys no access.

Registers by unit
-----------------

================================================  ======  ========
Unit                                              Cells   mW
================================================  ======  ========
``u_rebuild_scheduler.u_sah_core``                3,476   4.122
``u_rebuild_scheduler.u_partitioner``             1,397   1.657
``u_rebuild_scheduler``                           1,229   1.392
``u_node_stream``                                 649     0.833
``u_node_store``                                  369     0.481
``u_instance_store``                              310     0.446
``u_refit_engine``                                1,502   0.316
``u_rebuild_scheduler.u_box_pass``                284     0.308
``u_update_port``                                 108     0.264
``u_link_store``                                  193     0.260
the other 16 units                                445     0.469
================================================  ======  ========

The registers named as macro addresses, write data and write enables (842 rows of the table, most of the 856
registers at the macro inputs) draw 1.114 mW, of which 0.029 mW is the switching of their nets. The stores load
theirs only for an access. The three bin merges load their 210 address and data registers in every cycle. The other logic cells cannot be split by unit, because flat synthesis names them
by number.

What follows
------------

The macro clocks are the one large item that buys nothing, and a gate on each clock pin, opened by its access,
removes it. The other measures that the plan weighs save under 1 mW each: holding macro inputs still saves at
most the 0.03 mW of their nets' switching, gating the macro input registers at most their 1.1 mW less the part
that their accesses need, and returning
SLVT cells to LVT at most a part of the 0.093 mW that all standard cells leak.
