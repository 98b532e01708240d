# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances. Instance
boxes stream in on the north edge, one per cycle. On a command over AHB-Lite it
refits the tree bottom-up with exact half surface areas, flags the nodes that
have grown past a programmed ratio, rebuilds every topmost flagged subtree in
place with a binned surface-area heuristic, and streams every node it writes to
the traversal unit's top-node store as a 128-bit record. The block is hardened
flat on ASAP7, with about 44,000 cells before scan and ten SRAM macros. The
root of the repository is release 2.1, the 1.1 GHz grade at lower power:
release 2.0's function, clocks (clk 1.1 GHz, hclk 275 MHz, SS at 0.63 V and
100 C), outline and pins, with a clock gate on every SRAM clock pin, which
takes the power on the sustained workload from 69.9 mW to 41.1 mW at the
typical corner. Release 2.1 is signed off by run `release21_signoff`.

![Floorplan](doc/images/release21_floorplan.png)

The picture is the final layout of run `release21_signoff`, drawn without
wires by `flow/pictures.tcl` in `make final`. The seven tall macros along the
south edge are the instance, node, link and leaf stores, the three small ones
are the bins of the SAH sweep, and the yellow rows above the stores are the
script-placed slice registers under the `update_box` pins. The red marks are
the spare cells, none of which is used. `doc/images/release21_layout.png`
shows the routed block and `doc/images/release21_congestion.png` its
congestion map. The pictures of release 2.0 are `doc/images/release20_*.png`,
and those of release 1.2 `doc/images/floorplan.png`, `layout.png` and
`congestion.png`.

## Releases

Each release is identified by the commit of its layout sources, the run that
signed it off and the value that ID reads. The repository's history holds all
three, on its main branch. Releases 1.2, 2.0 and 2.1 read the same ID, because
the chip, not the block, tells its speed bins and power grades apart.

| Release | Layout sources | Sign-off run | ID | Layout |
|---|---|---|---|---|
| 1.0 | commit 0e5c53a | `release_signoff` | 0xDB7E_0103 | first release |
| 1.1 | commit 7e86952 | `release11_signoff` | 0xDB7E_1103 | all layers: spare cells, decap fill, post-route hold ECO |
| 1.2 | commit 7642a6e | `release12_signoff` | 0xDB7E_1203 | release 1.1 with a metal-only ECO: 27 spare cells rewired, no base cell changed |
| 2.0 | commit 4569a26 | `release20_signoff` | 0xDB7E_1203 | the 1.1 GHz grade: release 1.2's function on all layers, in release 1.2's outline and pins |
| 2.1 | commit 3a2f0a3 | `release21_signoff` | 0xDB7E_1203 | the 1.1 GHz grade at lower power: release 2.0's function with gated SRAM clocks on all layers, in release 2.0's outline and pins |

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
| 2.1 | the root | `make final` | `build/release21/` |

Each target checks the layout against the checksums of the DEF (and GDS) that
its release signed off. Releases 1.1 and 1.2 are kept as one frozen tree under `releases/1.2/`: the
make file, design file, RTL, bench, model, constraints, layout and check
scripts, macro models and the release 1.2 patch and change list, exactly as
commit 7642a6e built them, with their tool scripts in `tools/release12/`. The
tree reads test inputs from the root's `tests/`, which keeps every old case.
`make base` builds release 1.1 from it into `build/daleth_bvh/` and checks the
DEF against the signed-off checksum, and `make release12` then builds release
1.2 into `build/release12/` and checks its DEF and GDS the same way. The
sign-off configuration `signoff/daleth_bvh.toml` reads release 1.2 there, with
the tree's constraints and macro models.

Release 2.0 is kept the same way, as the frozen tree `releases/2.0/` with its
tool scripts in `tools/release20/`, because release 2.1 changes the RTL and the
clock-tree stage that every later stage reads. `make release20` builds it into
`build/release20/` and writes the design file through which its sign-off
configuration `signoff/daleth_bvh_1g1.toml` reads the frozen sources.

A frozen copy is kept, rather than patches or a checkout of an old commit,
because release 2.0 changed what every old stage reads: the RTL now holds the
release 1.2 function, and the constraints, layout scripts and synthesis script
move to the 1.1 GHz grade. With a copy, no change at the root can move an old
layout, each old build reads the bytes it was signed off with, and the old
releases build from a clean clone without its history. The cost is a second
copy of the flow scripts, which is never edited.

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

Every figure of 2.1 comes from run `release21_signoff`: the whole sign-off
command with `--release` on the release layout, which ended `SIGNOFF PASS`
with nothing open and `frozen` passing, and the project checks of
`make checks`. The 2.0 column comes from run `release20_signoff`. `runs/`
records both.

| Target | Limit | 2.1 | 2.0 | Source |
|---|---|---|---|---|
| power on the workload, TT | at most 56 mW (2.1) | 41.1 mW, 23.2 mW of it in the SRAMs (estimate, decaps not counted) | 69.9 mW, 52.1 mW in the SRAMs | sign-off power |
| clk, setup at SS with 5% OCV and 30 ps uncertainty | 1.1 GHz, slack >= 0 | +48.2 ps | +46.6 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +23.8 ps SS, +8.7 ps FF | +24.8 ps SS, +8.6 ps FF | sign-off slack |
| hclk, shift mode | 275 MHz; 100 MHz | met in every mode and corner, shift setup +847 ps | met, shift setup +873 ps | sign-off slack |
| crossings and asynchronous inputs | one clk period, 909 ps | met, worst +195.7 ps | met | sign-off sdc, exceptions, slack |
| north-edge ports | 400 ps in and out | met, port skew 26.3 ps (at most 45.5) | met, 19.9 ps | sign-off sdc, clocks |
| AHB ports | 2.2 ns | met | met | sign-off sdc |
| full refit of 512 instances | 1,100 cycles | 1,056 | 1,056 | bench `test=workload` |
| rebuild of a 64-instance subtree | 4,000 cycles | 2,007 (1,468 lopsided scene); build512 20,120 | the same | bench `test=workload`, `test=lopsided` |
| sweep latency, leaf-order read to bin write | 12 cycles | 12 over 86,452 instances | the same | `checks/sweep_latency.py` |
| SLVT share | at most 32% of cells | 7.9% of 50,776 | 7.9% of 50,291 | `checks/slvt_share.py` |
| utilization | given, not a target | 53.58% of the core at the floorplan, 54.44% with planned hold buffers, 55% placed | 53.57%, 54.44%, 55.2% | `checks/utilization.py`, final report |
| static IR drop per rail | 2%, macros at 2.2 and 1.1 mW | 0.50% VDD, 0.60% VSS (estimate) | 1.13%, 1.31% | sign-off ir |
| slice registers at their slots | within 2 um after detailed placement | 528 registers, 0.000 um worst | the same | `checks/slice_slots.py` |
| north pin order, outline | release 2.0's | 0 changes to ports, pins, pin order and outline against release 2.0 | 0 changes against release 1.2 | sign-off frozen, `flow/check_floorplan.py` |
| scan | 8 balanced chains | 1,234 to 1,235 flops, 9,878 in all, all shift | the same | `checks/scan_shift.py` |
| routing | signals M1 to M7, supplies to M9 | 0 overflow, 0 router violations, 0 DRC markers | the same | sign-off routing, drc |
| equivalence with the RTL | proved | final netlist equal to the synthesized RTL; placed netlist equal to the RTL in 15 s | the same | sign-off equiv, `make equiv` |
| bench, coverage, mutants | every run, 90%, 85% and 70% | 16 of 16 on RTL, 24 of 24 at gate level, 98.3% lines, 97.7% branches, 29 of 30 and 20 of 20 | the same | sign-off function checks |
| SRAM clock gates | every access clocked | 13 gates, every access clocked, none clocked idle; the gate assertions silent | none | `checks/clock_gates.py` |
| control outputs after reset | none unknown | known on RTL, synthesized and final netlists; `scan_out` not judged on the final one | the same | `checks/reset_x.py` |
| idle fix, both halves | each needed | the RTL passes, either half removed fails with a late toggle | the same | `checks/idle_late_sync.py` |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic (the project's tolerance) | every port group within, resets bounded apart | the same | `make readback` |
| spare cells | none | 844 free, every register within 19.1 um of a spare flop, hclk ones within 15.6 um | 844, 19.1 um, 17.2 um | `checks/spares.py` |
| decap fill | none | 52,099 cells, 94.5% of the free row space, 0.79 uW leakage at TT (estimate) | 51,757 cells, 94.6% | `checks/decap_fill.py` |
| hold cells | none | 1,968, 143.7 um2 | 1,718, 115.7 um2 | `make report-hold` |
| clock tree | none | skew 38.2 ps, mean register insertion 280 ps at SS, SRAM clock pins 240 to 305 ps | skew 30.5 ps, 269 ps, 218 to 267 ps | sign-off clocks, final clock report |

## Status

Release 2.1 is signed off: the whole run of the sign-off command with
`--release` gave `SIGNOFF PASS` with nothing open, `frozen` among the passed
checks and `power_mw` at 41.1 against 56, the project checks pass, `tb/pending`
is empty, and the read-back of the hand-off views agrees with the routed
block. `make handoff` gathers what chip integration receives under
`build/release21/handoff/`, and *Daleth-BVH integration notes* tell what
changes for the chip.
`make signoff` on a fresh clone of commit a38757a with an empty build folder
and an empty HOME rebuilt releases 1.1, 1.2 and 2.0 (their DEF and GDS matched
the signed-off checksums) and release 2.1, whose DEF and GDS were identical
byte for byte to those of `release21_signoff`, and passed with the same
figures in 1,386 s (23 minutes), the project checks included. Away from the
lock, the sign-off command's lock check had nothing to compare and stood N/A
there; it passes in the working checkout. `bash .ci/run` on a fresh clone of
the same commit passed its 11 steps in 767 s, run side by side with that
`make signoff`.
The design is one flat level, so flat timing across a hierarchy does not
apply. `EVALUATOR_COUNT` is 3.

Releases 2.0 and 1.2 stay signed off as the runs `release20_signoff` and
`release12_signoff` recorded them. Their layouts rebuild from their frozen
trees byte for byte (`make release20`, `make release12`), and their
configurations `signoff/daleth_bvh_1g1.toml` and `signoff/daleth_bvh.toml`
read them there. The bench in `tb/` is release 1.2's, which every release
passes, and `tb/pending` is the one pending list of all of them.

These are open or rest on estimates:

- A hazard of release 1.0 to 1.2 stays as it was (G3): `hresetn` falling
  alone in the one clk cycle in which a command toggle arrives relies on about
  100 ps of clear-to-output delay that no timing check covers. A fix changes
  the register reset of the command fields, a function change, which the
  releases since 1.2 leave as it is.
- The power was not estimated at placement. The sign-off command's power
  check extracts parasitics from routed wires and stopped on the placed layout
  with "extraction found no routed net", so the plan was judged on the routed
  trial instead, which the flow reaches in about four minutes.
- The macro gates' saving rests on the views' 1.345 pJ per clock edge, charged
  whether or not the macro is enabled. A compiled SRAM that gates its own clock
  inside would draw less without the gates and save less with them.
- The gate and its buffer add about 25 ps to each SRAM clock path, and the
  clock-tree stage could not take it back for the instance store banks or the
  bins, so the hold repair placed 1,968 cells against release 2.0's 1,718
  (finding H2).
- The idle-fix simulation makes the completion toggle, not the idle
  synchronizer, resolve one hclk edge late. With the idle synchronizer late
  the RTL and both halves removed pass alike, because a late idle level only
  delays busy, so that order can't tell the halves apart.
- Line coverage is 98.3% because the reset guards' restart branches are
  reached only from a random start, which the sign-off runs don't use.
- One mutant of the sign-off draw survives: the refit clock gate's enable
  stuck at 1, which changes only power. The top's assertions catch it in every
  RTL bench run, but the sign-off mutants run without assertions. The draw
  holds no mutant of an SRAM gate, since the sign-off command sets aside those
  that change only a RAM's idle pins. `make check-gates` fails on a gate left
  open and on one that closes wrongly.
- The SRAM macros have typical-only timing and power views, so every figure
  that depends on them carries a 10% derate and is an estimate. The worst hold
  path at FF is an SRAM input at +8.7 ps.
- The kit has no LVS deck or antenna rules. The sign-off command traces the
  GDS's metal to every pin and checks no devices, and the DRC deck covers a
  sample of the die's windows.
- The kit's Liberty views hold no decap cell, so the sign-off power leaves the
  decaps out. Their leakage comes from `checks/decap_fill.py`, which runs the
  kit's extracted cell netlists in ngspice.
- The read-back of the hand-off times the models in OpenSTA, reads the GDS
  only by checksum, and leaves the shift mode, which the models do not hold,
  to flat timing.
- The sweep latency is checked by a probe bound into a copy of the RTL in
  `make checks`, not by the sign-off bench, which may not look inside the
  design.
- The sheet bounds only the 64-instance rebuild. A BUILD of 512 or a REFIT
  rebuild of more than 64 instances holds `update_ready` low for longer; the
  specification gives the worst case by root count, and STATUS[5] tells
  software which operations did.

## Building and testing

You need the sign-off command `signoff`, Verilator, Python 3, `patch` and the
team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step each one runs.
`tools/` holds all that names them. The ASAP7 kit comes from the installed
flow in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, coverage and mutant checks, the model's tests, the project checks on their bad inputs, the release 2.1 flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check, release 2.0 from its frozen tree with its checksums, then the release 2.1 layout with the sign-off frozen check against release 2.0; releases 1.1 and 1.2 are left to `make signoff`, because no landing at the root can change their frozen tree and CI must stay near 20 minutes |
| `make place` | release 2.1 through placement: synthesis, floorplan with the spare grid, scan, placement |
| `make final` | the release 2.1 layout: clock trees, routing with the decap fill, the post-route ECO and final views, spare map, GDS and pictures |
| `make base` | release 1.1 from the frozen tree under `releases/1.2/`, checked against the signed-off DEF checksum |
| `make release12` | release 1.1, then release 1.2's sources, reference netlist and metal-only ECO from the same tree, checked against the signed-off DEF and GDS checksums |
| `make release20` | release 2.0 from the frozen tree under `releases/2.0/`, checked against the signed-off DEF and GDS checksums |
| `make bench` | every bench run of release 2.1 in Verilator |
| `make checks` | the project's own checks: scan shift, four-state reset on the RTL, synthesized and final netlists, the idle fix with a late-resolving synchronizer, the SRAM clock gates over the workload, SLVT share, slice registers on the final layout, sweep latency, starting utilization, floorplan and scan targets, spare cells and decap fill |
| `make report-units`, `make grid-estimate`, `make report-hold` | worst slack by unit at placement, the placed drop estimate beside release 1.1's, and the hold cells of each stage beside release 1.1's |
| `make report-power`, `make report-duty` | a sign-off run's power by group, unit and macro (`POWER_RUN=` names the run's folder), and each SRAM clock pin's edges and accesses over the workload on the RTL |
| `make handoff` | the final layout if needed, and the views for chip integration gathered under `build/release21/handoff/` with a manifest |
| `make readback` | the hand-off read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the project checks |
| `make cases` | the test cases, written by the reference model into `tests/cases/release12` |
| `make equiv` | equivalence of the placed release 2.1 netlist, scan included, with the RTL |

Each stage keeps its database under `build/release21/` (the older releases
where the table above gives) and is redone only
when the content of its inputs changes. `build/` may be a link to a cache
folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 2.1, one module a file; `sim/` holds the macro models |
| `releases/1.2/` | the frozen tree of releases 1.1 and 1.2, with the release 1.2 patch and change list in `eco/` |
| `releases/2.0/` | the frozen tree of release 2.0 |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs written by the project, those of release 1.2 in `release12/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pins, grid, scan, placement, slice placement, clock tree, routing, ECO and hand-off scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configurations of releases 2.1 (`daleth_bvh_1g1_lp.toml`), 2.0 (`daleth_bvh_1g1.toml`) and 1.2 (`daleth_bvh.toml`) and their locked limits; the pending list is `tb/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and the review table |
| `tools/` | everything that names the team's tools |
