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
macros, a 131-bit record and a larger outline.

<img src="doc/images/release50_floorplan.png" alt="Floorplan of release 5.0" width="500">

The picture is release 5.0's layout (run `release50_record`) without wires.
The fourteen store SRAMs stand along the south edge, the bins of the SAH sweep
near the north edge over the yellow slice register rows, and the red marks are
spare cells.

## Releases

| Release | What it is | clk, hclk | Die (um) | Status, sign-off run | Layout sources | DEF, GDS SHA-256 |
|---|---|---|---|---|---|---|
| 5.0 | the large-scene derivative `daleth_bvh_large`: release 4.1's function for up to 1,024 instances, seventeen macros, laid out anew | 1.2 GHz, 300 MHz | 249.75 x 167.94 | signed off, `release50_signoff`, and `make signoff` exits 0 on a fresh clone | 50b9e93 | 396589c5, 67ce6dc8 |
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

## Targets of release 5.0

Release 5.0 keeps release 4.1's clocks, modes and constraints, and holds
every target of the sheet at 1,024 instances under the limits
`signoff/daleth_bvh_large.limits.toml`. The 5.0 column comes from run
`release50_record` and the project checks on its layout, the 4.1 column from
run `release41_signoff`. Figures that rest on the SRAMs' typical-only views
(power, and hold and setup on SRAM pins) are estimates.

| Target | Limit | 5.0 | 4.1 |
|---|---|---|---|
| die, core | 5.0: at most 42,000 um2; 4.1: 25,000 um2; 3:2, long edge north | 249.75 x 167.94 um (41,943.0 um2), core 245.43 x 163.62 um | 192.24 x 129.60 um (24,914 um2) |
| starting utilization, standard-cell density | 60.8% (5.0) | 60.83%; 38.7% of the rows outside macros and halos | 67.0%; 53.0% |
| cells, macros | about 50,000 (5.0) | 51,037 after synthesis, 56,772 placed; 17 | 44,766; 10 |
| pins | the sheet's edges and north order | 241 north pins in order, 1.018 um apart on M5 | 237 |
| power on the workload at TT, leakage | 5.0: at most 69 mW; 4.1: 56 mW | 62.50 mW, 2.31 mW | 44.22 mW, 1.39 mW |
| clk setup at SS, 5% OCV, 30 ps uncertainty | 1.2 GHz, slack >= 0 | +46.0 ps | +33.3 ps |
| hold at SS and FF, shift setup at SS | slack >= 0; 100 MHz | +22.6 ps, +8.9 ps; +771 ps | +11.3 ps, +9.0 ps; +768 ps |
| crossings and asynchronous inputs | one clk period, 0.833 ns | met | met |
| synchronizer settling at SS, failure rate | each first stage's minimum, 430 ps for `command_valid`; four copies at 1,000 years | 569.4 ps for `command_valid`, 735.9 ps or more elsewhere; 7.7e8 years | 489.9 ps, 735.6 ps; 1.47e7 years |
| `hresetn` alone during a command's transfer | no command started with other fields | met, 7,008 trials | met, 7,056 trials |
| command field rules, release tail REFIT | each part needed; 0.833 and 0.909 ns | met, 3 of 3 mutants caught; 6 of 6 | the same |
| north-edge ports, AHB ports | 400 ps in and out; 2.2 ns | met, port skew 29.6 ps | met, 16.2 ps |
| full refit, 64-instance rebuild, full BUILD, sweep latency | 2,200 (5.0) or 1,100 (4.1), 4,000 and 12 cycles | 2,086, 2,021, 42,318 for 1,024, and 12 | 1,056, 2,007, 20,120 for 512, and 12 |
| SLVT share | at most 32% of cells | 10.1% | 11.0% |
| static IR drop per rail | 2% | 0.51% VDD, 0.56% VSS | 0.54%, 0.76% |
| slice registers, scan | within 2 um; 8 balanced chains | 0.000 um; 1,409 to 1,410 flops | 0.000 um; 1,234 to 1,235 |
| spares, decap fill | the reach rules; no plain filler run where a decap fits | 1,298 cells, 13 of 13 rules; 62,350 decaps | 857 cells; 34,847 decaps |
| routing | signals M1 to M7, supplies to M9 | 0 open, 0 DRC markers, no overflow before detailed routing | the same |
| equivalence, bench, coverage, mutants | proved; every run, 90%, 85%, 70% | proved; 12 of 12, 98.3%, 97.7%, 27 of 30 and 18 of 20 | proved; every run, 98.3%, 97.7%, 29 of 30 |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic | every port group within | the same |
| clock tree, hold cells | none | skew 49.6 ps, insertion 323 ps SS, 190 ps FF; 765 cells | 38.0 ps, 292 ps; 716 cells |

## What stays open

- Release 5.0 has 765 hold cells, 49 more than release 4.1's 716. Their
  chains end on 496 scan inputs, because the chains are stitched by place
  before the tree and the tree's skew is 49.6 ps over the larger die (38.0 ps
  in release 4.1). Reordering the chains by clock leaf after the tree stage
  was not tried (run record *Release 5.0 sign-off*).
- The flow's stage reports list only the `clk` and `hclk` path groups, so the
  crossing and reset bounds show only in sign-off (review finding L50-2).
- Hold at FF is +8.9 ps on instance bank 0's `wd_in[37]`, under the repair's
  10 ps margin, and rests on the SRAM's typical view (L50-3).
- Release 5.0's mutant draw leaves five survivors. Four change no output
  (the SAH core's `busy` held high, the z bin macro's read enable held high at
  its pin, and two changes of the link store's read register in cycles where
  nothing reads it), and the partitioner's `left_stall` held low only ends a
  partition a cycle early, which no check of the specification's cycle
  estimates can see.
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
- The race check takes one set of delays a corner without OCV, and releases 4.1
  and 5.0 ran it at 0.833 ns only.
- The field rules and the sweep latency probe are bound into copies of the
  bench and RTL, because the sign-off bench may not look inside the design.
  `refused_tail_refit` runs in `make check-tail-refit`, not in sign-off's
  bench, whose list already holds its twelve runs.
- Release 4.1's mutant draw leaves the refit gate's enable stuck at 1 alive.
  `make check-gates` catches it, and also a rebuild gate held open.
- Release 4.1's VSS drop is 0.76% from 6 VSS bumps on the assumed 50 um
  grid, and its hold at FF +9.0 ps, at the repair's margin.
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
| `make ci` | the test command that CI runs through `.ci/run`: the sign-off command's lock, design, bench, coverage and mutant checks on release 5.0 and its lock, design and bench checks on release 4.1's frozen sources at 512 instances, the model's tests, every check on its bad input but the race check, the release tail REFIT at both clk periods, release 5.0's layout through placement with the placement checks, the early sign-off run, the floorplan and utilization checks, and the placed netlist's equivalence with the RTL (13 steps; 828 s on a fresh clone of a157dee with an empty build folder and HOME) |
| `make place`, `make groute`, `make final` | release 5.0's layout through placement (synthesis, floorplan with the pins, the power grid and the spare grid, scan, placement and the slice registers), then through the clock trees and global routing with their repairs, then detailed routing, the scripted post-route ECO (`flow/eco_items.txt`), the final views, timing models one corner a session, GDS and pictures; `make pictures-groute` draws placement, global route and its congestion |
| `make bench`, `make cases` | every bench run in Verilator, and the test cases written by the reference model into `tests/cases/release12` |
| `make checks` | the project's own checks: the shift-mode crossing ends without a hold check (each a scan flop's D pin or a synchronizer's first stage), scan shift on the final netlist, four-state reset on the RTL, synthesized and final netlists, the idle fix with a late-resolving synchronizer, the SRAM, refit and rebuild clock gates over the workload, SLVT share, slice registers on the final layout, sweep latency, starting utilization, outline, floorplan and scan targets, spare cells, decap fill, the reset race at gate level, the command field rules and the release tail REFIT |
| `make check-race`, `make check-fields`, `make check-tail-refit` | the reset race of the command crossing on the final netlist with each corner's routed delays, the command field rules bound into the bench with the fix's parts undone, and the REFIT of the release tail at 0.833 and 0.909 ns |
| `make check-selftest`, `make check-selftest-cases` | every check on its bad input, the race check on release 2.1's layout included, and all but that one, as CI runs them |
| `make report-mtbf` | the resolution time constants of the synchronizer flops at SS and TT from transistor-level simulation, and each first stage's failure rate from its settling time, failing under the goal |
| `make report-settle` (fails under a stage's minimum), `report-units`, `grid-estimate`, `report-hold`, `report-power`, `report-duty` | the time each synchronizer's first stage and `command_valid` leave their next stage to settle at SS and FF, worst slack by unit at placement, the placed drop estimate and the hold cells of each stage beside release 1.1's, a sign-off run's power by group, unit and macro (`POWER_RUN=` names the run's folder), and each SRAM clock pin's edges and accesses over the workload on the RTL |
| `make handoff`, `make readback` | the final layout if needed and the views for chip integration, gathered with a manifest, the spare map and the pin table among them, then read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make equiv` | equivalence of the final netlist, scan included, with the RTL (`EQUIV_STAGE=3_place`: the placed netlist); each frozen tree's own `make equiv` proves its release |
| `make base`, `make release12`, `make release20`, `make release21`, `make release22`, `make release30`, `make release40`, `make release41`, `make release50` | the kept releases, each from its frozen tree (release 5.0 from the root) and checked against its signed-off checksums |
| `make release41-checks`, `release41-selftest`, `release41-handoff`, `release41-readback` | release 4.1's project checks, self-test, hand-off and read-back, run in its frozen tree on its layout |
| `make signoff` | every kept release from a clean checkout, then the whole sign-off run of releases 4.1 and 5.0, their project checks, release 5.0's settling and failure-rate reports, equivalence and read-back, and both self-tests |

Each stage is redone only when the content of its inputs changes. `build/`
may be a link to a cache folder.

On a fresh clone of commit 0765530, with an empty build folder and an empty
HOME, `make signoff` exited 0 in 7,461 s (124 minutes at eight threads, beside
the release run and CI). It rebuilt releases 1.1 to 4.0, each with its DEF and
GDS checksums OK, release 4.1 byte for byte (DEF c22db84f, GDS 9e147122) and
release 5.0 byte for byte (DEF 396589c5, GDS 67ce6dc8). Sign-off passed 29
checks for release 4.1 and 28 for release 5.0, with the figures of their
records (the clone has no locked files beside it, so `lock` was not applicable
there). Every project check of both releases passed, release 5.0's settling
report, failure rate (7.7e8 years), equivalence and read-back passed, and the
self-tests saw 22 and 24 checks fail on their bad inputs. Release 5.0 is
signed off on that run and on `release50_signoff`, release 4.1 on it and on
`release41_signoff`. Releases 4.0 and 4.1 build from the frozen tree
`releases/4.1`, release 5.0 from the root.

## Repository

| Release | Tree | Built by | Results |
|---|---|---|---|
| 5.0 | the root | `make release50` | `build/release50/` |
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
