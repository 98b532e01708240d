Closure after the review
========================

The review of the signed-off design found that a BUILD of 512 was a SAH tree only in its top four levels. The
SAH depth limit now grows with the rebuilt root's count (commit 2360e96), which changed the RTL after the freeze
for the first time. The other findings changed the bench, the project checks, the equivalence job, the
assertions and the slice and picture scripts. The outline stayed at 208.17 x 138.78 um, and the locked limits
now hold the die area between 30,400 and 30,415 um2.

First layout of the new RTL
---------------------------

Commit 2360e96 went through ``make final`` and a sign-off run of the timing, layout and logic groups
(``closure_route``). Synthesis gave 43,326 cells against 43,598, since the depth limit adds only a
three-bit register and its compare. Every group that ran passed. Setup at SS was +32.9 ps, but hold at FF
was +3.6 ps, on the ``hwrite`` input path into the AHB slave's address phase::

    hold/func/FF   0.003554 ns (at least 0), hwrite to u_ahb_registers.phase_write$_DFFE_PP_/D

The flow had read that path at +4.8 ps, and the layout repaired hold to a 5 ps margin. Flat timing at the
chip's top can read hold inside a block 4 to 6 ps worse than the block alone, so the margin was raised to
10 ps (commit 9eabe15). On the same placement the routed layout then held +10.0 ps at FF on clk and +12.8 ps on
hclk, for 0.45 ps of clk setup.

Whole sign-off
--------------

Commit 705d887, which holds every change to the RTL, went through ``make final``, the whole sign-off run with
``--record`` (``closure_signoff``) and ``make checks``. The synthesized netlist was the same as that of
2360e96, since the assertion guards are dropped by synthesis, so placement was not redone. The run ended
``SIGNOFF PASS daleth_bvh: 28 passed``::

    PASS  slack        39 of 39 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 495 s
            note: survivor 4 (all): rtl/daleth_pkg.sv:105: bit 3 of a constant inverted in
                  'root_count > 10'(2 * SAH_BASE_COUNT)', in the logic of u_rebuild_scheduler.depth_limit
            note: survivor 22 (all): rtl/clock_gate.sv:10: u_engine_control.refit_clock_enable stuck at 1
    PASS  ir           2 of 2 items passed, 635 s
    SIGNOFF PASS daleth_bvh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS   0.032599 ns, u_refit_engine.ratio_held[2] to u_refit_engine.threshold[28]
    hold/func/FF    0.009694 ns, u_rebuild_scheduler.u_partitioner.classified_box[74] to ...quantized_box
    drop/VDD        1.4779 % (at most 2), 10.3 mV at the y-axis bin macro
    drop/VSS        1.6574 % (at most 2), 11.6 mV at the x-axis bin macro
    mutants         28 of 30 caught, 20 of 20 in control logic

Survivor 4 moved the step of the limit from 128 to 136 in the copy of the rule that a REFIT rebuild uses. The
bench's boundary BUILDs reach only the copy that BUILD uses, so ``test=edges`` now rebuilds each boundary root
through a REFIT at ratio 0 as well (commit a00f3b4), and a copy with that step at 136 fails ``test=edges``.
The bench, coverage, mutant and gatesim checks run again on a00f3b4 (``closure_function``) passed, with 29
of 30 mutants caught and 20 of 20 in control logic::

    PASS  mutants      2 of 2 items passed, 132 s
            note: survivor 22 (all): rtl/clock_gate.sv:10: u_engine_control.refit_clock_enable stuck at 1
    PASS  gatesim      24 of 24 items passed, 154 s

Survivor 22 is the refit clock gate's enable stuck at 1. It changes only power, the bench may not look inside
the design, and the mutants run without the assertion that catches it in ``make bench``.

The project checks passed: 8 chains of 1,234 flops shift, no control output is unknown after reset, SLVT is
5.8 % of 49,833 cells, the starting utilization is 53.95 %, every slice register lies on its slot (0.000 um)
in the final layout, the sweep's worst latency is 12 cycles over 64,763 instances, and the floorplan, pin
order, chains and layers hold their targets.

=================================  ==============================  ==============================
Figure                             ``final_signoff`` (8444174)     ``closure_signoff`` (705d887)
=================================  ==============================  ==============================
Synthesized cells                  43,588                          43,316
Placed cells, SLVT share           49,929, 3.1 %                   49,833, 5.8 %
Starting utilization               54.01 %                         53.95 %
Setup, func, SS / TT / FF          +34.3 / +281.3 / +344.3 ps      +32.6 / +294.0 / +352.5 ps
Hold, func, SS / TT / FF           +22.6 / +12.9 / +7.9 ps         +27.2 / +15.4 / +9.7 ps
Setup, shift, SS                   +886.4 ps                       +969.5 ps
Clock skew at SS, port skew        42.2 ps, 25.8 ps                43.5 ps, 31.6 ps
Global route overflow, DRC         0, 0                            0, 0
Power (TT, workload)               61.4 mW                         63.8 mW
IR drop VDD, VSS                   1.36 %, 1.54 %                  1.48 %, 1.66 %
BUILD of 512 on the workload       about 10,840 cycles             20,120 cycles
=================================  ==============================  ==============================

The workload's BUILD now splits by SAH down to depth 6 and takes about twice as long, with the sweep and the
evaluators busy for most of it, which is the likely cause of the higher power and of the higher drop at the
bin macros. The power and drop figures rest on
the SRAMs' typical-only views and are estimates.

Left unchecked
--------------

The DRC deck covered 66 of the die's 330 windows, as the sign-off command does on a die of this size. The
rtl check proved 30,396 of 31,097 compare points and ran 20,000 random cycles on the other 701.
