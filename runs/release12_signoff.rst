Release 1.2
===========

Release 1.2 adds STATUS[5] (``large_rebuild``), keeps the engine's idle level in step with the completion and
reads ID 0xDB7E_1203, all in metal on the release 1.1 layout. Six runs decided it. The base is rebuilt by
``make base`` from the frozen sources, and its DEF matched the checksum of run ``release11_signoff``
(``e7ca0133...``) before every ECO run below.

.. figure:: ../doc/images/floorplan.png

   Floorplan of the release layout, drawn by ``flow/pictures.tcl``: the free spares in red, the 27 spares that
   the ECO uses ringed in green, the slice registers in yellow.

First ECO (``metal_first``)
---------------------------

The first change list rewired 22 spares for STATUS[5] and the revision, and moved each revision bit's net from
its 1.1 tie cell to the spare tie beside it. The stage took 11 s, and detailed routing of the 43 touched nets
left 2 spacing markers after its first pass and none after the second. The sign-off logic and layout checks
passed::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
            pass registers: 9894 of 9894 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=44

Power and drop stopped, because the release 1.1 bench still ran on the 1.2 RTL and read the new bit as a
reserved one::

    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist: BENCH FAIL: ... STATUS 0001002c
            has reserved bits set

The bench and model changes followed. The frozen check counted the two revision ties that the ECO disconnected
as removed, and the two spare ties, which had no pin connected in 1.1, as added. A trial (``revision_moves``)
moved the bit's loads to the spare tie instead and left the 1.1 tie on its own net, unloaded. It gave
``cells_added=2 cells_removed=0``, so the change list keeps that form. The router also moved one neighbour,
``_043193_``, to clear its two spacing markers, which makes 44 nets where 43 changed their pins.

The idle fix (``metal_idle``)
-----------------------------

The review of the change (finding M2 of *Daleth-BVH design review*) showed that after ``hresetn`` alone a
COMMAND could take the completion of the operation that was still running. The fix added an inverter and a NOR2
in front of ``u_engine_control.engine_idle`` and a spare hclk flop with an inverter before ``idle_seen``, 26
spares in all. equiv still proved the ECO netlist equal to the new RTL, but the new stage became the block's
worst hold path::

    pass hold/func/FF: 0.00972 ns (at least 0), u_idle_sync.data_out$_DFF_P_/QN to spare_b2_flop_1/D
    pass hold/func/SS: 0.02659 ns (at least 0), u_idle_sync.data_out$_DFF_P_/QN to spare_b2_flop_1/D

The path is one flop, one inverter and a short wire in the AHB cluster. A spare BUFx2 of the same cluster now
sits between the inverter and the flop (``metal_idle_pad``), and hold returned to the figures of release 1.1:
+11.3 ps at FF and +29.6 ps at SS, on paths that the ECO does not touch.

.. list-table:: Sign-off figures of the ECO runs
   :header-rows: 1

   * - Figure
     - ``metal_first``
     - ``metal_idle``
     - ``metal_idle_pad``
   * - spares used
     - 22
     - 26
     - 27
   * - setup at SS, func
     - +44.6 ps
     - +44.6 ps
     - +44.6 ps
   * - hold at SS and FF
     - +29.6 ps, +11.3 ps
     - +26.6 ps, +9.7 ps
     - +29.6 ps, +11.3 ps
   * - nets rerouted
     - 44
     - 53
     - 56
   * - cells counted added, removed
     - 2, 2
     - 2, 0
     - 2, 0

New paths
---------

The ECO stage times every path through a new gate and into a new flop in each scene, on its own extraction
(``build/release12/reports/5_eco_new_paths.txt``). The worst of them, in the layout of ``release12_signoff``:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - scheduler state and depth limit to the engine flag (``spare_g36_flop_0``)
     - +640.1 ps
     - +52.1 ps
     - +22.6 ps
   * - engine flag to the held bundle bit (``spare_g44_flop_0``)
     - +551.1 ps
     - +66.9 ps
     - +31.5 ps
   * - held bundle bit to STATUS[5] (``spare_b2_flop_0``), clk to hclk under the 1.0 ns bound
     - +874.7 ps
     - no hold check
     - no hold check
   * - engine state to ``engine_idle`` through the new inverter and NOR2
     - +292.7 ps
     - +169.6 ps
     - +71.5 ps
   * - idle synchronizer to the new stage (``spare_b2_flop_1``), padded
     - +3,762.3 ps
     - +47.5 ps
     - +20.8 ps
   * - STATUS[5] and the STATUS select into ``hrdata[5]``
     - +3,449.2 ps
     - +98.8 ps
     - +45.8 ps

Equivalence by the team's checker (``equiv_eco``)
-------------------------------------------------

The team's equivalence job, run on the ECO database against the 1.2 RTL, ended without an answer when its
500 s budget ran out (``tools/README.rst`` gives the details). It found no partner for the four new registers, which carry spare names in the layout. The sign-off equiv check
pairs them and proves all 9,895 registers, so it stands for this step.

Four-state reset on the ECO netlist
-----------------------------------

``checks/reset_x.py`` was run once on the final netlist of the ECO instead of the synthesized one. STATUS read
0x00000000 and ID 0xDB7E1203 after reset from an unknown start, but ``scan_out`` stayed unknown at every sample,
because the chains end on data flops that no reset clears. The check therefore stays on the synthesized 1.2
netlist, where the RTL drives ``scan_out`` low, and passes there.

Sign-off (``release12_record``, ``release12_signoff``)
-------------------------------------------------------

The whole sign-off command ran with ``--record`` on commit b5c9950 and passed all 29 checks. Its figures are
``runs/signoff.csv``. The run with ``--release`` on commit 6b507af then ended::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
            pass registers: 9895 of 9895 registers' next states proved equal to the synthesised netlist
    PASS  gatesim      24 of 24 items passed
    PASS  record       18 of 18 items passed
    figures: ... cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=56 ...
    SIGNOFF PASS daleth_bvh: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release 1.2 against release 1.1, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.1 (``release11_signoff``)
     - 1.2 (``release12_signoff``)
   * - setup at SS, TT, FF
     - +44.6, +237.5, +309.2 ps
     - +44.6, +235.5, +310.0 ps
   * - hold at SS, TT, FF
     - +29.6, +17.2, +11.3 ps
     - +29.6, +17.2, +11.3 ps
   * - clock skew, port skew
     - 28.0 ps, 16.9 ps
     - 27.9 ps, 16.9 ps
   * - static drop VDD, VSS
     - 1.48 %, 1.66 %
     - 1.48 %, 1.66 %
   * - power on the workload at TT
     - 63.7 mW
     - 63.7 mW
   * - wire length
     - 385,793 um
     - 386,073 um
   * - coverage, lines and branches
     - 99.9 %, 99.9 %
     - 98.3 %, 97.7 %
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - gatesim
     - 24 of 24
     - 24 of 24

Coverage fell because the reset guards' restart branches, added after release 1.1, are reached only from a
random start, which the sign-off runs don't use. The one mutant that survives is the refit clock gate's enable
stuck at 1, as in release 1.1. By hand, 33 mutants of the new logic were killed by the bench, and 10 survive
that change no output at the ports.

Clean checkout
--------------

``make signoff`` ran on a fresh clone of commit 7642a6e with an empty build folder and an empty HOME. It built
the release 1.1 layout, whose DEF matched the checksum of ``release11_signoff``, then the release sources, the
reference netlist, the ECO and the final views, ran the whole sign-off command and the project checks, and
passed in 765 s. Its final DEF and GDS are identical, byte for byte, to those of ``release12_signoff``, and the
record check found every figure within its tolerance::

    build/daleth_bvh/6_final.def: OK
    SIGNOFF PASS daleth_bvh: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had no locked copy to compare in that clone. A first try on commit 545e652 stopped every check,
because ``make final`` built the views without the release sources and the reference netlist that sign-off
reads. ``make final`` builds both since commit 7642a6e.

Not run or not checked: the kit has no antenna rules and no LVS deck, and the DRC deck covers a sample of
windows, as for release 1.1. Neither part of the idle fix alone is caught by the bench, which models no
late-resolving synchronizer.
