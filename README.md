# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances. Instance
boxes stream in on the north edge, one per cycle. On a command over AHB-Lite it
refits the tree bottom-up with exact half surface areas, flags the nodes that
have grown past a programmed ratio, rebuilds every topmost flagged subtree in
place with a binned surface-area heuristic, and streams every node it writes to
the traversal unit's top-node store as a 128-bit record. The block is hardened
flat on ASAP7, with about 44,000 cells before scan and ten SRAM macros. The
release is 3.0, the compact derivative: release 2.2's function (clk 1.1 GHz,
hclk 275 MHz, SS at 0.63 V and 100 C, ID 0xDB7E_2203) laid out anew in a 3:2
outline of 24,914 um2 of die, 82% of the earlier releases' 30,407 um2, at
40.7 mW on the sustained workload at the typical corner. The sources at the
root are release 3.0's. Release 3.0 is signed off by run `release30_signoff`.

![Floorplan](doc/images/release30_floorplan.png)

The picture is the final layout of run `release30_signoff`, drawn without
wires by `flow/pictures.tcl` in `make final`. Along the south edge stand the
leaf-order macro under the east end of the update pins, then the two instance
and the two node banks, each pair back to back, and the stacked link banks on
the east edge. The three small macros are the bins of the SAH sweep, and the
yellow rows under them are the script-placed slice registers under the
`update_box` pins. The red marks are the spare cells. The routed block is
`doc/images/release30_layout.png` and its routing congestion
`doc/images/release30_congestion.png`. The pictures of earlier releases are
`doc/images/release22_*.png`, `release21_*.png`, `release20_*.png`, and for
release 1.2 `floorplan.png`, `layout.png` and `congestion.png`.

## Releases

Each release is identified by the commit of its layout sources, the run that
signed it off and the value that ID reads. The repository's history holds all
three, on its main branch. Releases 1.2, 2.0 and 2.1 read the same ID, because
the chip, not the block, tells its speed bins and power grades apart. Release
2.2 changes the function and reads revision 0x22, and release 3.0, a new
layout of the same function for a smaller partition, reads the same.

| Release | Layout sources | Sign-off run | ID | Layout |
|---|---|---|---|---|
| 1.0 | commit 0e5c53a | `release_signoff` | 0xDB7E_0103 | first release |
| 1.1 | commit 7e86952 | `release11_signoff` | 0xDB7E_1103 | all layers: spare cells, decap fill, post-route hold ECO |
| 1.2 | commit 7642a6e | `release12_signoff` | 0xDB7E_1203 | release 1.1 with a metal-only ECO: 27 spare cells rewired, no base cell changed |
| 2.0 | commit 4569a26 | `release20_signoff` | 0xDB7E_1203 | the 1.1 GHz grade: release 1.2's function on all layers, in release 1.2's outline and pins |
| 2.1 | commit 3a2f0a3 | `release21_signoff` | 0xDB7E_1203 | the 1.1 GHz grade at lower power: release 2.0's function with gated SRAM clocks on all layers, in release 2.0's outline and pins |
| 2.2 | commit ce3489f | `release22_signoff` | 0xDB7E_2203 | release 2.1 with a metal-only ECO: 9 spare cells rewired, no base cell changed; the command fields no longer race `hresetn` (G3) |
| 3.0 | commit 94956a2 | `release30_signoff` | 0xDB7E_2203 | the compact derivative: release 2.2's function on all layers in a 3:2 outline of 24,914 um2, the same pins on the same edges in the same order |

Release 1.2's run signed off the layout built at commit 6b507af, which the
clean clone of commit 7642a6e rebuilt byte for byte; the hand-off manifest
names 7642a6e. Release 1.0 is built by `make final` in a checkout of commit
0e5c53a.

### How the older releases are kept

| Release | Tree | Built by | Results |
|---|---|---|---|
| 1.1 | `releases/1.2/` | `make base` | `build/daleth_bvh/` |
| 1.2 | `releases/1.2/`, with its patch and change list | `make release12` | `build/release12/` |
| 2.0 | `releases/2.0/` | `make release20` | `build/release20/` |
| 2.1 | `releases/2.2/` | `make release21` | `build/release21/` |
| 2.2 | `releases/2.2/`, with its patch and change list | `make release22` | `build/release22/` |
| 3.0 | the root | `make final` | `build/release30/` |

Each target checks the layout against the checksums of the DEF and GDS that
its release signed off (release 1.1, the DEF alone). Each frozen tree holds
the make file, design file, RTL, bench, model, constraints, layout and check
scripts and macro models exactly as they built their releases, with their tool
scripts under `tools/release12/`, `tools/release20/` and `tools/release22/`,
and reads test inputs from the root's `tests/`, which keeps every old case.
A frozen copy is kept, rather than patches at the root or a checkout of an old
commit, because each later release changed what the old stages read: release
2.0 the RTL, constraints and synthesis script, release 2.1 the SRAM wrappers
and clock-tree stage, and release 3.0 the floorplan, pin, slice, spare and
scan scripts that every stage after the floorplan reads. With a copy no change
at the root can move an old layout, each old build reads the bytes it was
signed off with, and the old releases build from a clean clone without its
history. The cost is a copy of the flow scripts, which is never edited.

Releases 2.1 and 2.2 share one tree, `releases/2.2/`, as 1.1 and 1.2 share
theirs, because release 2.2 is a metal-only ECO on release 2.1's database.
`make release21` builds release 2.1 from it (`RELEASE=2.1`), and
`make release22` applies release 2.2's patch to a copy of the tree's sources
and its change list to release 2.1's routed database. The sign-off
configurations `signoff/daleth_bvh_1g1_lp.toml`, `daleth_bvh_1g1.toml` and
`daleth_bvh.toml` read releases 2.2, 2.0 and 1.2 in their trees.

## Release 3.0

Release 3.0 gives the block the smaller partition of a derivative of the
ray-tracing cluster (*Daleth-BVH specification*, section Release 3.0, the
compact derivative). Its locked limits are
`signoff/daleth_bvh_compact.limits.toml`: those of releases 2.1 and 2.2 with
the die at most 25,000 um2 in place of the old outline. Its configuration is
`signoff/daleth_bvh_compact.toml`, with the design file `design_compact.json`.
Nothing else is relaxed.

- The root holds release 2.2's RTL, bench and model, applied from its patch,
  and the RTL is not changed again. The bench is the locked one.
- The floorplan script takes the tallest 3:2 core whose die fits 25,000 um2:
  a core of 187.92 x 125.28 um in a die of 192.24 x 129.60 um (24,914 um2),
  66.9% starting utilization on release 2.2's cells and 53% standard-cell
  density outside the macros.
- At that height an 84 um store no longer fits under the update pins with the
  slice rows and the bins, so the south row starts with the leaf-order macro
  under the east end of the update pins and the instance banks just east of
  them, then the node banks and the stacked link banks on the east edge. Six
  trials were judged at placement and four of them routed
  (`runs/release30_floorplan.rst`).
- The slice register rows are packed under the bins, the west pins stand
  together in the south-west, the spare grid scales with the core, and the
  scan chains are stitched by clock branch, which brought hold repair from
  1,903 cells to 723 (release 2.0: 1,718).
- The plan was reviewed before the release layout was built (J1 to J5 of
  `doc/design_review.rst`). J1, the spare reach, was a failing check in the
  first routed trial.
- The sign-off configuration holds `[frozen]` against release 2.2's final
  DEF with `ports` and `pin_order` kept: the same ports on the same edges in
  the same order, at the new positions, with no `except`. The hand-off's pin
  table gives every pin's place beside release 2.2's.
- The bumps stay on the same 50 um grid from the block's origin, and a bump
  counts only where its whole pad lies on the die: 12 for VDD and 6 for VSS.
- `make check-gates` now probes the refit and rebuild clock gates too, and
  fails on the refit gate's enable held at 1, the mutant that the sign-off
  draw has left alive since release 2.0.

## Release 2.2

Release 2.2 removes the one hazard that stood open since release 1.0, finding
G3 of `doc/design_review.rst`, in metal alone, as a fix after tape-out is made
on release 2.1's base layers (*Daleth-BVH specification*, section Release 2.2,
the command fields under hresetn). Every target of release 2.1 holds, power
included, against the same locked limits `signoff/daleth_bvh_1g1_lp.limits.toml`.

- The race was shown first. `make check-race` drops `hresetn` alone at every
  offset of a command's transfer, over 24 phases of hclk against clk, on the
  final netlist with each corner's routed delays and timing checks
  (`runs/release22_race.rst`). Release 2.1 starts no command with wrong fields
  at SS or FF, so G3 as first written is wrong for the routed block. It rests
  instead on the clk field registers' enables closing 42 to 157 ps after
  `command_valid`'s input, on paths that no timing check covers, and with that
  input 300 ps later commands start with old and unknown fields. The review
  table's G3 row gives the offsets and margins.
- The command fields in hclk clear on the delayed register reset alone, at
  least two hclk periods (7.5 clk periods at SS) after the clk side is held
  off. The clk side's field registers load on every toggle edge while the
  engine is idle, so `hresetn` decides only the single bit `command_valid`:
  a command is started with its written fields or dropped.
- ID reads 0xDB7E_2203, from the spare tie cells of revision bits 4 and 5.
- The change was read before the ECO (H5 to H7 of `doc/design_review.rst`).
  H5 found that the first version loaded reset fields into a running BUILD
  with both clocks at 10 ns, which the idle term fixed.
- The RTL, bench and model changes are the patch
  `releases/2.2/eco/release22.patch`. The netlist change is the change list
  `releases/2.2/eco/release22_changes.txt`: 9 spare cells (2 NAND2, 2 NOR2,
  2 INV, 1 BUF and the spare ties of revision bits 4 and 5) and 31 pin moves,
  applied by the tree's `flow/metal_eco.tcl` on the routed release 2.1
  database, which then routes the changed nets alone. No flop of
  the ECO holds state, so the scan chains are release 2.1's.
- The sign-off configuration holds `[frozen]` against the release 2.1 DEF
  with `base_layers`, `ports`, `pins`, `pin_order` and `outline` kept, and no
  `except`.
- The bench gains `test=reset_transfer`, which runs at the end of
  `test=reset_ahb`: `hresetn` alone falls in each clk cycle of a command's
  transfer, with hclk's phase drifting over the run, and `test=reset_both`
  meets a running BUILD with `hresetn` at both values of the command toggle.
  `make check-fields` binds the rules of `tb/command_field_rules.sv` into the
  bench and shows that each part of the fix is needed.

## Release 2.1

Release 2.1 takes the power of the 1.1 GHz grade down by two fifths with
nothing else given up (*Daleth-BVH specification*, section Release 2.1, the
1.1 GHz grade at lower power). Its locked limits are
`signoff/daleth_bvh_1g1_lp.limits.toml` and its configuration
`signoff/daleth_bvh_1g1_lp.toml`, with the design file `design_1g1_lp.json`.
Every target of release 2.0 holds, and power at TT on the whole workload must
be at most 56 mW.

- Release 2.0's sign-off power was broken down first
  (`runs/release20_power.rst`): 35.4 mW of its 69.9 mW was SRAM clock power
  charged on every clock edge, while the macros are accessed in 4 to 30% of
  the cycles.
- Each SRAM wrapper now gates its macro's clock with its access enable, one
  gate for each of the 13 clock pins, with an assertion that the gate is open
  for every access. The function and every cycle count are release 2.0's.
- The clock-tree stage hangs each gate with a buffer at its macro pin on the
  register tree. The post-route ECO also repairs slew on the scan controls'
  fan-out, which both modes hold constant.
- The plan and changes were read before they landed (H1 to H4 of
  `doc/design_review.rst`). The other measures it weighed would save under
  1 mW each and were not taken.
- The sign-off configuration holds `[frozen]` against release 2.0's final
  DEF with `ports`, `pins`, `pin_order` and `outline` kept.
- The simulation-only reset guards print the count they judged ("reset held
  5 of the 5 clk edges that the checks need, checks on"); release 2.0 printed
  the count after its update.

## Release 2.0

Release 2.0 runs the cluster's functional clocks a tenth faster than release
1.2, with the same function, outline and pins (*Daleth-BVH specification*,
section Release 2.0, the 1.1 GHz grade). Every target of the requirements
holds, with clk at 0.909 ns, hclk at 3.636 ns and the crossings bounded to
0.909 ns. Its locked limits are `signoff/daleth_bvh_1g1.limits.toml` and its
configuration `signoff/daleth_bvh_1g1.toml`, with the design file
`design_1g1.json`. The constraints were read before they landed, and the
findings are G1 to G9 of `doc/design_review.rst`.

- The RTL is release 1.2's, with STATUS[5] and the idle fix, and is not
  changed for timing, so refit and rebuild take the same cycles.
- The trial placement (`runs/trial_1g1_placement.rst`) came within 3.8% of
  the period at placement and decided the power grid from a drop estimate:
  M5 and M6 straps every 2.7 um.
- Hold repair pads only the ends under its 10 ps margin: 1,718 hold cells
  (116 um2) against release 1.1's 4,661 (289 um2).
- The four state bits that release 1.2 kept in spare flops are scan flops.
- `make check-reset` runs the four-state reset check on the final netlist as
  well, and `make check-idle` shows that each half of the idle fix is needed.
- The sign-off configuration holds `[frozen]` against release 1.2's final
  DEF with `ports`, `pins`, `pin_order` and `outline` kept.

## Release 1.2

Release 1.2 makes a functional change in metal alone, as a fix after tape-out
is made, on the release 1.1 layout (*Daleth-BVH specification*, section
Release 1.2 metal-only ECO):

- STATUS[5], `large_rebuild`, reads 1 when the last completed operation
  rebuilt a subtree of more than 64 instances, which is when `update_ready`
  can stay low past the 4,000-cycle bound of a 64-instance rebuild. It changes
  only with a completion and crosses to hclk in the completion's held bundle.
- The engine's idle level rises with the completion and passes one more hclk
  flop, so that after `hresetn` alone a new COMMAND can't take the completion
  of the operation that was still running (finding M2 of
  `doc/design_review.rst`, present in release 1.1 too).
- ID reads 0xDB7E_1203, from the revision bits' spare tie cells.
- The RTL, bench and model changes are the patch `releases/1.2/eco/release12.patch`, which
  release 1.2's make file applies to a copy of the frozen sources. The netlist change
  is the change list `eco/release12_changes.txt`, which its `make eco` applies to
  the release 1.1 database with spare cells alone and routes the changed nets.
- The sign-off configuration holds `[frozen]` against the release 1.1 DEF
  with `base_layers`, `ports`, `pins`, `pin_order` and `outline` kept, and no
  `except`.

## Targets and results

Every figure of 3.0 comes from run `release30_signoff`: the whole sign-off
command with `--release` on the release layout, which ended `SIGNOFF PASS`
with nothing open and `frozen` passing, and the project checks of
`make checks` on the same layout. The 2.2 column comes from run
`release22_signoff`. `runs/` records both.

| Target | Limit | 3.0 | 2.2 | Source |
|---|---|---|---|---|
| die area | at most 25,000 um2, 3:2, long edge north | 24,914 um2, 192.24 x 129.60 um | 30,407 um2, 212.49 x 143.10 um | sign-off goals, `flow/check_floorplan.py` |
| core | the tallest 3:2 core on the grid whose die fits | 187.92 x 125.28 um, 23,543 um2; the next one up needs 25,124 um2 of die | 208.17 x 138.78 um, 28,890 um2 | `flow/check_floorplan.py` |
| starting utilization | about two thirds, held within a point of 66.7% | 66.85% with taps, spares and planned hold buffers | 54.44% | `checks/utilization.py` |
| standard-cell density at the start | none | 53% of the 14,519 um2 outside the macros and halos | 38% | floorplan script |
| power on the workload, TT | at most 56 mW | 40.7 mW, 23.2 mW of it in the SRAMs (estimate, decaps not counted) | 41.1 mW, 23.2 mW | sign-off power |
| clk, setup at SS with 5% OCV and 30 ps uncertainty | 1.1 GHz, slack >= 0 | +47.6 ps | +48.2 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +21.0 ps SS, +9.2 ps FF | +23.8 ps SS, +8.7 ps FF | sign-off slack |
| hclk, shift mode | 275 MHz; 100 MHz | met in every mode and corner, shift setup +835 ps | met, +846 ps | sign-off slack |
| crossings and asynchronous inputs | one clk period, 909 ps | met | met | sign-off sdc, exceptions, slack |
| `hresetn` alone during a command's transfer | no command started with fields other than those written | none in 7,296 trials at SS and FF, nor with clk slowed to 1.212 and 1.818 ns, where hclk edges fall between accept and take (8,928 and 11,592 trials) | none in 7,320 trials | `make check-race` |
| command field rules | each part of the fix needed | the RTL passes, each of 3 mutants caught | the same | `make check-fields` |
| north-edge ports | 400 ps in and out | met, port skew 18.0 ps (at most 45.5) | met, 26.2 ps | sign-off sdc, clocks |
| AHB ports | 2.2 ns | met | met | sign-off sdc |
| full refit of 512 instances | 1,100 cycles | 1,056 | 1,056 | bench `test=workload` |
| rebuild of a 64-instance subtree | 4,000 cycles | 2,007 (1,468 lopsided scene); build512 20,120 | the same | bench `test=workload`, `test=lopsided` |
| sweep latency, leaf-order read to bin write | 12 cycles | 12 over 87,956 instances | the same | `checks/sweep_latency.py` |
| SLVT share | at most 32% of cells | 8.6% of 49,353 | 7.9% of 50,776 | `checks/slvt_share.py` |
| static IR drop per rail | 2%, macros at 2.2 and 1.1 mW | 0.56% VDD, 0.71% VSS from 12 and 6 bumps (estimate) | 0.50%, 0.60% from 12 and 12 | sign-off ir |
| slice registers at their slots | within 2 um after detailed placement | 528 registers, 0.000 um worst | the same | `checks/slice_slots.py` |
| frozen against the start | 3.0: release 2.2's ports and pin order | 0 changes to each | 0 changes to base layers, ports, pins, pin order and outline against 2.1 | sign-off frozen |
| scan | 8 balanced chains | 1,234 to 1,235 flops, 9,878 in all, all shift on the final netlist | the same | `checks/scan_shift.py` |
| routing | signals M1 to M7, supplies to M9 | 0 open, 0 router violations, 0 DRC markers | the same | sign-off routing, drc |
| equivalence with the RTL | proved | final netlist equal to the synthesized RTL (9,931 registers); final netlist, scan included, equal to the RTL in 25 s | the same, in 23 s | sign-off equiv, `make equiv` |
| bench, coverage, mutants | every run, 90%, 85% and 70% | 16 of 16 on RTL, 24 of 24 at gate level, 98.3% lines, 97.7% branches, 29 of 30 and 20 of 20 | the same | sign-off function checks |
| clock gates | every access clocked, no edge while idle | 13 SRAM gates, every access clocked, none idle; refit and rebuild gates, every phase cycle clocked, none idle | 13 SRAM gates | `checks/clock_gates.py` |
| control outputs after reset | none unknown | known on RTL, synthesized and final netlists; `scan_out` not judged on the final one | the same | `checks/reset_x.py` |
| idle fix, both halves | each needed | the RTL passes, either half removed fails with a late toggle | the same | `checks/idle_late_sync.py` |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic (the project's tolerance) | every port group within but one: hold at `hwdata[9]` at SS reads 12.7 ps pessimistic | every port group within | `make readback` |
| spare cells | none | 857 free; every register within 16.1 um of a spare flop, hclk ones within 20.0 um | 9 used, 835 free; 19.1 and 15.6 um | `checks/spares.py` |
| decap fill | none | 34,944 decaps, 90.7% of the free row space | 52,099, 94.5% | `checks/decap_fill.py` |
| settling time before the next stage, SS | none | synchronizer first stages 778 to 811 ps (clk) and 3,511 to 3,551 ps (hclk), `command_valid` 460 ps | 812 to 825 ps, 3,538 to 3,554 ps, 481 ps | `make report-settle` |
| hold cells | none; release 2.0 placed 1,718 | 723, 52.1 um2 | 1,968, 143.7 um2 | `make report-hold` |
| clock tree | none | skew 50.8 ps, mean register insertion 306 ps at SS, 178 ps at FF | 38.2 ps, 278 ps at SS | sign-off clocks |

## Status

Release 3.0 is signed off: the whole run of the sign-off command with
`--release` gave `SIGNOFF PASS` with nothing open, `frozen` passing against
release 2.2's ports and pin order, `die_area_um2` at 24,914 against 25,000,
`power_mw` at 40.7 against 56, and `equiv`, `gatesim`, `mutants` and
`coverage` among the passed checks. `runs/signoff.csv` was recorded from the
release layout itself (run `release30_record`). The project checks pass on it,
the race check with clk slowed included (run `release30_race`), and
`tb/pending` is empty. `make handoff` gathers what chip integration receives
under `build/release30/handoff/`, the pin table among the views, and
*Daleth-BVH integration notes* tell what changes for the chip. The read-back
of the hand-off agrees with the routed block at every port group but one (see
below).
`make signoff` on a fresh clone of commit 8a586a8 with an empty build folder
and an empty HOME rebuilt releases 1.1, 1.2, 2.0, 2.1 and 2.2 (their DEF and
GDS matched the signed-off checksums) and release 3.0, whose DEF (SHA-256
e534e86d…) and GDS (a9457fe1…) were identical byte for byte to those of
`release30_signoff`, and passed with the same figures in 3,216 s (54 minutes
at four threads, beside the release run), the project checks and the
self-test (18 of 18) included. Away from the lock the sign-off command's lock
check had nothing to compare and stood N/A there; it passes in the working
checkout. `bash .ci/run` on a fresh clone of commit d3dbd70 passed its 8 steps
in 552 s (9 minutes) alone on the machine, and of commit 91f696f in 645 s
beside the record run. CI builds release 3.0 through
placement, because that is what a landing at the root can change, and no
older layout, since their frozen trees can't change and the race check's bad
input, release 2.1's routed layout, would add its whole flow; `make signoff`
builds them all.
The design is one flat level, so flat timing across a hierarchy does not
apply. `EVALUATOR_COUNT` is 3.

Releases 2.2, 2.1, 2.0 and 1.2 stay signed off as their runs recorded them,
and their layouts rebuild byte for byte from their frozen trees. The
configurations `signoff/daleth_bvh_1g1_lp.toml`, `daleth_bvh_1g1.toml` and
`daleth_bvh.toml` read releases 2.2, 2.0 and 1.2 there. Release 2.1's
sign-off is kept by its run record and the history of `runs/signoff.csv`.

These are open or rest on estimates:

- The read-back fails one item of the project's own tolerance: at SS the
  timing model reads hold at `hwdata[9]` with 30.5 ps of slack where flat
  timing of the routed block reads 43.2 ps, 12.7 ps pessimistic against the
  10 ps allowed. The model only costs the top slack there. Every other port
  group is within 5 ps optimistic and 10 ps pessimistic.
- `command_valid` still goes unknown in simulation for a fall of `hresetn` in
  a window of about 22 ps (SS), and in silicon resolves to start or drop the
  command with the written fields. It has 460 ps at SS to settle before its
  next stage (`make report-settle`), but the kit gives no resolution time
  constant, so no failure rate is given, for it or for the synchronizers.
- The race check runs hclk at a fixed ratio to clk in each simulation, accepts
  only clk periods that divide its trial (1.212 and 1.818 ns were run, 1.800
  refused), takes one set of delays a corner without OCV and keeps the
  synchronizers' first stages from going unknown (`runs/release30_race.rst`).
  The third condition of the crossing's clock bounds can't be broken at the
  periods simulated, so no trial exercises it.
- The field rules of `make check-fields` are white-box and bound into a copy
  of the bench, since the sign-off bench may not look inside the design.
- The sign-off mutant draw still leaves the refit clock gate's enable stuck at
  1 alive, because the bench is locked and the mutants run without
  assertions. `make check-gates` catches it (the refit gate then clocks all
  35,565 idle cycles of the workload), and a rebuild gate held open, which
  the draw holds no mutant of.
- The bump grid is the same 50 um grid from the block's origin as before, an
  assumption about the chip's package that the integration notes state. With
  6 VSS bumps the VSS drop rose from 0.60% to 0.71%.
- The clock skew at the registers rose from 38.2 to 50.8 ps at SS in the
  smaller outline. Hold at FF is +9.2 ps, on a scan input of the partitioner.
- Trials A to C of the floorplan ran on release 2.1's netlist, and their
  placed figures come from single global placements.
- The macro gates' saving rests on the views' 1.345 pJ per clock edge, charged
  whether or not the macro is enabled. The SRAM macros have typical-only timing
  and power views, so every figure that depends on them carries a 10% derate
  and is an estimate.
- The kit has no LVS deck or antenna rules. The sign-off command traces the
  GDS's metal to every pin and checks no devices, and the DRC deck covers a
  sample of the die's windows.
- The kit's Liberty views hold no decap cell, so the sign-off power leaves the
  decaps out. Their leakage comes from `checks/decap_fill.py`, which runs the
  kit's extracted cell netlists in ngspice.
- The read-back of the hand-off times the models in OpenSTA, reads the GDS
  only by checksum, and leaves the shift mode, which the models do not hold,
  to flat timing.
- The idle-fix simulation makes the completion toggle, not the idle
  synchronizer, resolve one hclk edge late, so that order can't tell the
  halves apart.
- Line coverage is 98.3% because the reset guards' restart branches are
  reached only from a random start, which the sign-off runs don't use.
- The sweep latency is checked by a probe bound into a copy of the RTL in
  `make checks`, not by the sign-off bench, which may not look inside the
  design.
- The sheet bounds only the 64-instance rebuild. A BUILD of 512 or a REFIT
  rebuild of more than 64 instances holds `update_ready` low for longer; the
  specification gives the worst case by root count, and STATUS[5] tells
  software which operations did.
- Release 2.2's source design file, written by its tree, lists full paths, so
  a checkout at another path synthesizes release 2.2's reference netlist again;
  its layout and checksums don't change.

## Building and testing

You need the sign-off command `signoff`, Verilator, Python 3, `patch` and the
team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step each one runs.
`tools/` holds all that names them. The ASAP7 kit comes from the installed
flow in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, coverage and mutant checks, the model's tests, every check on its bad input but the race check, release 3.0 through placement with the placement checks, the early sign-off run and the floorplan check, and the placed netlist's equivalence with the RTL; it builds no other layout, since no landing at the root can change the frozen trees of releases 1.1 to 2.2 and CI must stay near 20 minutes |
| `make place` | release 3.0 through placement: synthesis, floorplan with the pins and the spare grid, scan, placement and the slice registers |
| `make final` | the release 3.0 layout: clock trees, routing with the decap fill, the post-route ECO and final views, timing models, spare map, GDS and pictures |
| `make base`, `make release12` | releases 1.1 and 1.2 from the frozen tree under `releases/1.2/`, checked against their signed-off checksums |
| `make release20` | release 2.0 from the frozen tree under `releases/2.0/`, checked against its signed-off DEF and GDS checksums |
| `make release21`, `make release22` | releases 2.1 and 2.2 from the frozen tree under `releases/2.2/`, checked against their signed-off DEF and GDS checksums |
| `make bench` | every bench run of release 3.0 in Verilator |
| `make checks` | the project's own checks: scan shift on the final netlist, four-state reset on the RTL, synthesized and final netlists, the idle fix with a late-resolving synchronizer, the SRAM, refit and rebuild clock gates over the workload, SLVT share, slice registers on the final layout, sweep latency, starting utilization, outline, floorplan and scan targets, spare cells, decap fill, the reset race at gate level and the command field rules |
| `make check-selftest`, `make check-selftest-cases` | every check on its bad input, the race check on release 2.1's layout included; and all but that one, as CI runs them |
| `make check-race`, `make check-fields` | the reset race of the command crossing on the final netlist with each corner's routed delays, and the command field rules bound into the bench with the fix's parts undone |
| `make report-settle` | the time each synchronizer's first stage and `command_valid` leave their next stage to settle, at SS and FF |
| `make report-units`, `make grid-estimate`, `make report-hold` | worst slack by unit at placement, the placed drop estimate beside release 1.1's, and the hold cells of each stage beside release 1.1's |
| `make report-power`, `make report-duty` | a sign-off run's power by group, unit and macro (`POWER_RUN=` names the run's folder), and each SRAM clock pin's edges and accesses over the workload on the RTL |
| `make handoff` | the final layout if needed, and the views for chip integration gathered under `build/release30/handoff/` with a manifest, the spare map and the pin table among them |
| `make readback` | the hand-off read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make equiv` | equivalence of the final netlist, scan included, with the RTL (`EQUIV_STAGE=3_place`: the placed netlist) |
| `make signoff` | everything above from a clean checkout, the older releases included, then the whole sign-off run, the project checks and the self-test |
| `make cases` | the test cases, written by the reference model into `tests/cases/release12` |

Each stage keeps its database under `build/release30/` (the older releases
where the table above gives) and is redone only when the content of its
inputs changes. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 3.0, which is release 2.2's, one module a file; `sim/` holds the macro models |
| `releases/1.2/` | the frozen tree of releases 1.1 and 1.2, with the release 1.2 patch and change list in `eco/` |
| `releases/2.0/` | the frozen tree of release 2.0 |
| `releases/2.2/` | the frozen tree of releases 2.1 and 2.2, with the release 2.2 patch and change list in `eco/` |
| `tb/` | the self-checking top-level bench and the reference it checks against, equal to the locked copies |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs written by the project, those of release 1.2 in `release12/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pins, grid, scan, placement, slice placement, clock tree, routing, ECO and hand-off scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configurations of releases 3.0 (`daleth_bvh_compact.toml`), 2.2 (`daleth_bvh_1g1_lp.toml`), 2.0 (`daleth_bvh_1g1.toml`) and 1.2 (`daleth_bvh.toml`) and their locked limits; the pending list is `tb/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and the review table |
| `tools/` | everything that names the team's tools |
