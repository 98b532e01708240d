# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances. Instance
boxes stream in on the north edge, one per cycle. On a command over AHB-Lite it
refits the tree bottom-up with exact half surface areas, flags the nodes that
have grown past a programmed ratio, rebuilds every topmost flagged subtree in
place with a binned surface-area heuristic, and streams every node it writes to
the traversal unit's top-node store as a 128-bit record. The block is hardened
flat on ASAP7 at 1.0 GHz in the SS corner (0.63 V, 100 C), with about 43,000
cells before scan and ten SRAM macros. This is release 1.1, made from commit
7e86952. Release 1.0 is rebuilt from commit 0e5c53a, or from the tag
`release-1.0`, which adds only documents to it.

![Floorplan](doc/images/floorplan.png)

The picture is the final layout of run `release11_signoff` (layout of commit
7e86952), drawn without wires by `flow/pictures.tcl` in `make final`. The
seven tall macros along the south edge are the instance, node, link and leaf
stores, the three small ones are the bins of the SAH sweep, the yellow rows
above the stores are the script-placed slice registers under the `update_box`
pins, and the red marks are the spare-cell clusters.
`doc/images/layout.png` shows the routed block and
`doc/images/congestion.png` its congestion map.

## Release 1.1

Release 1.1 is an all-layer revision of release 1.0 with the same function at
the ports, the same outline, the same pins in the same order and the same
locked limits. It makes the block a base for metal-only ECOs
(`doc/design_review.rst`, findings E1 to E5):

- 56 spare clusters, 844 cells in all, stand on a regular grid and at the
  control and AHB registers, fixed, with their inputs tied and their outputs
  open. Their 65 flops hang on the clock trees and stay off the scan chains.
  `build/daleth_bvh/handoff/daleth_bvh_spares.csv` maps them.
- ID's revision bits come from eight tie cells that synthesis and layout keep,
  each with a spare tie of the other value beside it, so a metal-only ECO can
  change what software reads. Release 1.1 reads ID 0xDB7E_1103 (revision
  0x11). This is the release's one change of the RTL function.
- Decap cells fill the free row space before detailed routing.
- A post-route ECO stage repairs hold once more on the extracted routes,
  which brings FF hold from +8.9 ps, under the flow's 10 ps margin, to
  +11.3 ps, and resizes the few setup paths that the spares had slowed.
- The RTL assertions report whether their reset guard let them on, and the
  interface gives the reset minimum in clock edges as well as 16 ns.

## Targets and results

Every figure of 1.1 comes from run `release11_signoff`: the whole sign-off
command with `--release` on the release layout, which ended `SIGNOFF PASS`
with nothing open, and the project checks of `make checks`. The 1.0 column
comes from run `release_signoff` (commit 0e5c53a). `runs/` records both.

| Target | Limit | 1.1 | 1.0 | Source |
|---|---|---|---|---|
| clk, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +44.6 ps | +40.0 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +29.6 ps SS, +11.3 ps FF | +26.6 ps SS, +8.9 ps FF | sign-off slack |
| hclk, shift mode | 250 MHz, 100 MHz | met in every mode and corner, shift setup +970 ps | shift setup +970 ps | sign-off slack |
| north-edge ports | 400 ps in and out | met, port skew 16.9 ps | port skew 15.7 ps | sign-off sdc, clocks |
| AHB ports | 2.2 ns | met | met | sign-off sdc |
| full refit of 512 instances | 1,100 cycles | 1,056 | 1,056 | bench `test=workload` |
| rebuild of a 64-instance subtree | 4,000 cycles | 2,007 (1,468 lopsided scene) | the same | bench `test=workload`, `test=lopsided` |
| sweep latency, leaf-order read to bin write | 12 cycles | 12 over 65,475 instances | 12 over 64,763 | `checks/sweep_latency.py` |
| SLVT share | at most 32% of cells | 6.4% of 52,167 | 7.8% of 49,724 | `checks/slvt_share.py` |
| starting utilization | 54% | 54.24%, spares included | 53.95% | `checks/utilization.py` |
| static IR drop per rail | 2% | 1.48% VDD, 1.66% VSS (estimate) | 1.48%, 1.66% | sign-off ir |
| slice registers at their slots | within 2 um after detailed placement | 528 registers, 0.000 um worst, also on the final layout | the same | `checks/slice_slots.py` |
| north pin order | the sheet's order | unchanged, 237 pins | the same | `flow/check_floorplan.py` |
| scan | 8 balanced chains | 1,234 flops each, all shift | the same | `checks/scan_shift.py` |
| outline | 3:2, long edge north, frozen | core 208.17 x 138.78 um, die 212.49 x 143.10 um (30,407 um2) | the same | sign-off goals, placement |
| routing | signals M1 to M7 | 0 overflow, 0 router violations, 0 DRC markers | the same | sign-off routing, drc |
| bench, coverage, mutants | every run, 90%, 85% and 70% | 12 of 12, 99.9% lines and branches, 29 of 30 and 20 of 20 | the same | sign-off function checks |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic (the project's tolerance) | every port group within, resets bounded apart | every port group within | `make readback` |
| spare cells | none | 844 cells, 90.0 um2, every register within 19.6 um of a spare flop | none | `checks/spares.py` |
| decap fill | none | 53,153 cells, 94.1% of the free row space, 0.78 uW leakage at TT (estimate) | none | `checks/decap_fill.py` |
| BUILD of 512 | none | 20,120 cycles on the workload | the same | bench `test=workload` |
| power on the workload | none | 63.7 mW at TT (estimate, decaps not counted) | 63.7 mW | sign-off power |

## Status

Release 1.1 is signed off: the whole run of the sign-off command with
`--release` gave `SIGNOFF PASS` with nothing open, the project checks pass,
`signoff/pending` is empty, and the read-back of the hand-off views agrees
with the routed block. `make handoff` gathers what chip integration receives,
the spare map included, and *Daleth-BVH integration notes* tell how to read
it. `make signoff` on a fresh clone of commit 0e8f3eb with an empty build
folder rebuilt the same layout, byte for byte, and passed in 717 s (12
minutes) with the same figures.
The design is one flat level, so flat timing across a hierarchy does not
apply. `EVALUATOR_COUNT` is 3, the nearest of the three sizes to the planned
50,000 cells at the first synthesis.

The RTL changed twice after the freeze, each time for review findings. For
1.0, the SAH depth limit grew with the rebuilt root's count (4 up to 64
instances, 7 at 512), which brought the reference model's tree cost of a
clustered BUILD of 512 from 21.8 to 27.2 down to 12.0 to 14.3
(*Daleth-BVH specification*, Larger subtrees and BUILD). For 1.1, the
revision bits and the reset guards changed as above. `doc/design_review.rst`
lists the findings after the freeze.

These are open or rest on estimates:

- The SRAM macros have typical-only timing and power views, so every figure
  that depends on them carries a 10% derate and is an estimate.
- The kit has no LVS deck or antenna rules. The sign-off command traces the
  GDS's metal to every pin and checks no devices, and the DRC deck covers a
  sample of the die's windows.
- The kit's Liberty views hold no decap cell, so the sign-off power leaves the
  decaps out. Their leakage comes from `checks/decap_fill.py`, which runs the
  kit's extracted cell netlists in ngspice; its per-cell figures vary by about
  4% from one deck to the next.
- The kit has no MUX2 cell, so the spare multiplexer is an AO22 with a spare
  inverter. A metal-only ECO that uses a spare flop leaves it out of scan,
  since the spare flops are off the chains.
- One mutant survives: the refit clock gate's enable stuck at 1, which
  changes only power. The top's assertions catch it in every RTL bench run,
  but the sign-off mutants run without assertions and the bench sees only the
  ports, so it still survives there.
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
| `make final` | synthesis, floorplan with the spare grid, placement, clock trees, routing with the decap fill, the post-route ECO, final views, spare map, GDS and pictures |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, slice registers on the final layout, sweep latency, starting utilization, floorplan and scan targets, spare cells and decap fill |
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
