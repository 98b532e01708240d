Release 1.0
===========

Release 1.0 is the layout of commit 0e5c53a. It differs from ``closure_signoff`` only in the placement of the
131 input port buffers, which now sit at their pins so that the timing models agree with the routed block
(``runs/handoff_readback.rst``). That commit went through ``make final``, ``make checks``, ``make handoff``,
``make readback`` and the whole sign-off run with ``--release`` (``release_signoff``).

Release run
-----------

The release run compares its figures with ``runs/signoff.csv``, written by ``closure_signoff``, and every figure
lay within its 2 %. It ended ``SIGNOFF PASS`` with nothing open::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 22 (all): rtl/clock_gate.sv:10: u_engine_control.refit_clock_enable stuck at 1
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    setup/func/SS   0.03997 ns, ...g_evaluator[2].u_evaluator.extent_z[3] to ...g_evaluator[2]...
    hold/func/FF    0.008925 ns, u_refit_engine.leaf_fetch.box_entry[1][79] to ...box_entry[2][79]/SI
    drop/VDD        1.4807 % (at most 2), 10.4 mV at the y-axis bin macro
    drop/VSS        1.6589 % (at most 2), 11.6 mV at the x-axis bin macro
    mutants         29 of 30 caught, 20 of 20 in control logic
    coverage        lines 99.875 %, branches 99.87 %

The project checks passed: 8 chains of 1,234 flops shift, no control output is unknown after reset, SLVT is
7.8 % of 49,724 cells, the starting utilization is 53.95 %, every slice register lies on its slot (0.000 um),
the sweep's worst latency is 12 cycles over 64,763 instances, and the floorplan, pin order, chains and layers hold
their targets. The read-back of the hand-off ended with no failure.

=================================  ==============================  ==============================
Figure                             ``closure_signoff`` (705d887)   ``release_signoff`` (0e5c53a)
=================================  ==============================  ==============================
Placed cells, SLVT share           49,833, 5.8 %                   49,724, 7.8 %
Setup, func, SS / TT / FF          +32.6 / +294.0 / +352.5 ps      +40.0 / +293.6 / +350.0 ps
Hold, func, SS / TT / FF           +27.2 / +15.4 / +9.7 ps         +26.6 / +15.4 / +8.9 ps
Setup, shift, SS                   +969.5 ps                       +970.0 ps
Clock skew at SS, port skew        43.5 ps, 31.6 ps                25.8 ps, 15.7 ps
clk mean register arrival, SS      272.3 ps                        265.0 ps
Global route overflow, DRC         0, 0                            0, 0
Power (TT, workload)               63.8 mW                         63.7 mW
IR drop VDD, VSS                   1.48 %, 1.66 %                  1.48 %, 1.66 %
update_box hold, model less flat   +7.92 ps SS                     +0.07 ps SS
=================================  ==============================  ==============================

With the port buffers at the pins, the clock tree builder balanced the port registers more tightly, and
clock skew and port skew fell. Hold at FF is 8.9 ps, under the layout's 10 ps repair margin, on a scan path
between two leaf-fetch registers; the flow read it at +9.3 ps.

Clean checkout
--------------

A fresh clone of commit 0e5c53a with an empty build folder ran ``make signoff`` with the default four threads.
It synthesized, laid out and signed off the block and ran the project checks, and ended with exit 0 after 715 s
(11.9 minutes)::

    SIGNOFF PASS daleth_bvh: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=63.747 period_ns=1 setup_slack_ns=0.03997 hold_slack_ns=0.008925 ...

The clone lay outside the folder that holds the locked limits, so the lock check had nothing to compare and the
run counted one check fewer; the record check passed. Its final DEF is byte for byte the one of
``release_signoff``, and every figure of the README (slack, drop, skew, power, cells, SLVT, utilization, slice
distance, sweep latency, mutants and coverage) came out the same.

Left unchecked
--------------

The DRC deck covered 66 of the die's 330 windows, as the sign-off command does on a die of this size. The rtl
check proved 30,396 of 31,097 compare points and ran 20,000 random cycles on the other 701. The power and drop
figures rest on the SRAMs' typical-only views and are estimates.
