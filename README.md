# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances. Instance
boxes stream in on the north edge, one per cycle. On a command over AHB-Lite it
refits the tree bottom-up with exact half surface areas, flags the nodes that
have grown past a programmed ratio, rebuilds every topmost flagged subtree in
place with a binned surface-area heuristic, and streams every node it writes to
the traversal unit's top-node store as a 128-bit record. The block is hardened
flat on ASAP7 at 1.0 GHz in the SS corner (0.63 V, 100 C), with about 43,000
cells before scan and ten SRAM macros. This is release 1.0, made from commit
0e5c53a.

![Floorplan](doc/images/floorplan.png)

The picture is the final layout of run `release_signoff` (commit 0e5c53a),
drawn without wires by `flow/pictures.tcl` in `make final`. The seven tall
macros along the south edge are the instance, node, link and leaf stores,
the three small ones are the bins of the SAH sweep, and the yellow rows above
the stores are the script-placed slice registers under the `update_box` pins.
`doc/images/layout.png` shows the routed block and
`doc/images/congestion.png` its congestion map.

## Targets and results

Every figure comes from run `release_signoff` on commit 0e5c53a (RTL last
changed at f447cf1): the whole sign-off command with `--release`, which ended
`SIGNOFF PASS` with nothing open, and the project checks of `make checks`.
`runs/` records it and the runs before it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +40.0 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +26.6 ps SS, +8.9 ps FF | sign-off slack |
| hclk, shift mode | 250 MHz, 100 MHz | met in every mode and corner, shift setup +970 ps | sign-off slack |
| north-edge ports | 400 ps in and out | met, port skew 15.7 ps | sign-off sdc, clocks |
| AHB ports | 2.2 ns | met | sign-off sdc |
| full refit of 512 instances | 1,100 cycles | 1,056 | bench `test=workload` |
| rebuild of a 64-instance subtree | 4,000 cycles | 2,007 (1,468 lopsided scene) | bench `test=workload`, `test=lopsided` |
| sweep latency, leaf-order read to bin write | 12 cycles | 12 over 64,763 instances | `checks/sweep_latency.py` |
| SLVT share | at most 32% of cells | 7.8% of 49,724 | `checks/slvt_share.py` |
| starting utilization | 54% | 53.95% | `checks/utilization.py` |
| static IR drop per rail | 2% | 1.48% VDD, 1.66% VSS (estimate) | sign-off ir |
| slice registers at their slots | within 2 um after detailed placement | 528 registers, 0.000 um worst, also on the final layout | `checks/slice_slots.py` |
| north pin order | the sheet's order | unchanged, 237 pins | `flow/check_floorplan.py` |
| scan | 8 balanced chains | 1,234 flops each, all shift | `checks/scan_shift.py` |
| outline | 3:2, long edge north, frozen | core 208.17 x 138.78 um, die 212.49 x 143.10 um (30,407 um2) | sign-off goals, placement |
| routing | signals M1 to M7 | 0 overflow, 0 router violations, 0 DRC markers | sign-off routing, drc |
| bench, coverage, mutants | every run, 90%, 85% and 70% | 12 of 12, 99.9% lines and branches, 29 of 30 and 20 of 20 | sign-off function checks |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic (the project's tolerance) | every port group within, resets bounded apart | `make readback` |
| BUILD of 512 | none | 20,120 cycles on the workload | bench `test=workload` |
| power on the workload | none | 63.7 mW at TT (estimate) | sign-off power |

## Status

Release 1.0 is signed off: the whole run of the sign-off command with
`--release` on commit 0e5c53a gave `SIGNOFF PASS` with nothing open, the
project checks pass, `signoff/pending` is empty, and the read-back of the
hand-off views agrees with the routed block. `make handoff` gathers what chip
integration receives, and *Daleth-BVH integration notes* tell how to read it.
`make signoff` on a fresh clone with an empty build folder rebuilt the same
layout and passed in 12 minutes with the same figures. The design is one flat
level, so flat timing across a hierarchy does not apply. `EVALUATOR_COUNT` is
3, the nearest of the three sizes to the planned 50,000 cells at the first
synthesis.

The RTL changed once after the freeze, for a review finding: a BUILD of 512
was a SAH tree only in its top four levels. The SAH depth limit now grows with
the rebuilt root's count (4 up to 64 instances, 7 at 512), which brings the
reference model's tree cost of a clustered BUILD of 512 from 21.8 to 27.2 down
to 12.0 to 14.3 (*Daleth-BVH specification*, Larger subtrees and BUILD).
`doc/design_review.rst` lists the findings after the freeze.

These are open or rest on estimates:

- The SRAM macros have typical-only timing and power views, so every figure
  that depends on them carries a 10% derate and is an estimate.
- The kit has no LVS deck or antenna rules. The sign-off command traces the
  GDS's metal to every pin and checks no devices, and the DRC deck covers a
  sample of the die's windows.
- One mutant survives: the refit clock gate's enable stuck at 1, which
  changes only power. The top's assertions catch it in every RTL bench run,
  but the sign-off mutants run without assertions and the bench sees only the
  ports, so it still survives there.
- Hold at FF is +8.9 ps, under the layout's 10 ps repair margin, so a chip
  top whose flat timing reads hold 4 to 6 ps worse than the block alone keeps
  only a few picoseconds.
- The read-back of the hand-off times the models in OpenSTA, reads the GDS
  only by checksum, and leaves the shift mode, which the models do not hold,
  to flat timing.
- The sweep latency is checked by a probe bound into a copy of the RTL in
  `make checks`, not by the sign-off bench, which may not look inside the
  design.
- The sheet bounds only the 64-instance rebuild. A BUILD of 512 or a REFIT
  rebuild of more than 64 instances holds `update_ready` low for longer; the
  specification gives the worst case by root count.

## Building and testing

You need the sign-off command `signoff`, Verilator, Python 3 and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst`
lists with their versions and the step each one runs. `tools/` holds all that
names them. The ASAP7 kit comes from the installed flow in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, coverage and mutant checks, the model's tests, the project checks on their bad inputs, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check |
| `make bench` | every bench run in Verilator |
| `make final` | synthesis, floorplan, placement, clock trees, routing, final views, GDS and pictures |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, slice registers on the final layout, sweep latency, starting utilization, floorplan and scan targets |
| `make handoff` | the final layout if needed, and the views for chip integration gathered under `build/daleth_bvh/handoff/` with a manifest |
| `make readback` | the hand-off read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the project checks |
| `make cases` | the test cases, written by the reference model |
| `make equiv` | equivalence of the placed netlist, scan included, with the RTL |

Each stage keeps its database under `build/daleth_bvh/` and is redone only
when the content of its inputs changes. `build/` may be a link to a cache
folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file; `sim/` holds the macro models |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs written by the project |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pins, grid, scan, placement, slice placement, clock tree, routing, ECO and hand-off scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and the review table |
| `tools/` | everything that names the team's tools |
