First whole sign-off
====================

This run took the layout with the fixes found on the first route through the whole sign-off command. It failed on
static IR drop alone, besides the missing record, and led to the denser top grid and the bump map of the next run.

Changes before the run
----------------------

- Placement buffers every input and output port before global placement (129 inputs and 163 outputs; the 28
  unread inputs and the constant ``hresp`` get none). ``scan_en`` and ``scan_mode`` get a buffer each by hand,
  and each ``scan_in`` port a buffer beside its pin when the chains are stitched.
- The buffers that the placer's own repair had strung under ``scan_en`` as a chain of splits (252 of them) are
  replaced by a tree by location: 210 buffers over 9,819 scan enable pins, under 6 buffers at the root.
- The two link banks stand 2.16 um apart, which cleared the router's M4 spacing marker.
- The configuration lists the crossings (two reset schemes, three synchronizers and two qualified groups), the
  structure's expected latches, constant output and unread inputs, and the workload and bump feed points for
  power and drop.

Result
------

The verdict was ``SIGNOFF FAIL`` with 27 checks passed::

    FAIL  ir           0 of 2 items passed, 546 s
            fail drop/VDD: 3.5331 % (at most 2), 24.7 mV at u_rebuild_scheduler.u_sah_core.u_sweep.g_axis[1].u_merge.u_bins.u_macro (45.868, 113.28)
            fail drop/VSS: 3.1187 % (at most 2), 21.8 mV at u_rebuild_scheduler.u_sah_core.u_sweep.g_axis[1].u_merge.u_bins.u_macro (45.868, 113.28)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for daleth_bvh: run once with --record, and commit it
    figures: ... power_mw=61.19 period_ns=1 setup_slack_ns=0.034928 hold_slack_ns=0.006678 ...

Timing, clocks, electrical (port buffers included), crossings, structure, routing, DRC and LVS passed. The
router left no marker.

Diagnosis
---------

The average drop was 6.0 mV, but the worst lay at the three bin macros. Their Liberty power and the 1 mW that
the specification adds come to 4.15 mW each, so about 12 mW is drawn within 40 by 30 um in the middle of the
north half, about 5 times the block's mean density. The cells beside them read 21 mV of drop, so the grid as a
whole, not the macros' own straps, set the figure. The grid's top layers had 1.6 um straps every 21.6 um for each
rail on M8 and M9, so most of the current crossed 20 um or more of thin top metal between a bump and the
macros.

Fix
---

M8 and M9 carry only power, so they were filled: 2 um straps (M8's widest) every 6.48 um for each rail, 1.24 um
apart, against 1.6 um every 21.6 um. M5 to M7, which also carry signals, were left as they were. The bump
map was redrawn on a true 50 um grid for each rail, staggered by 25 um against the other rail, and each bump's
16 um pad now feeds every strap of its rail under it, as a package would.

A sign-off run of the power and drop checks alone on the rebuilt layout then gave::

    PASS  ir           2 of 2 items passed, 434 s
    drop/VDD: 1.3579 % (at most 2), 9.5 mV at u_rebuild_scheduler.u_sah_core.u_sweep.g_axis[1].u_merge.u_bins.u_macro (46.03, 113.28)
    drop/VSS: 1.5333 % (at most 2), 10.7 mV at u_rebuild_scheduler.u_sah_core.u_sweep.g_axis[0].u_merge.u_bins.u_macro (31.99, 113.28)

=====================  ==================  ==================
Figure                 Before              After
=====================  ==================  ==================
M8 and M9 straps       1.6 um every 21.6   2.0 um every 6.48
Bumps each rail        15, one point each  12, 6 to 9 points
Power (TT, workload)   61.2 mW             61.4 mW
Drop VDD               3.53%               1.36%
Drop VSS               3.12%               1.53%
=====================  ==================  ==================

The drop is an estimate, because the SRAM power rests on their typical-only Liberty views and the specification's
fixed figures. The activity comes from a run without cell delays, so glitch power is left out.
