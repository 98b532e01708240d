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
macros, a 131-bit record and a larger outline. Release 5.1 is release 5.0 with
an ECO on its final layout and the open findings of the design reviews closed.
Releases 5.2 and 4.2, the 1,024- and 512-instance macros delivered now, are
releases 5.1 and 4.1 with a metal-only ECO each, which sets engine_reset for an
`rst_n` that falls just after `hresetn` releases the registers and moves the
ID's revision to 0x52 and 0x42.

<img src="doc/images/release52_floorplan.png" alt="Floorplan of release 5.2" width="500">

The picture is release 5.2's layout (run `release52_signoff`) without wires.
The fourteen store SRAMs stand along the south edge, the bins of the SAH sweep
near the north edge over the yellow slice register rows, and the red marks are
spare cells.

## Releases

| Release | What it is | clk, hclk | Die (um) | Status, sign-off run | Layout sources | DEF, GDS SHA-256 |
|---|---|---|---|---|---|---|
| 5.2 | release 5.1 with a metal-only ECO: engine_reset set for an `rst_n` that falls after the registers leave `hresetn`, revision 0x52 | 1.2 GHz, 300 MHz | 249.75 x 167.94 | not signed off: `SIGNOFF PASS` in `release52_signoff` and `make signoff` exits 0 on a fresh clone of f96771b, but the sheet's 3:2 die and 54% start are missed and listed | d38e4ca | 43a07ae0, 914b9766 |
| 4.2 | release 4.1 with the same metal-only ECO, revision 0x42 | 1.2 GHz, 300 MHz | 192.24 x 129.60 | not signed off: `SIGNOFF PASS` in `release42_signoff` and the same clean-clone run, but the sheet's 3:2 die and 54% start are missed and listed | 55838f7 | e18b8d37, ab95f3c6 |
| 5.1 | release 5.0 with an ECO on its final layout: seven SRAMs clocked earlier, the registers behind the reset copies and the AHB read outputs given their settling time, full stage reports and the bench's engine rule mended | 1.2 GHz, 300 MHz | 249.75 x 167.94 | signed off, `release51_signoff`, and `make signoff` exits 0 on a fresh clone of 8b93587 | 8275b94 | 7091154d, 0c2c0cbe |
| 5.0 | the large-scene derivative `daleth_bvh_large`: release 4.1's function for up to 1,024 instances, seventeen macros, laid out anew | 1.2 GHz, 300 MHz | 249.75 x 167.94 | signed off, `release50_signoff`, and `make signoff` exits 0 on a fresh clone of 0765530 | 50b9e93 | 396589c5, 67ce6dc8 |
| 4.1 | release 4.0 with an ECO that gives `command_valid` its settling time, and the bench mended for the release tail | 1.2 GHz, 300 MHz | 192.24 x 129.60 | signed off, `release41_signoff`, and `make signoff` exits 0 on a fresh clone | e590785 | c22db84f, 9e147122 |
| 4.0 | the 1.2 GHz grade: release 3.0's function, outline and pins | 1.2 GHz, 300 MHz | 192.24 x 129.60 | `SIGNOFF PASS` in `release40_signoff`; one project check missed on the bench of its time, so not signed off in full | 4554206 | be603607, 0027ba72 |
| 3.0 | the compact derivative: release 2.2's function laid out anew around a 3:2 core | 1.1 GHz, 275 MHz | 192.24 x 129.60 | signed off, `release30_signoff` | 94956a2 | e534e86d, a9457fe1 |
| 2.2 | release 2.1 with a metal-only ECO on the command fields under `hresetn` | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release22_signoff` | ce3489f | d38cfa2e, c14ce921 |
| 2.1 | the 1.1 GHz grade at lower power, with gated SRAM clocks | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release21_signoff` | 3a2f0a3 | da9465d6, 044fa61a |
| 2.0 | the 1.1 GHz grade: release 1.2's function, outline and pins | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release20_signoff` | 4569a26 | 974c1f37, 35065701 |
| 1.2 | release 1.1 with a metal-only ECO: STATUS[5] and the idle fix | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release12_signoff` | 7642a6e | 84083763, 90d7dceb |
| 1.1 | all layers: spare cells, decap fill, post-route hold ECO | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release11_signoff` | 7e86952 | e7ca0133, not recorded |
| 1.0 | first release | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release_signoff` | 0e5c53a | not recorded |

No release's die is 3:2 (each is a 3:2 core inside a 2.16 um margin, 1.483 to
1.487 wide for 1 high), and from release 3.0 on the starting utilization
follows from the die-area goal, not the sheet's 54%: "signed off" for releases
1.0 to 5.1 means that the checks of their time passed, and none tested the
die's ratio.

The [release notes](doc/release_notes.rst) give each release's ID, figures
and open items, and the [table of runs](runs/runs.rst) links every run record.

## Targets of release 5.2

Release 5.2 keeps release 5.1's clocks, modes, constraints, outline and pins,
and holds the targets of the sheet at 1,024 instances under the limits
`signoff/daleth_bvh_large.limits.toml`, but for two that it misses: the die is
not 3:2 and the starting utilization is not 54%. Both misses stand in
`tb/pending`, where `make check-floorplan` and `make check-utilization` read
them. The 5.2 column comes from run `release52_signoff` and the project checks
on its layout, the 5.1 column from run `release51_signoff`. Figures that rest on
the SRAMs' typical-only views (power, and hold and setup on SRAM pins) are
estimates.

| Target | Limit | 5.2 | 5.1 |
|---|---|---|---|
| die | at most 42,000 um2; 3:2, long edge north | **missed**: 249.75 x 167.94 um (41,943.0 um2), 1.487 wide for 1 high, because the 2.16 um margin stands round a 3:2 core of 245.43 x 163.62 um | the same |
| starting utilization, standard-cell density | 54% | **missed**: 60.83%, since 54% needs a die of about 47,130 um2, over the 42,000 um2 goal; 38.7% of the rows outside macros and halos | the same |
| cells, macros | about 50,000 | 50,994 after synthesis of release 5.2's RTL, 56,765 placed; 17 | 51,037, 56,765; 17 |
| pins | the sheet's edges and north order | 241 north pins in order, 1.018 um apart on M5 | the same |
| power on the workload at TT, leakage | at most 69 mW | 62.49 mW, 2.31 mW | the same |
| clk setup at SS, 5% OCV, 30 ps uncertainty | 1.2 GHz, slack >= 0 | +46.0 ps | the same |
| hold at SS and FF, shift setup at SS | slack >= 0; 100 MHz | +22.0 ps, +9.3 ps (at a scan input; SRAM inputs +12.0 ps or more); +771 ps | the same |
| engine_reset after `hresetn` | set for an `rst_n` that falls after the edge on which the registers leave reset | met, 20 of 20 rounds | missed, 2 of 20 rounds |
| ID | a revision for a change of function | 0xDB7F_5203 | 0xDB7F_5003 |
| crossings and asynchronous inputs | one clk period, 0.833 ns | met | met |
| synchronizer settling at SS, failure rate | each register's minimum, 430 ps for `command_valid`; four copies at 1,000 years | 569.4 ps for `command_valid`, 735.9 ps or more at the other clk stages, 2,788 ps or more at the 32 hclk registers behind the reset copies; 7.7e8 years | the same |
| `hresetn` alone during a command's transfer | no command started with other fields | met, 6,984 trials | the same |
| command field rules, release tail REFIT | each part needed; 0.833 and 0.909 ns | met, 3 of 3 mutants caught; 6 of 6, each run reaching K1's timing | the same |
| north-edge ports, AHB ports | 400 ps in and out; 2.2 ns | met, port skew 30.5 ps | the same |
| full refit, 64-instance rebuild, full BUILD, sweep latency | 2,200, 4,000 and 12 cycles | 2,086, 2,021, 42,318 for 1,024, and 12 | the same |
| SLVT share | at most 32% of cells | 10.1% | 10.1% |
| static IR drop per rail | 2% | 0.51% VDD, 0.56% VSS | the same |
| slice registers, scan | within 2 um; 8 balanced chains | 0.000 um; 1,409 to 1,410 flops | the same |
| spares, decap fill | the reach rules; no plain filler run where a decap fits | 1,298 cells, one revision tie used, 14 of 14 rules; 62,363 decaps | 1,298, 13 of 13; 62,363 |
| routing | signals M1 to M7, supplies to M9 | 0 open, 0 DRC markers; 4 nets rerouted by the ECO | the same |
| equivalence, bench, coverage, mutants | proved; every run, 90%, 85%, 70% | proved; 12 of 12, 98.3%, 97.7%, 27 of 30 and 18 of 20 | the same |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic | every port group within | the same |
| clock tree, hold cells | none | skew 50.7 ps, insertion 323 ps SS, 190 ps FF; 765 cells | the same |

## Targets of release 4.2

Release 4.2 keeps release 4.1's clocks, modes, constraints, outline and pins
under the limits `signoff/daleth_bvh_compact_1g2.limits.toml`. The 4.2 column
comes from run `release42_signoff` and the project checks in the compact
derivative's tree, the 4.1 column from run `release41_signoff`.

| Target | Limit | 4.2 | 4.1 |
|---|---|---|---|
| die | at most 25,000 um2; 3:2, long edge north | **missed**: 192.24 x 129.60 um (24,914 um2), 1.483 wide for 1 high, round a 3:2 core of 187.92 x 125.28 um | the same |
| starting utilization | 54% | **missed**: 67.04%, since 54% needs a die of about 30,750 um2, over the 25,000 um2 goal | the same |
| power on the workload at TT, leakage | at most 56 mW | 44.22 mW, 1.39 mW | the same |
| clk setup at SS, hold at SS and FF | 1.2 GHz, slack >= 0 | +33.3 ps; +11.3 ps, +9.0 ps | the same |
| engine_reset after `hresetn` | set for an `rst_n` that falls after the edge on which the registers leave reset | met, 20 of 20 rounds | missed, 2 of 20 rounds |
| ID | a revision for a change of function | 0xDB7E_4203 | 0xDB7E_2203 |
| equivalence, coverage, mutants | proved; 90%, 85%, 70% | the final netlist with release 4.2's RTL, and with the root's RTL at 512 instances; 98.3%, 97.6%; 29 of 30 and 20 of 20 | with release 4.1's RTL; the same |
| routing | 0 open, 0 DRC markers | 6 nets rerouted by the ECO, 2 revision ties used, no cell added or moved | the same layout before the ECO |

## What stays open

- Both delivered macros miss two targets of the sheet, which `tb/pending`
  lists with their figures. The die is 1.487 (release 5.2) and 1.483 (release
  4.2) wide for 1 high, not 3:2, because the floorplan makes the core 3:2 and
  adds a 2.16 um margin round it. The starting utilization is 60.83% and
  67.04%, not 54%, which would need about 47,130 and 30,750 um2 of die against
  the locked goals of 42,000 and 25,000 um2. Meeting the ratio needs a new
  layout with new pins, which this round's ECOs did not take.
- The sign-off bench allows twelve runs, so `engine_reset_edges` runs inside
  the run `test=reset_clk`. The bench keeps hclk at four clk periods, so clk
  and hclk both at 2 ns were not simulated; clk periods of 0.5, 0.833, 1.0 and
  5.0 ns were, with seeds 1 to 8.
- `make release50-checks` still holds release 5.0's layout to the derived
  60.8% and the core's ratio, as that release was signed off. The root's
  checks hold the same layout, which release 5.2 keeps, to the sheet.
- Releases 5.0 to 5.2 have 765 hold cells, 49 more than release 4.2's 716.
  Their chains end on 496 scan inputs, because the chains are stitched by
  place before the tree and the tree's skew is 49.6 ps over the larger die
  (38.0 ps in release 4.1). Reordering the chains by clock leaf after the tree
  stage was not tried (run record *Release 5.0 sign-off*).
- Sign-off's least hold at FF is +9.3 ps at the scan input of
  `u_refit_engine.result_box[25]`, under the repair's 10 ps margin, where the
  flow's timer reads 10.05 ps, the same gap between the two extractions that
  release 5.0 had at the SRAM inputs (review finding L51-6). The SRAM inputs
  keep +12.0 ps or more, on the SRAMs' typical views.
- The seven SRAM clock pins that the ECO drives from an ICGx4 switch in 41 to
  42 ps at TT, against 19 to 20 ps before (limit 60 ps). The SRAM views' flat
  setup and hold tables can't charge the slower edge, so the chip must recheck
  those inputs against the real macros' views (L51-5).
- Release 5.2's mutant draw leaves five survivors, as in releases 5.0 and 5.1. Four change no output
  (the SAH core's `busy` held high, the z bin macro's read enable held high at
  its pin, and two changes of the link store's read register in cycles where
  nothing reads it), and the partitioner's `left_stall` held low only ends a
  partition a cycle early, which no check of the specification's cycle
  estimates can see.
- The release 5.0 bench runs in 18 s of sign-off's build but about 100 s in
  `flow/bench.py`, which compiles without optimization.
- FF is not characterized for metastability (one master's fit is not
  logarithmic there), and wire load, noise and mismatch rest on the margin of
  the settling derivation.
- The race check takes one set of delays a corner without OCV, and releases
  4.1 to 5.2 ran it at 0.833 ns only.
- The field rules and the sweep latency probe are bound into copies of the
  bench and RTL, because the sign-off bench may not look inside the design.
- Release 4.2's mutant draw, like release 4.1's, leaves the refit gate's
  enable stuck at 1 alive. `make check-gates` catches it, and also a rebuild
  gate held open.
- Release 4.2's VSS drop is 0.76% from 6 VSS bumps on the assumed 50 um
  grid, and its hold at FF +9.0 ps, under the repair's 10 ps margin.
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
| `make ci` | the test command that CI runs through `.ci/run`: the sign-off command's lock, design, bench, coverage and mutant checks on release 5.2 and its lock, design and bench checks on release 4.2's patched sources at 512 instances, the bench at 512 instances, the model's tests, every check on its bad input that needs no layout, the release tail REFIT at both clk periods, release 5.0's layout through placement in its tree (release 5.2 keeps it) with the placement checks, the early sign-off run, the floorplan and utilization checks against the sheet, and the placed netlist's equivalence with release 5.0's RTL (13 steps; 436 s on a fresh clone of f96771b with an empty build folder and HOME) |
| `make place`, `make groute`, `make final` | release 5.2's layout: the stages through placement and global routing are release 5.0's, built in its tree, release 5.1's ECO on release 5.0's final layout (`flow/lead_eco_items.txt`) runs at the root with `RELEASE=5.1`, and `make final` adds release 5.2's metal-only ECO (`eco/release52_changes.txt`), the final views, timing models one corner a session, GDS and pictures; `make synth` synthesizes release 5.2's RTL as the reference netlist |
| `make bench`, `make cases` | every bench run in Verilator, and the test cases written by the reference model into `tests/cases/release12` |
| `make checks` | the project's own checks: every path group's slack in the ECO's and final stage's reports, the registers behind the asynchronously asserted reset copies, the shift-mode crossing ends without a hold check (each a scan flop's D pin or a synchronizer's first stage), scan shift on the final netlist, four-state reset on the RTL, synthesized and final netlists, the idle fix with a late-resolving synchronizer, the SRAM, refit and rebuild clock gates over the workload, SLVT share, slice registers on the final layout, sweep latency, starting utilization, outline, floorplan and scan targets, spare cells, decap fill, the reset race at gate level, the command field rules, the release tail REFIT and the engine_reset flag across the release of `hresetn` |
| `make check-race`, `make check-fields`, `make check-tail-refit`, `make check-engine-reset` | the reset race of the command crossing on the final netlist with each corner's routed delays, the command field rules bound into the bench with the fix's parts undone, the REFIT of the release tail at 0.833 and 0.909 ns, and `rst_n` alone falling around the hclk edge on which `hresetn` releases the registers |
| `make check-selftest`, `make check-selftest-cases` | every check on its bad input, those that time a layout included (the race check on release 2.1's layout, the stage slack check on release 5.0's, the settling report on release 5.1's), and all but those, as CI runs them |
| `make report-mtbf` | the resolution time constants of the synchronizer flops at SS and TT from transistor-level simulation, and each first stage's failure rate from its settling time, failing under the goal |
| `make report-settle` (fails under a stage's minimum), `report-units`, `grid-estimate`, `report-hold`, `report-power`, `report-duty` | the time each of the forty registers that can go metastable leaves its next stage to settle at SS and FF, with the check that each settling bound covers every functional path and no scan path, worst slack by unit at placement, the placed drop estimate and the hold cells of each stage beside release 1.1's, a sign-off run's power by group, unit and macro (`POWER_RUN=` names the run's folder), and each SRAM clock pin's edges and accesses over the workload on the RTL |
| `make handoff`, `make readback` | the final layout if needed and the views for chip integration, gathered with a manifest, the spare map and the pin table among them, then read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make equiv`, `make equiv-release42`, `make equiv-place` | equivalence of release 5.2's final netlist, scan included, with the RTL, of release 4.2's final netlist with the RTL at 512 instances, and of release 5.0's placed netlist in its tree; each frozen tree's own `make equiv` proves its release |
| `make base`, `make release12`, `make release20`, `make release21`, `make release22`, `make release30`, `make release40`, `make release41`, `make release42`, `make release50`, `make release51`, `make release52` | the kept releases, each from its frozen tree (releases 5.1 and 5.2 from the root, as ECOs on release 5.0 and 5.1, release 4.2 from the compact derivative's tree with `releases/4.1/eco/release42.patch` applied to a copy of its sources) and checked against the checksums of its sign-off run |
| `make release42-checks`, `release42-selftest`, `release42-handoff`, `release42-readback` (and the same for 4.1) | release 4.2's project checks with the slack through its changed pins, settling, failure rate and equivalence, its self-test, hand-off and read-back, run in the compact derivative's tree on its layout |
| `make release50-checks` | release 5.0's project checks, in its frozen tree on its layout |
| `make signoff` | every kept release from a clean checkout, then the whole sign-off run of releases 4.2 and 5.2, their project checks, settling and failure-rate reports and equivalence, release 5.2's read-back, and both self-tests |

Each stage is redone only when the content of its inputs changes. `build/`
may be a link to a cache folder.

On a fresh clone of commit f96771b, with an empty build folder and an empty
HOME, `make signoff` exited 0 in 4,061 s at eight threads. It rebuilt
releases 1.1 to 4.0, each with its DEF and GDS checksums OK, releases 4.1 and
4.2 byte for byte (DEF e18b8d37, GDS ab95f3c6), release 5.0 byte for byte
from its frozen tree and releases 5.1 and 5.2 byte for byte (DEF 43a07ae0,
GDS 914b9766). Sign-off passed 29 checks for each of releases 4.2 and 5.2,
with the figures of their records (the clone has no locked files beside it,
so `lock` was not applicable there). Every project check of both releases
passed or ended `OPEN` on its rows of `tb/pending`, the settling reports,
failure rates (7.7e8 and 1.47e7 years), the three equivalence proofs and
release 5.2's read-back passed, and the self-tests saw 48 and 22 checks fail
on their bad inputs. Releases 5.2 and 4.2 passed the sign-off command on
that run and in `release52_signoff` and `release42_signoff`, but are not
signed off, because their floorplan and utilization checks end `OPEN` on the
listed misses.
Releases 4.0 to 4.2 build from the tree `releases/4.1`, release 5.0 from its
own under `releases/5.0`, and releases 5.1 and 5.2 from the root.

## Repository

| Release | Tree | Built by | Results |
|---|---|---|---|
| 5.2 | the root, as a metal-only ECO on release 5.1 | `make release52` | `build/release52/` |
| 5.1 | the root, as an ECO on release 5.0 | `make release51` | `build/release51/` |
| 5.0 | `releases/5.0/` | `make release50` | `build/release50/` |
| 4.2 | `releases/4.1/`, a metal-only ECO on release 4.1 with its patch applied to a copy of the sources | `make release42` | `build/release42/` |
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
| `eco/` | release 5.2's change list for the metal-only ECO on release 5.1's layout |
| `signoff/`, `runs/` | the sign-off configuration of each release with its locked limits, and the table of runs with a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `tools/` | everything that names the team's tools |
