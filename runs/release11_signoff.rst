Release 1.1
===========

Release 1.1 adds spare cells, metal-programmable revision bits, decap fill and a post-route ECO stage to the
release 1.0 layout (findings E1 to E5 of *Daleth-BVH design review*). Five runs decided it. The layout of the
release is that of commit 7e86952; the commits after it change checks and documents only.

.. figure:: ../doc/images/floorplan.png

   Floorplan of the release layout, drawn by ``flow/pictures.tcl``: the spare clusters in red, the slice
   registers in yellow.

Sign-off with spares, before the layout
---------------------------------------

Before any flow change, spare clusters were dropped onto the 1.0 routed database by a throwaway script and the
sign-off command's logic checks were run on that DEF (``--only equiv,rtl,structure,crossings``). All four passed:
the sign-off command reads a spare with tied inputs and an open output as unused logic, also a spare flop, so no
pending row was needed::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed

Trial on the 1.0 RTL (``spares_trial``)
---------------------------------------

The flow with the spare grid, the decap fill and the post-route hold pass ran on the 1.0 RTL in a separate build
folder. The first fill call, with decap cells alone, stopped::

    [ERROR DPL-0002] Could not fill gap of 155 sites (8.37x0.27 um) at (20.09, 2.16) um

Every decap spans an even number of sites, so odd gaps can't be filled with them. Decaps and plain fillers now go
in one call, widest first. The run then passed placement, routing, drc, electrical, slack and clocks at sign-off,
with setup +36.1 ps at SS and hold +11.6 ps at FF. The placed netlist with its spare flops proved equivalent to
the RTL. ``checks/decap_fill.py`` found 1,893 runs of plain filler of four sites or more on that DEF, because the
ECO had refilled the gaps of its removed decaps with plain fillers after routing. The ECO now fills those gaps,
decaps first, before its own detailed route.

The AHB slave's registers spread over 107 um along the north-west band, and with two AHB clusters one of them
lay 37.8 um from an hclk spare flop. A third AHB cluster brought the farthest to 24.1 um.

Hold at FF in release 1.0
-------------------------

The worst FF hold path of 1.0 is a scan stitch with no logic between the flops::

    Startpoint: u_refit_engine.leaf_fetch.box_entry[1][79]$_DFFE_PP_
    Endpoint: u_refit_engine.leaf_fetch.box_entry[2][79]$_DFFE_PP_
                        142.48  142.48   clock network delay (propagated)
         2    2.02   18.17   30.89  173.37 v ...box_entry[1][79]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        164.11  164.11   clock network delay (propagated)
                          8.00  172.11   clock uncertainty
                        -13.93  158.18   clock reconvergence pessimism
                          6.15  164.33   library hold time
                                  9.30   slack (MET)

The capture clock arrives 21.6 ps after the launch, 7.7 ps once the common path is removed. The routing stage had
repaired hold to its 10 ps margin against global-route estimates, and the detailed routes moved this path below
it. 1,393 FF endpoints lay under 15 ps and 2 under 10 ps, in both modes. The fix is a second hold pass on the
extracted routes, in an ECO stage after routing, with the same delay cells and margin.

First 1.1 run (``spares_first``)
--------------------------------

On the 1.1 RTL the ECO stage brought FF hold to +11.7 ps, but setup at SS fell to +21.0 ps in the flow's timing
(1.0: +32.2 ps). Only three endpoints lay under 35 ps, all in the third evaluator's area multiplier, and the worst
path carried a delay cell from the routing stage's hold repair::

         9    6.9   31.6   20.4  363.0 ^ _074441_/Y (INVx3_ASAP7_75t_SL)
         1    1.9   41.9   51.9  414.9 ^ hold5206/Y (HB2xp67_ASAP7_75t_L)
        11    8.4   32.5   20.3  435.2 v rebuffer3283/Y (INVx3_ASAP7_75t_SL)

The spares had moved that logic enough for the pad to land on a setup path. The ECO stage now also repairs setup
with a 40 ps margin by resizing alone: 18 cells, 14 of them LVT to SLVT. Flow setup came back to +40.0 ps, and
hold stayed at +11.7 ps.

Sign-off with record (``spares_signoff``)
-----------------------------------------

The whole sign-off run with ``--record`` on commit 0dd4772 (layout of 7e86952) ended ``SIGNOFF PASS`` and wrote
``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 211 s
    PASS  mutants      2 of 2 items passed, 431 s
            note: survivor 22 (all): rtl/clock_gate.sv:10: u_engine_control.refit_clock_enable stuck at 1
    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  drc          3 of 3 items passed, 488 s
    SIGNOFF PASS daleth_bvh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS   0.044647 ns, u_refit_engine.area.extent_x[8] to u_refit_engine.area.zx_high[23]
    hold/func/FF    0.011277 ns
    drop/VDD        1.48 % (at most 2), 10.4 mV at the y-axis bin macro
    drop/VSS        1.6604 % (at most 2), 11.6 mV at the x-axis bin macro

``make checks`` passed, with the spare and decap checks.

=================================  ==============================  ==============================
Figure                             ``release_signoff`` (1.0)       ``spares_signoff`` (1.1)
=================================  ==============================  ==============================
Placed cells, SLVT share           49,724, 7.8 %                   52,167, 6.4 %
Cell area                          7,654 um2                       7,821 um2
Setup, func, SS / TT / FF          +40.0 / +293.6 / +350.0 ps      +44.6 / +237.5 / +309.2 ps
Hold, func, SS / TT / FF           +26.6 / +15.4 / +8.9 ps         +29.6 / +17.2 / +11.3 ps
FF hold endpoints under 15 ps      1,393                           245
Setup, shift, SS                   +970.0 ps                       +969.9 ps
Clock skew at SS, port skew        25.8 ps, 15.7 ps                28.0 ps, 16.9 ps
clk mean register arrival, SS      265.0 ps                        270.2 ps
Global route overflow, DRC         0, 0                            0, 0
Power (TT, workload)               63.7 mW                         63.7 mW, decaps not counted
IR drop VDD, VSS                   1.48 %, 1.66 %                  1.48 %, 1.66 %
Starting utilization               53.95 %                         54.24 %
Spare cells, decap cells           none                            844, 53,153
=================================  ==============================  ==============================

The hold endpoints were counted in the flow's timing on the final SPEF. The ECO stage added 1,642 hold buffers:
asked for a 10 ps margin, the repair also lifted most paths between 10 and 15 ps. Decap leakage, which the power
figure leaves out, is 0.78 uW at TT by ``checks/decap_fill.py``.

Release run (``release11_signoff``)
-----------------------------------

The whole sign-off run with ``--release`` on commit 0e8f3eb, whose layout is that of 7e86952, compared its
figures with ``runs/signoff.csv`` and ended ``SIGNOFF PASS`` with nothing open. Its figures are those of
``spares_signoff`` to the last digit::

    PASS  mutants      2 of 2 items passed, 481 s
            note: survivor 22 (all): rtl/clock_gate.sv:10: u_engine_control.refit_clock_enable stuck at 1
    PASS  rtl          7 of 7 items passed, 602 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    figures: ... cell_area_um2=7820.9 power_mw=63.737 period_ns=1 setup_slack_ns=0.044647 hold_slack_ns=0.011277

``make handoff`` gathered 15 views, the spare map among them, and ``make readback`` read them back with no
failure: the abstract's pins, order, straps and obstructions, 341 ports in every view, and every port group of
the two timing models within 5 ps optimistic and 10 ps pessimistic of flat timing, the resets and
``scan_in[4..7]`` bounded apart. The largest gap is ``node_ready`` hold at SS, 7.4 ps pessimistic.

In the release layout each revision bit's tie cell stands within 1.7 um of the read-mux gate of its bit, and
its spare tie beside it.

Clean checkout
--------------

A fresh clone of commit 0e8f3eb with an empty build folder and its own empty ``HOME`` ran ``make signoff`` with
the default four threads. It synthesized, laid out and signed off the block and ran the project checks, and ended
with exit 0 after 717 s::

    SIGNOFF PASS daleth_bvh: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=7820.9 power_mw=63.737 period_ns=1 setup_slack_ns=0.044647 hold_slack_ns=0.011277

The clone lay outside the folder that holds the locked limits, so the lock check had nothing to compare. Its final
DEF is byte for byte that of ``release11_signoff``, and the project checks gave the README's figures: 8 chains of
1,234 flops, SLVT 6.4 % of 52,167 cells, 54.24 % at start, slice registers 0.000 um from their slots, sweep latency
12 cycles over 65,475 instances, 0 of 13 spare rules broken with the farthest register 19.63 um from a spare flop,
and no plain filler run where a decap fits. ``bash .ci/run`` on another fresh clone of the same commit, with an
empty ``HOME``, gave 8 passed, 0 failed in 296 s.

Trial of a metal-only revision change (``metal_trial``)
-------------------------------------------------------

To see that the base serves its purpose, a throwaway script changed the revision of the release layout from 0x11 to
0x12 in metal alone: it moved the nets of revision bits 0 and 1 from their own tie cells to ``spare_revision_0``
(TIELO) and ``spare_revision_1`` (TIEHI), took the two nets' wires off and routed them again. The router first
refused (``ODB-0370``), since every tie is dont_touch; the script clears that on the two cells for the edit and
sets it again. The routes came out with 0 violations, and the sign-off command's ``frozen`` check, with
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` kept against the release DEF, passed with
routing, drc, structure and placement::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  frozen       5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed

The trial was not simulated and is not part of the release; no functional ECO with the spare gates and flops was
tried.

Left unchecked
--------------

The DRC deck covered 66 of the die's 330 windows, as the sign-off command does on a die of this size. The rtl
check proved all but 701 of 31,097 compare points and ran 20,000 random cycles on those. The power and drop
figures rest on the SRAMs' typical-only views and are estimates, and the decap leakage rests on ngspice runs of
the kit's extracted cell netlists, whose per-cell figures vary by about 4 % from one deck to the next. Of
metal-only ECOs on this base, only the revision change above was tried, and only in layout.
