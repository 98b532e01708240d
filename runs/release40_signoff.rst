Release 4.0 sign-off
====================

These runs signed off release 4.0, the 1.2 GHz grade of the compact derivative: release 3.0's function, outline and
pins with clk at 0.833 ns and hclk at 3.333 ns. Its layout is ``make final`` at the root, trial B of
`release40_trials <release40_trials.rst>`_, built from the sources of commit 21b707a with the timing models of
commit 4554206 (the models' settings change no other view). DEF ``be603607...``, GDS ``0027ba72...``.

- ``release40_record``: ``signoff run signoff/daleth_bvh_compact_1g2.toml --record`` on the release layout at
  commit 4554206 ended ``SIGNOFF PASS`` with 29 checks and wrote the 16 figures of ``runs/signoff.csv`` (landed in
  commit d773bfd).
- ``release40_signoff``: ``signoff run signoff/daleth_bvh_compact_1g2.toml --release`` on the same layout, on the
  work tree of commit 5af0aa7 with that row in place (the content of commit d773bfd), ended ``SIGNOFF PASS`` with
  nothing open, 30 checks passed, ``record`` 18 of 18. It ran again at commit 4a7389d, after the
  ``make check-fields`` miss was listed in ``tb/pending`` under a key of the project's own; the second run's result
  is below.

``frozen`` held release 3.0's final DEF with ``ports``, ``pins``, ``pin_order`` and ``outline`` kept and no
``except``: 0 changes each. ``die_area_um2`` is 24,914 against 25,000 and ``power_mw`` 44.2 against 56. The first
release run took 26 minutes beside the clean-clone build, the race check and the read-back. Its summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 112 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  size         2 of 2 items passed, 161 s
    PASS  structure    7 of 7 items passed, 178 s
    PASS  design       14 of 14 items passed, 195 s
    PASS  bench        16 of 16 items passed, 237 s
    PASS  macros       19 of 19 items passed, 302 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  crossings    7 of 7 items passed, 400 s
    PASS  frozen       4 of 4 items passed, 562 s
    PASS  equiv        6 of 6 items passed, 635 s
    PASS  electrical   13 of 13 items passed, 651 s
    PASS  parasitics   3 of 3 items passed, 654 s
    PASS  corners      11 of 11 items passed, 678 s
    PASS  slack        39 of 39 items passed, 678 s
    PASS  lvs          7 of 7 items passed, 805 s
    PASS  routing      6 of 6 items passed, 1254 s
    PASS  gatesim      24 of 24 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 1332 s
    PASS  mutants      2 of 2 items passed, 1355 s
    PASS  rtl          7 of 7 items passed, 1409 s
    PASS  power        4 of 4 items passed, 1430 s
    PASS  exceptions   3 of 3 items passed, 1448 s
    PASS  constrained  19 of 19 items passed, 1449 s
    PASS  clocks       16 of 16 items passed, 1449 s
    PASS  sdc          23 of 23 items passed, 1449 s
    PASS  ir           2 of 2 items passed, 1545 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh_compact_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second release run, at commit 4a7389d with the project's row in ``tb/pending``, read the same figures and
took 23 minutes beside the clean-clone build and CI. ``lock`` passed with the row, which narrows the locked
``*``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 78 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  size         2 of 2 items passed, 113 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  bench        16 of 16 items passed, 153 s
    PASS  design       14 of 14 items passed, 160 s
    PASS  macros       19 of 19 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  crossings    7 of 7 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 400 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  slack        39 of 39 items passed, 415 s
    PASS  corners      11 of 11 items passed, 421 s
    PASS  frozen       4 of 4 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 453 s
    PASS  equiv        6 of 6 items passed, 605 s
    PASS  lvs          7 of 7 items passed, 675 s
    PASS  routing      6 of 6 items passed, 1003 s
    PASS  gatesim      24 of 24 items passed, 1041 s
    PASS  power        4 of 4 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  exceptions   3 of 3 items passed, 1251 s
    PASS  constrained  19 of 19 items passed, 1251 s
    PASS  clocks       16 of 16 items passed, 1251 s
    PASS  sdc          23 of 23 items passed, 1252 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  rtl          7 of 7 items passed, 1383 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS daleth_bvh_compact_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. figure:: ../doc/images/release40_layout.png
   :width: 100%

   The routed block of these runs, from ``make final``. ``../doc/images/release40_floorplan.png`` is its floorplan
   with the slice registers and the spare cells, and ``../doc/images/release40_congestion.png`` the router's
   congestion.

Layout
------

==================================  ====================================  ======================================
Figure                              Release 4.0                           Release 3.0
==================================  ====================================  ======================================
die, core                           192.24 x 129.60 um, 24,914 um2;       the same
                                    187.92 x 125.28 um
starting utilization                67.04%                                66.85%
cells synthesized                   44,766, 10.9% SLVT                    44,376, 6.3% SLVT
cells placed                        49,573, 7,704 um2                     49,353, 7,685 um2
SLVT                                11.0%                                 8.6%
hold cells                          716, 54.1 um2                         723, 52.1 um2
spares                              857, none used                        857, none used
wire                                377 mm, 516,259 vias                  389 mm, 522,751 vias
global route                        no overflow, 5 gcell edges into the   no overflow, 15, then 10
                                    router's reserve, 3 after the repair
clock, mean register arrival        292 ps SS, 170 ps FF                  306 ps SS, 178 ps FF
clock skew at the registers         38.0 ps                               50.8 ps
north port skew                     16.1 ps (at most 41.65)               18.0 ps (at most 45.5)
==================================  ====================================  ======================================

Worst paths
-----------

================  =========  ===============================================================================
Check             Slack      Path
================  =========  ===============================================================================
setup, func, SS   +42.9 ps   ``u_sweep.g_slice[1].u_quantizer.offset[0]`` to ``product_high[15]``
setup, func, FF   +217.1 ps  ``node_ready`` to ``u_node_stream.record_ready``
hold, func, SS    +14.9 ps   ``update_box[27]`` to ``u_update_port.write_box[27]``
hold, func, FF    +8.9 ps    ``u_instance_store.bank_write_box[1][31]`` to instance bank 1's ``wd_in[31]``
setup, shift, SS  +768.6 ps  ``rst_n`` to ``u_update_reset.stage[0]`` under the 833 ps bound
hold, shift, FF   +8.9 ps    the same path as in functional mode
================  =========  ===============================================================================

Timing is with 5% OCV, the 30 ps setup and 8 ps hold uncertainty and the macros' 10% derate, and every path
touching an SRAM is an estimate, since their views are typical only. Release 3.0's worst paths at 0.909 ns and
trial A's at placement stand beside these in `release40_trials <release40_trials.rst>`_.

Power and drop
--------------

Power is 44.22 mW at TT on the whole workload (release 3.0: 40.66 mW): 25.18 mW in the macros, 4.93 mW in the clock
cells, 11.55 mW in the registers, 2.55 mW in other logic, 1.39 mW of leakage. The workload's energy is about the
same as release 3.0's, so the rise follows the clock. The static drop is 0.54% on VDD, at the bin macro of axis y,
and 0.77% on VSS, at the bin macro of axis x, from release 3.0's 12 VDD and 6 VSS bumps.

Function
--------

The bench passed 16 of 16 runs on the RTL and 24 of 24 at gate level on the synthesized and final netlists: refit
1,056 cycles, rebuild64 2,007, build512 20,120, as in release 3.0. Coverage is 98.3% of lines and 97.7% of branches,
and the mutants 29 of 30 and 20 of 20. The survivor is the refit clock gate's enable stuck at 1, which
``make check-gates`` catches. ``equiv`` proved the final netlist's 9,931 registers, 164 outputs and 1,181 macro
inputs equal to the synthesized RTL, and ``make equiv`` the final netlist, scan included, equal to the RTL in 25 s.

Project checks
--------------

On this layout: scan shift through the 8 chains (1,234 to 1,235 flops), the four-state reset check on the RTL,
synthesized and final netlists, the idle fix (2 of 2 mutants caught), the SRAM, refit and rebuild clock gates, SLVT
share 11.0%, slice registers 0.000 um, sweep latency 12 cycles over 86,943 instances, utilization 67.04%, the
outline, floorplan and scan targets, spares (0 of 13 rules broken) and decap fill (34,847 decaps, 90.6%) passed.
The reset race passed at 0.833, 1.111 and 1.666 ns (run `release40_race <release40_race.rst>`_). ``make
check-fields`` failed: its three mutants are caught, but the release RTL fails its run ``+test=reset_transfer`` on
the locked bench's engine rule, the miss listed in ``tb/pending`` and in the release notes. ``make handoff``
gathered the views and the pin table (every pin at release 3.0's place), and ``make readback`` agreed with the
routed block at every port group (0 failed; ``hwdata`` hold at SS 0.07 ps pessimistic).

Clean checkout
--------------

``make signoff`` on a fresh clone of commit b36be10, with an empty build folder and an empty HOME, took 4,830 s
(81 minutes at four threads) beside the first release run and CI. It rebuilt release 1.1 (DEF checksum OK), release
1.2, release 2.0, release 2.1, release 2.2 and release 3.0 (DEF and GDS OK each), then release 4.0, whose DEF
(be603607) and GDS (0027ba72) are identical byte for byte to these runs'. Its sign-off run passed 30 checks with
every figure of this record. The project checks passed but ``make check-fields``, which failed as on the root's
build (the listed miss), and the self-test saw all 18 checks fail on their bad inputs. ``make signoff`` therefore
ended with an error, as it must while that miss stands.

Not covered
-----------

- The DRC deck covers a sample of the die's windows, and the kit has no LVS deck or antenna rules.
- The decaps are left out of the power, as the kit's Liberty views hold none.
- The settling time left to ``command_valid`` (279.6 ps at SS) is reported, not bounded (finding K2 of *Daleth-BVH
  design review*).
