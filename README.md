# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances, whose
boxes stream in on the north edge at one a cycle. On a command over AHB-Lite
it refits the tree bottom-up with exact half surface areas, flags the nodes
that have grown past a programmed ratio, rebuilds every topmost flagged
subtree in place with a binned surface-area heuristic, and sends each node it
writes to the traversal unit as a 128-bit record. The block is hardened flat
on ASAP7 (SS at 0.63 V and 100 C), with about 44,000 cells before scan and ten
SRAM macros. Release 5.0, the large-scene derivative `daleth_bvh_large`, is the
same RTL with the instance count set to 1,024: about 51,000 cells, seventeen
macros, a 131-bit record and a larger outline. It is laid out through global
routing so far.

<img src="doc/images/release41_floorplan.png" alt="Floorplan of release 4.1" width="400">

The picture is release 4.1's layout (run `release41_signoff`) without wires.
The SRAMs stand along the south edge, the bins of the SAH sweep near the north
edge over the yellow slice register rows, and the red marks are spare cells.

## Releases

| Release | What it is | clk, hclk | Die (um) | Status, sign-off run | Layout sources | DEF, GDS SHA-256 |
|---|---|---|---|---|---|---|
| 5.0 | the large-scene derivative `daleth_bvh_large`: release 4.1's function for up to 1,024 instances, seventeen macros, laid out anew | 1.2 GHz, 300 MHz | 249.75 x 167.94 | laid out through global route, `release50_trials`: +18.9 ps after the tree stage, +23.6 ps at global route, no overflow; detailed routing and sign-off open | 3ab481c | not routed |
| 4.1 | release 4.0 with an ECO that gives `command_valid` its settling time, and the bench mended for the release tail | 1.2 GHz, 300 MHz | 192.24 x 129.60 | signed off, `release41_signoff`, and `make signoff` exits 0 on a fresh clone | e590785 | c22db84f, 9e147122 |
| 4.0 | the 1.2 GHz grade: release 3.0's function, outline and pins | 1.2 GHz, 300 MHz | 192.24 x 129.60 | `SIGNOFF PASS` in `release40_signoff`; one project check missed on the bench of its time, so not signed off in full | 4554206 | be603607, 0027ba72 |
| 3.0 | the compact derivative: release 2.2's function laid out anew in a 3:2 outline | 1.1 GHz, 275 MHz | 192.24 x 129.60 | signed off, `release30_signoff` | 94956a2 | e534e86d, a9457fe1 |
| 2.2 | release 2.1 with a metal-only ECO on the command fields under `hresetn` | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release22_signoff` | ce3489f | d38cfa2e, c14ce921 |
| 2.1 | the 1.1 GHz grade at lower power, with gated SRAM clocks | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release21_signoff` | 3a2f0a3 | da9465d6, 044fa61a |
| 2.0 | the 1.1 GHz grade: release 1.2's function, outline and pins | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release20_signoff` | 4569a26 | 974c1f37, 35065701 |
| 1.2 | release 1.1 with a metal-only ECO: STATUS[5] and the idle fix | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release12_signoff` | 7642a6e | 84083763, 90d7dceb |
| 1.1 | all layers: spare cells, decap fill, post-route hold ECO | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release11_signoff` | 7e86952 | e7ca0133, not recorded |
| 1.0 | first release | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release_signoff` | 0e5c53a | not recorded |

The [release notes](doc/release_notes.rst) give each release's ID, figures
and open items, and the [table of runs](runs/runs.rst) links every run record.

## Release 5.0 so far

Release 5.0 keeps release 4.1's clocks, modes, constraints and every target
of the sheet at 1,024 instances. Its limits are
`signoff/daleth_bvh_large.limits.toml`. The layout column comes from run
`release50_trials` (trial C, the layout that `make groute` builds), the
function column from the sign-off bench, coverage and mutants on the RTL. No
sign-off run has judged the layout yet, so every layout figure is the flow's
own, on the SRAMs' typical views.

| Target | Limit | 5.0 | 4.1 |
|---|---|---|---|
| die, core | at most 42,000 um2, 3:2, long edge north | 249.75 x 167.94 um (41,943.0 um2), core 245.43 x 163.62 um | 192.24 x 129.60 um (24,914 um2) |
| starting utilization | the specification's, 60.8% | 60.82% placed | 67.0% |
| cells, macros | about 50,000; seventeen | 51,037 after synthesis; 17 | 44,766; 10 |
| north pins | 241 in the sheet's order | 241 in order, 1.018 um apart on M5 | 237 |
| clk setup at SS, 5% OCV, 30 ps uncertainty | within -42 ps after the tree stage's repair and at global route | +18.9 ps and +23.6 ps, TNS 0 (-69.9 ps placed before repair) | +33.3 ps final |
| hold at SS and FF | slack >= 0 | +21.9 ps, +10.0 ps at global route, 1,353 hold cells | +11.3 ps, +9.0 ps final, 716 cells |
| overflow at global route | none | none | none |
| settling of `command_valid` | 430 ps, bound at 403 ps | +55.0 ps on the bound at global route | +29.9 ps final |
| full refit, 64-instance rebuild | 2,200 and 4,000 cycles | 2,086 and 2,021 (`test=workload` at 1,024) | 1,056 and 2,007 at 512 |
| BUILD of 1,024 | none | 42,318 cycles | 20,120 for 512 |
| SLVT share | at most 32% | 12.6% at global route | 11.0% |
| equivalence | proved | placed netlist EQUIVALENT to the RTL; RTL at 512 EQUIVALENT to release 4.1's final netlist (`make equiv-release41`) | proved |
| bench, coverage, mutants | every run; 90%, 90%; 26 of 30 and 14 of 20 | 12 of 12 runs at each size; 98.3%, 97.7%; 27 of 30 and 18 of 20 | every run; 98.3%, 97.7%; 29 of 30 |
| power on the workload at TT, IR drop, routing, DRC, LVS, timing models | 69 mW; 2%; M1 to M7 | not run (detailed routing is the next step) | 44.2 mW; 0.54%, 0.76% |

## Targets of release 4.1

Release 4.1 runs clk at 1.2 GHz (0.833 ns) and hclk at 300 MHz (3.333 ns) in
release 3.0's outline and pins, as release 4.0 does. The limits are
`signoff/daleth_bvh_compact_1g2.limits.toml`. The 4.1 column comes from run
`release41_signoff` and the project checks on its layout, the 4.0 column from
run `release40_signoff`.

| Target | Limit | 4.1 | 4.0 |
|---|---|---|---|
| die | at most 25,000 um2, 3:2, long edge north | 24,914 um2, release 3.0's outline | 24,914 um2 |
| frozen against the start | release 4.0's ports, pins, pin order and outline | 0 changes; 2 cells added, 18 resized, 8 moved | 0 changes to release 3.0's |
| power on the workload, TT | at most 56 mW | 44.2 mW (estimate) | 44.2 mW |
| clk setup at SS, 5% OCV, 30 ps uncertainty | 1.2 GHz, slack >= 0 | +33.3 ps, on the settling bound | +42.9 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +11.3 ps SS, +9.0 ps FF | +14.9 ps, +8.9 ps |
| hclk, shift mode | 300 MHz; 100 MHz | met, shift +768 ps | met, +769 ps |
| crossings and asynchronous inputs | one clk period, 0.833 ns | met | met |
| synchronizer settling at SS | each first stage's minimum, 430 ps for `command_valid` | 489.9 ps for `command_valid`, 735.6 ps or more elsewhere | 279.6 ps, not bounded |
| synchronizer failure rate at SS | four copies at 1,000 years or more | 1.47e7 years | 8.07 years |
| `hresetn` alone during a command's transfer | no command started with fields other than those written | met, 7,056 trials | met, 6,960 trials |
| command field rules, release tail REFIT | each part needed; engine rule met at 0.833 and 0.909 ns | met, mutants caught | one release run failed |
| north-edge ports, AHB ports | 400 ps in and out; 2.2 ns | met, port skew 16.2 ps | met, 16.1 ps |
| full refit of 512 instances, 64-instance rebuild, sweep latency | 1,100, 4,000 and 12 cycles | 1,056, 2,007 and 12 | the same |
| SLVT share | at most 32% of cells | 11.0% | 11.0% |
| static IR drop per rail | 2% | 0.54% VDD, 0.76% VSS (estimate) | 0.54%, 0.77% |
| slice registers, scan | within 2 um; 8 balanced chains | 0.000 um; 1,234 to 1,235 flops | the same |
| routing | signals M1 to M7, supplies to M9 | 0 open, 0 DRC markers | the same |
| equivalence, bench, coverage, mutants | proved; every run, 90%, 85%, 70% | proved; every run, 98.3%, 97.7%, 29 of 30 | the same |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic | every port group within | the same |
| clock tree, hold cells | none | skew 38.0 ps, insertion 292 ps SS; 716 cells | the same |

## What stays open

- Release 5.0 is laid out through global routing only (run
  `release50_trials`). Detailed routing, the post-route ECO, the final views
  and its sign-off, drop and power are still to run. Four of its seventeen
  macro clocks lead the registers' mean by less than 40 ps at SS (instance
  bank 2 lags by 25.5 ps), so their inputs take hold cells, 1,353 at global
  route against release 4.0's 716 at the end.
- Release 5.0's mutant draw leaves five survivors. Four change no output
  (the SAH core's `busy` held high, the z bin macro's read enable held high at
  its pin, and two changes of the link store's read register in cycles where
  nothing reads it), and the partitioner's `left_stall` held low only ends a
  partition a cycle early, which no check of the specification's cycle
  estimates can see.
- The project's simulator checks take the top, defines and widths from the
  design file. At 1,024 instances they pass on the RTL, the synthesized
  netlist and release 5.0's global-route netlist (8 chains of 11,276 scan
  flops), and each fails its bad input. The race check (`make check-race`)
  needs the final layout and has not yet run on release 5.0.
- The release 5.0 bench runs in 18 s of sign-off's build but about 100 s in
  `flow/bench.py`, which compiles without optimization.
- The release 4.1 review left five low findings uncovered: the engine rule
  checks no read-back for a write that it predicts the registers refuse, an
  open verdict can drop silently under a second reset, only `reset_transfer`
  at 0.833 ns reaches the K1 timing, the registers behind the asynchronously
  asserted hclk reset copies have no settling bound, and `command_valid`'s
  bound also covers its scan path ([design review](doc/design_review.rst),
  L2, L3, L4, L7, L9).
- FF is not characterized for metastability (one master's fit is not
  logarithmic there), and wire load, noise and mismatch rest on the margin of
  the settling derivation.
- The race check takes one set of delays a corner without OCV, and release 4.1
  ran it at 0.833 ns only.
- The field rules and the sweep latency probe are bound into copies of the
  bench and RTL, because the sign-off bench may not look inside the design.
  `refused_tail_refit` runs in `make check-tail-refit`, not in sign-off's
  bench, whose list already holds its twelve runs.
- The sign-off mutant draw leaves the refit gate's enable stuck at 1 alive.
  `make check-gates` catches it, and also a rebuild gate held open.
- VSS drop is 0.76% from 6 VSS bumps on the assumed 50 um grid, and hold at
  FF is +9.0 ps, at the repair's margin.
- The SRAMs have typical-only views, so every figure that rests on them
  carries a 10% derate and is an estimate.
- The kit has no LVS deck, antenna rules or decap Liberty view. The DRC deck
  samples the die's windows, and the sign-off power leaves out the decaps.
- The idle-fix simulation resolves the completion toggle late, not the idle
  synchronizer, so that order can't tell the fix's halves apart.
- Line coverage is 98.3%, as the reset guards' restarts need a random start.
- Release 1.2's ECO database gets no answer from the equivalence checker, and
  sign-off's equiv check stays its proof. Release 3.0's frozen tree keeps its
  signed-off timing models, with the `hwdata[9]` read-back miss, and release
  2.2's design file lists full paths.

## Building and testing

You need the sign-off command `signoff`, Verilator, Python 3 with pytest,
ngspice, OpenROAD with OpenSTA, KLayout's Python module, Tcl, `patch`, the
ASAP7 kit of the installed flow in `$FLOW_HOME`, and the team's synthesis,
layout, simulation and equivalence tools. [tools/README.rst](tools/README.rst)
gives those four with their versions and the step that each one runs, and
`tools/` holds all that names them. A release is signed off only when the
whole run of `signoff` with `--release` ends `SIGNOFF PASS` and the project
checks pass. Until then each miss stands in `tb/pending` with its figure.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs through `.ci/run`: the sign-off command's lock, design, bench, coverage and mutant checks on release 5.0 and its lock, design and bench checks on release 4.1's frozen sources at 512 instances, the model's tests, every check on its bad input but the race check, the release tail REFIT at both clk periods, release 5.0's layout through placement with the placement checks, the early sign-off run, the floorplan and utilization checks, and the placed netlist's equivalence with the RTL (13 steps; 752 s on a fresh clone of faf1c21 with an empty build folder and HOME) |
| `make place`, `make groute`, `make pictures-groute` | release 5.0's layout through placement (synthesis, floorplan with the pins, the power grid and the spare grid, scan, placement and the slice registers), then through the clock trees and global routing with their repairs, and the pictures of placement, global route and its congestion; `make route`, `make eco` and `make final` follow for the detailed routing, the post-route ECO and the views |
| `make bench`, `make cases` | every bench run in Verilator, and the test cases written by the reference model into `tests/cases/release12` |
| `make checks` | the project's own checks: scan shift on the final netlist, four-state reset on the RTL, synthesized and final netlists, the idle fix with a late-resolving synchronizer, the SRAM, refit and rebuild clock gates over the workload, SLVT share, slice registers on the final layout, sweep latency, starting utilization, outline, floorplan and scan targets, spare cells, decap fill, the reset race at gate level, the command field rules and the release tail REFIT |
| `make check-race`, `make check-fields`, `make check-tail-refit` | the reset race of the command crossing on the final netlist with each corner's routed delays, the command field rules bound into the bench with the fix's parts undone, and the REFIT of the release tail at 0.833 and 0.909 ns |
| `make check-selftest`, `make check-selftest-cases` | every check on its bad input, the race check on release 2.1's layout included, and all but that one, as CI runs them |
| `make report-mtbf` | the resolution time constants of the synchronizer flops at SS and TT from transistor-level simulation, and each first stage's failure rate from its settling time, failing under the goal |
| `make report-settle` (fails under a stage's minimum), `report-units`, `grid-estimate`, `report-hold`, `report-power`, `report-duty` | the time each synchronizer's first stage and `command_valid` leave their next stage to settle at SS and FF, worst slack by unit at placement, the placed drop estimate and the hold cells of each stage beside release 1.1's, a sign-off run's power by group, unit and macro (`POWER_RUN=` names the run's folder), and each SRAM clock pin's edges and accesses over the workload on the RTL |
| `make handoff`, `make readback` | the final layout if needed and the views for chip integration, gathered with a manifest, the spare map and the pin table among them, then read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make equiv` | equivalence of the final netlist, scan included, with the RTL (`EQUIV_STAGE=3_place`: the placed netlist); each frozen tree's own `make equiv` proves its release |
| `make base`, `make release12`, `make release20`, `make release21`, `make release22`, `make release30`, `make release40`, `make release41` | the kept releases, each from its frozen tree and checked against its signed-off checksums |
| `make release41-checks`, `release41-selftest`, `release41-handoff`, `release41-readback` | release 4.1's project checks, self-test, hand-off and read-back, run in its frozen tree on its layout |
| `make signoff` | every kept release from a clean checkout, then release 4.1's whole sign-off run, its project checks and its self-test |

Each stage is redone only when the content of its inputs changes. `build/`
may be a link to a cache folder.

On a fresh clone of commit 678c2cf, with an empty build folder and an empty
HOME, `make signoff` exited 0 in 4,159 s (69 minutes at eight threads, beside
the release run and CI). It rebuilt release 4.0 and releases 1.1 to 3.0, each
with its DEF and GDS checksums OK, and release 4.1 byte for byte (DEF
c22db84f, GDS 9e147122). Sign-off passed 29 checks with the figures of
`release41_signoff` (the clone has no locked files beside it, so `lock` was not
applicable there), every project check passed, and the self-test saw all 22
checks fail on their bad inputs. Release 4.1 is signed off on that run and on
`release41_signoff`. CI (`bash .ci/run` on a fresh clone of 699a23b) passed its
9 steps in 698 s then, and on a fresh clone of faf1c21, with release 5.0's
steps, 13 of 13 in 752 s.

Releases 4.0 and 4.1 have since moved into the frozen tree `releases/4.1`
(commit 072d115). From that tree, an empty build folder rebuilt release 3.0,
4.0 and 4.1 with every checksum OK (release 4.1 byte for byte), and release
4.1's read-back, project checks and self-test (22 of 22) passed. `make
signoff` as a whole has not been run on a fresh clone since 678c2cf.

## Repository

| Release | Tree | Built by | Results |
|---|---|---|---|
| 4.1 | `releases/4.1/` | `make release41` | `build/release41/` |
| 4.0 | `releases/4.1/` | `make release40` | `build/release40/` |
| 3.0 | `releases/3.0/` | `make release30` | `build/release30/` |
| 2.1, 2.2 | `releases/2.2/` | `make release21`, `make release22` | `build/release21/`, `build/release22/` |
| 2.0 | `releases/2.0/` | `make release20` | `build/release20/` |
| 1.1, 1.2 | `releases/1.2/` | `make base`, `make release12` | `build/daleth_bvh/`, `build/release12/` |

| Folder | Contents |
|---|---|
| `rtl/`, `sim/`, `constraints/` | the RTL, one module a file, the macro models, and SDC for the modes `func` and `shift`, with the settling bounds read after `func` |
| `tb/`, `model/`, `tests/cases/` | the self-checking top-level testbench, the bit-exact reference model with the case generator, and the test inputs written by the project |
| `flow/`, `checks/` | floorplan, pins, grid, scan, placement, slice placement, clock tree, routing, ECO and hand-off scripts, and the project's own checks |
| `signoff/`, `runs/` | the sign-off configuration of each release with its locked limits, and the table of runs with a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `tools/` | everything that names the team's tools |
