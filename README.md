# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances. Instance
boxes stream in on the north edge, one per cycle. On a command over AHB-Lite it
refits the tree bottom-up with exact half surface areas, flags the nodes that
have grown past a programmed ratio, rebuilds every topmost flagged subtree in
place with a binned surface-area heuristic, and streams every node it writes to
the traversal unit's top-node store as a 128-bit record. The block is hardened
flat on ASAP7 at 1.0 GHz in the SS corner (0.63 V, 100 C), with about 43,000
cells before scan and ten SRAM macros.

![Routed layout](doc/images/layout.png)

The picture is the routed block of run `final_signoff` (commit 8444174,
drawn by `flow/pictures.tcl` in `make final`; `doc/images/congestion.png` is
its congestion map). The seven tall macros along the south edge are the
instance, leaf-order, node and link stores, and the three small ones are the
bins of the SAH sweep.

## Targets and results

Every figure comes from run `final_signoff` on commit 8444174 (RTL frozen at
3614b0b): the whole sign-off command, which ended `SIGNOFF PASS`, and the
project checks of `make checks`. `runs/` records it and the runs before it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +34.3 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +22.6 ps SS, +7.9 ps FF | sign-off slack |
| hclk, shift mode | 250 MHz, 100 MHz | met in every mode and corner, shift setup +886 ps | sign-off slack |
| north-edge ports | 400 ps in and out | met, port skew 25.8 ps | sign-off sdc, clocks |
| AHB ports | 2.2 ns | met | sign-off sdc |
| full refit of 512 instances | 1,100 cycles | 1,056 | bench `test=workload` |
| rebuild of a 64-instance subtree | 4,000 cycles | 2,007 (1,468 lopsided scene) | bench `test=workload`, `test=lopsided` |
| SLVT share | at most 32% of cells | 3.1% of 49,929 | `checks/slvt_share.py` |
| starting utilization | 54% | 54.01% | `checks/utilization.py` |
| static IR drop per rail | 2% | 1.36% VDD, 1.54% VSS | sign-off ir |
| slice registers at their slots | within 2 um after detailed placement | 528 registers, 0.000 um worst | `flow/slice_place.tcl` in `make place` |
| north pin order | the sheet's order | unchanged, 237 pins | `flow/check_floorplan.py` |
| scan | 8 balanced chains | 1,233 to 1,234 flops, all shift | `checks/scan_shift.py` |
| outline | 3:2, long edge north | core 208.17 x 138.78 um, die 212.49 x 143.10 um | sign-off placement |
| routing | signals M1 to M7 | 0 router violations, 0 DRC markers | sign-off routing, drc |
| bench, coverage, mutants | every run, 90%, 85% and 70% | 12 of 12, 99.9% lines and branches, 29 of 30 and 20 of 20 | sign-off function checks |
| power on the workload | none | 61.4 mW at TT, 46.2 mW of it in the SRAMs (estimate) | sign-off power |

## Status

The block is signed off: the whole run of the sign-off command on the frozen
RTL gave `SIGNOFF PASS`, the project checks pass, and `signoff/pending` is
empty. The design is one flat level, so flat timing across a hierarchy does
not apply. `EVALUATOR_COUNT` is 3, which gave 43,347 cells at the first
synthesis, the nearest of the three sizes to the planned 50,000; the
specification's planned size was corrected to about 43,000 cells before scan.

These are open or rest on estimates:

- The SRAM macros have typical-only timing and power views, so every figure
  that depends on them carries a 10% derate and is an estimate.
- The kit has no LVS deck or antenna rules. The sign-off command traces the
  GDS's metal to every pin and checks no devices, and the DRC deck covers a
  sample of the die's windows.
- One mutant survives, the refit clock gate's enable stuck at 1, which changes
  only power and no port shows.
- The RTL's assertions can fire in a simulation that starts the RTL from a
  random state, before the synchronized reset has acted, because the random
  internal reset may read inactive. The sign-off runs do not start the RTL
  that way, and the bench's verdicts are unaffected.
- The equivalence job of `make equiv` lets an unknown value of the RTL match
  either value, because the synthesis reference reports unknown values in the
  RTL (a constant and a memory read). The sign-off equiv and rtl checks,
  which passed, are the stricter judges.
- The slice-register distance is measured after detailed placement, as the
  target asks. Clock-tree and routing repair may move cells later; the check
  was not repeated on the routed layout.

## Building and testing

You need the sign-off command `signoff`, Verilator, Python 3 and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst`
lists with their versions and the step each one runs. `tools/` holds all that
names them. The ASAP7 kit comes from the installed flow in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench and mutant checks, the model's tests, the project checks on their bad inputs, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check |
| `make bench` | every bench run in Verilator |
| `make final` | synthesis, floorplan, placement, clock trees, routing, final views, GDS and pictures |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, starting utilization, floorplan and scan targets |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the project checks |
| `make cases` | the test cases, written by the reference model |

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
