# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances, whose
boxes stream in on the north edge at one a cycle. On a command over AHB-Lite
it refits the tree bottom-up with exact half surface areas, flags the nodes
that have grown past a programmed ratio, rebuilds every topmost flagged
subtree in place with a binned surface-area heuristic, and sends each node it
writes to the traversal unit as a 128-bit record. The block is hardened flat
on ASAP7 (SS at 0.63 V and 100 C), with about 44,000 cells before scan and ten
SRAM macros.

<img src="doc/images/release40_floorplan.png" alt="Floorplan of release 4.0" width="400">

The picture is release 4.0's layout (run `release40_signoff`) without wires.
The SRAMs stand along the south edge, the bins of the SAH sweep near the north
edge over the yellow slice register rows, and the red marks are spare cells.

## Releases

| Release | What it is | clk, hclk | Die (um) | Status, sign-off run | Layout sources | DEF, GDS SHA-256 |
|---|---|---|---|---|---|---|
| 4.0 | the 1.2 GHz grade: release 3.0's function, outline and pins | 1.2 GHz, 300 MHz | 192.24 x 129.60 | `SIGNOFF PASS` in `release40_signoff`; one project check misses, listed in `tb/pending`, so not signed off in full | 4554206 | be603607, 0027ba72 |
| 3.0 | the compact derivative: release 2.2's function laid out anew in a 3:2 outline | 1.1 GHz, 275 MHz | 192.24 x 129.60 | signed off, `release30_signoff` | 94956a2 | e534e86d, a9457fe1 |
| 2.2 | release 2.1 with a metal-only ECO on the command fields under `hresetn` | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release22_signoff` | ce3489f | d38cfa2e, c14ce921 |
| 2.1 | the 1.1 GHz grade at lower power, with gated SRAM clocks | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release21_signoff` | 3a2f0a3 | da9465d6, 044fa61a |
| 2.0 | the 1.1 GHz grade: release 1.2's function, outline and pins | 1.1 GHz, 275 MHz | 212.49 x 143.10 | signed off, `release20_signoff` | 4569a26 | 974c1f37, 35065701 |
| 1.2 | release 1.1 with a metal-only ECO: STATUS[5] and the idle fix | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release12_signoff` | 7642a6e | 84083763, 90d7dceb |
| 1.1 | all layers: spare cells, decap fill, post-route hold ECO | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release11_signoff` | 7e86952 | e7ca0133, not recorded |
| 1.0 | first release | 1.0 GHz, 250 MHz | 212.49 x 143.10 | signed off, `release_signoff` | 0e5c53a | not recorded |

The [release notes](doc/release_notes.rst) give each release's ID, figures
and open items, and the [table of runs](runs/runs.rst) links every run record.

## Targets of release 4.0

Release 4.0 runs clk at 1.2 GHz (0.833 ns) and hclk at 300 MHz (3.333 ns) in
release 3.0's outline and pins. Every other target of release 3.0 holds. The
limits are `signoff/daleth_bvh_compact_1g2.limits.toml`. The 4.0 column comes
from run `release40_signoff` and the project checks on its layout, the 3.0
column from run `release30_signoff`.

| Target | 4.0 limit | 4.0 | 3.0 |
|---|---|---|---|
| die | at most 25,000 um2, 3:2, long edge north | 24,914 um2, release 3.0's outline | 24,914 um2 |
| frozen against the start | release 3.0's ports, pins, pin order and outline | 0 changes | 0 changes to release 2.2's ports and pin order |
| starting utilization | within a point of 66.7% | 67.04% | 66.85% |
| power on the workload, TT | at most 56 mW | 44.2 mW (estimate) | 40.7 mW |
| clk setup at SS, 5% OCV, 30 ps uncertainty | 1.2 GHz, slack >= 0 | +42.9 ps | +47.6 ps at 1.1 GHz |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +14.9 ps SS, +8.9 ps FF | +21.0 ps SS, +9.2 ps FF |
| hclk, shift mode | 300 MHz; 100 MHz | met, shift +769 ps | met at 275 MHz, shift +835 ps |
| crossings and asynchronous inputs | one clk period, 0.833 ns | met | met at 0.909 ns |
| `hresetn` alone during a command's transfer | no command started with fields other than those written | met, 6,960 trials; 8,232 and 10,896 with clk slowed (`release40_race`) | met, 7,296 trials |
| command field rules, idle fix | each part needed | mutants caught; one release run fails on the locked bench's monitor, see below | met |
| north-edge ports, AHB ports | 400 ps in and out; 2.2 ns | met, port skew 16.1 ps | met, 18.0 ps |
| full refit of 512 instances, 64-instance rebuild, sweep latency | 1,100, 4,000 and 12 cycles | 1,056, 2,007 and 12 | the same |
| SLVT share | at most 32% of cells | 11.0% | 8.6% |
| static IR drop per rail | 2% | 0.54% VDD, 0.77% VSS (estimate) | 0.56%, 0.71% |
| slice registers at their slots | within 2 um | 0.000 um worst | the same |
| scan | 8 balanced chains | 1,234 to 1,235 flops each | the same |
| routing | signals M1 to M7, supplies to M9 | 0 open, 0 DRC markers | the same |
| equivalence with the RTL | proved | proved | proved |
| bench, coverage, mutants | every run, 90%, 85%, 70% | every run, 98.3%, 97.7%, 29 of 30 | the same |
| clock gates, control outputs after reset | every access clocked, none idle; none unknown | met | met |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic | every port group within | one miss at `hwdata[9]` |
| clock tree, hold cells | none | skew 38.0 ps, insertion 292 ps SS; 716 cells | 50.8 ps, 306 ps; 723 |

## What stays open

- `make check-fields` fails one of its three release runs on release 4.0:
  `+test=reset_transfer`, the locked bench's test at its default seed, reports
  `update_ready` low for two cycles while it expects the engine idle. The
  trial's own REFIT ended before the REFIT of the reset's release tail was
  sampled, so the tail REFIT was accepted and then refused by the engine, as
  the specification says; the bench's engine-rule monitor has no hold-off for
  that write. At 0.833 ns 9 of 30 seeds reach that outcome, at 0.909 ns none.
  The bench is locked and the run stays in, so `make checks` fails on it and
  the miss stands in `tb/pending` ([release notes](doc/release_notes.rst),
  Open items of release 4.0; finding K1 of the
  [design review](doc/design_review.rst)).
- `command_valid` leaves its next stages 279.6 ps at SS to settle from
  metastability (459.6 ps in release 3.0), and nothing bounds that time
  (finding K2). `make report-mtbf` simulates the resolution of the three
  synchronizer flop masters from the kit's transistor netlists: at SS
  `command_valid` fails once in 32.3 years per block at a pessimistic 1,000
  `hresetn` falls a second (8.1 years for the chip's four copies; about
  34,000 years per block counting only falls in the cycle that can reach it),
  and every other first stage above 1e9 years. FF is not characterized: one
  master's fit is not logarithmic there. See the integration notes, section
  Failure rate of the synchronizers.
- The race check takes one set of delays a corner without OCV. No trial at
  the periods simulated can break the third condition of the crossing's clock
  bounds.
- The field rules and the sweep latency probe are bound into copies of the
  bench and RTL, because the sign-off bench may not look inside the design.
- The sign-off mutant draw leaves the refit gate's enable stuck at 1 alive.
  `make check-gates` catches it, and also a rebuild gate held open.
- VSS drop is 0.77% from 6 VSS bumps on the assumed 50 um grid, and hold at
  FF is +8.9 ps, at the repair's margin.
- The SRAMs have typical-only views, so every figure that rests on them
  carries a 10% derate and is an estimate. The macro clock gates' saving
  rests on the views' 1.345 pJ a clock edge.
- The kit has no LVS deck, antenna rules or decap Liberty view. The DRC deck
  samples the die's windows, and the sign-off power leaves out the decaps.
- The idle-fix simulation resolves the completion toggle late, not the idle
  synchronizer, so that order can't tell the fix's halves apart.
- Line coverage is 98.3%, as the reset guards' restarts need a random start.
- The sheet bounds only the 64-instance rebuild. STATUS[5] tells software
  when a larger rebuild held `update_ready` low for longer.
- Release 3.0's frozen tree keeps its signed-off timing models, with the
  `hwdata[9]` read-back miss, and release 2.2's design file lists full paths,
  so another checkout path synthesizes its reference netlist again, with the
  same layout.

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
| `make ci` | the test command that CI runs through `.ci/run`: the sign-off command's lock, design, bench, coverage and mutant checks, the model's tests, every check on its bad input but the race check, the root's layout through placement with the placement checks, the early sign-off run and the floorplan check, and the placed netlist's equivalence with the RTL |
| `make place`, `make final` | the root's layout through placement (synthesis, floorplan with the pins and the spare grid, scan, placement and the slice registers), and then whole (clock trees, routing with the decap fill, the post-route ECO and final views, timing models, spare map, GDS and pictures) |
| `make bench`, `make cases` | every bench run in Verilator, and the test cases written by the reference model into `tests/cases/release12` |
| `make checks` | the project's own checks: scan shift on the final netlist, four-state reset on the RTL, synthesized and final netlists, the idle fix with a late-resolving synchronizer, the SRAM, refit and rebuild clock gates over the workload, SLVT share, slice registers on the final layout, sweep latency, starting utilization, outline, floorplan and scan targets, spare cells, decap fill, the reset race at gate level and the command field rules |
| `make check-race`, `make check-fields` | the reset race of the command crossing on the final netlist with each corner's routed delays, and the command field rules bound into the bench with the fix's parts undone |
| `make check-selftest`, `make check-selftest-cases` | every check on its bad input, the race check on release 2.1's layout included, and all but that one, as CI runs them |
| `make report-mtbf` | the resolution time constants of the synchronizer flops at SS and TT from transistor-level simulation, and each first stage's failure rate from its settling time |
| `make report-settle`, `report-units`, `grid-estimate`, `report-hold`, `report-power`, `report-duty` | the time each synchronizer's first stage and `command_valid` leave their next stage to settle at SS and FF, worst slack by unit at placement, the placed drop estimate and the hold cells of each stage beside release 1.1's, a sign-off run's power by group, unit and macro (`POWER_RUN=` names the run's folder), and each SRAM clock pin's edges and accesses over the workload on the RTL |
| `make handoff`, `make readback` | the final layout if needed and the views for chip integration, gathered with a manifest, the spare map and the pin table among them, then read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make equiv` | equivalence of the final netlist, scan included, with the RTL (`EQUIV_STAGE=3_place`: the placed netlist) |
| `make base`, `make release12`, `make release20`, `make release21`, `make release22`, `make release30` | the older releases from their frozen trees, each checked against its signed-off checksums |
| `make signoff` | everything above from a clean checkout, the older releases included, then the whole sign-off run, the project checks and the self-test |

Each stage is redone only when the content of its inputs changes. `build/`
may be a link to a cache folder.

On a fresh clone of commit b36be10, with an empty build folder and an empty
HOME, `make signoff` took 4,830 s (81 minutes at four threads, beside the
release run and CI). It rebuilt releases 1.1 to 3.0, each with its DEF and
GDS checksums OK, and release 4.0 byte for byte (DEF be603607, GDS 0027ba72).
Sign-off passed 30 checks with the figures of `release40_signoff`, the self-test
saw all 18 checks fail on their bad inputs, and every project check passed but
`make check-fields`, the listed miss, so the target exits with an error.
`make check-selftest` on the root's build now passes 19 of 19 with the
metastability report's bad input. CI (`bash .ci/run` on a fresh clone of
b25ef57) passed its 8 steps in 515 s.

## Repository

| Release | Tree | Built by | Results |
|---|---|---|---|
| 4.0 | the root | `make final` | `build/release40/` |
| 3.0 | `releases/3.0/` | `make release30` | `build/release30/` |
| 2.1, 2.2 | `releases/2.2/` | `make release21`, `make release22` | `build/release21/`, `build/release22/` |
| 2.0 | `releases/2.0/` | `make release20` | `build/release20/` |
| 1.1, 1.2 | `releases/1.2/` | `make base`, `make release12` | `build/daleth_bvh/`, `build/release12/` |

| Folder | Contents |
|---|---|
| `rtl/`, `sim/`, `constraints/` | the RTL, one module a file, the macro models, and SDC for the modes `func` and `shift` |
| `tb/`, `model/`, `tests/cases/` | the self-checking top-level testbench, equal to the locked copy, the bit-exact reference model with the case generator, and the test inputs written by the project |
| `flow/`, `checks/` | floorplan, pins, grid, scan, placement, slice placement, clock tree, routing, ECO and hand-off scripts, and the project's own checks |
| `signoff/`, `runs/` | the sign-off configuration of each release with its locked limits, and the table of runs with a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `tools/` | everything that names the team's tools |
