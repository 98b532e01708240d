# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances. Instance
boxes stream in on the north edge, one per cycle. On a command over AHB-Lite it
refits the tree bottom-up with exact half surface areas, flags the nodes that
have grown past a programmed ratio, rebuilds every topmost flagged subtree in
place with a binned surface-area heuristic, and streams every node it writes to
the traversal unit's top-node store as a 128-bit record. The block is hardened
flat on ASAP7 at 1.0 GHz in the SS corner (0.63 V, 100 C), with about 43,000
cells before scan and ten SRAM macros. The root of the repository is release
2.0, the 1.1 GHz grade, which lays release 1.2's function out anew in the same
outline and pins. Its layout is not signed off yet: the figures and the
picture below are release 1.2's until it is.

![Floorplan](doc/images/floorplan.png)

The picture is the final layout of run `release12_signoff`, drawn without
wires by `flow/pictures.tcl` in `make final`. The seven tall macros along the
south edge are the instance, node, link and leaf stores, the three small ones
are the bins of the SAH sweep, and the yellow rows above the stores are the
script-placed slice registers under the `update_box` pins. The red marks are
the free spare cells and the green rings the 27 spares that the ECO of
release 1.2 uses. `doc/images/layout.png` shows the routed block, with the
used spares ringed, and `doc/images/congestion.png` its congestion map.

## Releases

Each release is identified by the commit of its layout sources, the run that
signed it off and the value that ID reads. The repository's history holds all
three, on its main branch.

| Release | Layout sources | Sign-off run | ID | Layout |
|---|---|---|---|---|
| 1.0 | commit 0e5c53a | `release_signoff` | 0xDB7E_0103 | first release |
| 1.1 | commit 7e86952 | `release11_signoff` | 0xDB7E_1103 | all layers: spare cells, decap fill, post-route hold ECO |
| 1.2 | commit 7642a6e | `release12_signoff` | 0xDB7E_1203 | release 1.1 with a metal-only ECO: 27 spare cells rewired, no base cell changed |

Release 1.2's run signed off the layout built at commit 6b507af, which the
clean clone of commit 7642a6e rebuilt byte for byte; the hand-off manifest
names 7642a6e. Release 1.0 is built by `make final` in a checkout of commit
0e5c53a.

### How the older releases are kept

Releases 1.1 and 1.2 are kept as one frozen tree under `releases/1.2/`: the
make file, design file, RTL, bench, model, constraints, layout and check
scripts, macro models and the release 1.2 patch and change list, exactly as
commit 7642a6e built them, with their tool scripts in `tools/release12/`. The
tree reads test inputs from the root's `tests/`, which keeps every old case.
`make base` builds release 1.1 from it into `build/daleth_bvh/` and checks the
DEF against the signed-off checksum, and `make release12` then builds release
1.2 into `build/release12/` and checks its DEF and GDS the same way. The
sign-off configuration `signoff/daleth_bvh.toml` reads release 1.2 there, with
the tree's constraints and macro models.

A frozen copy is kept, rather than patches or a checkout of an old commit,
because release 2.0 changes what every old stage reads: the RTL now holds the
release 1.2 function, and the constraints, layout scripts and synthesis script
move to the 1.1 GHz grade. With a copy, no change at the root can move an old
layout, each old build reads the bytes it was signed off with, and the old
releases build from a clean clone without its history. The cost is a second
copy of the flow scripts, which is never edited.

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

Every figure of 1.2 comes from run `release12_signoff`: the whole sign-off
command with `--release` on the release layout, which ended `SIGNOFF PASS`
with nothing open and `frozen` passing, and the project checks of
`make checks`. The 1.1 column comes from run `release11_signoff`. `runs/`
records both.

| Target | Limit | 1.2 | 1.1 | Source |
|---|---|---|---|---|
| clk, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +44.6 ps, new paths +292.7 ps at least | +44.6 ps | sign-off slack, `5_eco_new_paths.txt` |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +29.6 ps SS, +11.3 ps FF, new paths +20.8 ps FF at least | +29.6 ps SS, +11.3 ps FF | sign-off slack |
| hclk, shift mode | 250 MHz, 100 MHz | met in every mode and corner, shift setup +970 ps | the same | sign-off slack |
| north-edge ports | 400 ps in and out | met, port skew 16.9 ps | port skew 16.9 ps | sign-off sdc, clocks |
| AHB ports | 2.2 ns | met | met | sign-off sdc |
| full refit of 512 instances | 1,100 cycles | 1,056 | 1,056 | bench `test=workload` |
| rebuild of a 64-instance subtree | 4,000 cycles | 2,007 (1,468 lopsided scene) | the same | bench `test=workload`, `test=lopsided` |
| sweep latency, leaf-order read to bin write | 12 cycles | 12 over 86,314 instances | 12 over 65,475 instances | `checks/sweep_latency.py` |
| SLVT share | at most 32% of cells | 6.4% of 52,167 | 6.4% of 52,167 | `checks/slvt_share.py` |
| starting utilization | 54% | 54.24%, the release 1.1 floorplan | 54.24% | `checks/utilization.py` |
| static IR drop per rail | 2% | 1.48% VDD, 1.66% VSS (estimate) | 1.48%, 1.66% | sign-off ir |
| slice registers at their slots | within 2 um after detailed placement | 528 registers, 0.000 um worst, also on the final layout | the same | `checks/slice_slots.py` |
| north pin order | the sheet's order | unchanged, 237 pins, kept by sign-off frozen | unchanged | `flow/check_floorplan.py`, sign-off frozen |
| scan | 8 balanced chains | 1,234 flops each, all shift; 4 new state bits off the chains | 1,234 flops each | `checks/scan_shift.py` |
| outline | 3:2, long edge north, frozen | core 208.17 x 138.78 um, die 212.49 x 143.10 um (30,407 um2), kept by sign-off frozen | the same | sign-off goals, frozen |
| routing | signals M1 to M7 | 0 overflow, 0 router violations, 0 DRC markers; 56 nets rerouted | 0, 0, 0 | sign-off routing, drc, frozen |
| metal-only change | no cell added, removed, moved or resized | base layers unchanged; 0 resized, 0 moved, 0 removed; 2 counted added (see Status) | none | sign-off frozen |
| equivalence with the release RTL | proved | ECO netlist equal to the synthesized 1.2 RTL, 9,895 registers | proved | sign-off equiv |
| bench, coverage, mutants | every run, 90%, 85% and 70% | 12 of 12 on RTL, 24 of 24 at gate level, 98.3% lines, 97.7% branches, 29 of 30 and 20 of 20 | 12 of 12, 99.9%, 29 of 30 and 20 of 20 | sign-off function checks |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic (the project's tolerance) | every port group within, resets bounded apart | every port group within, resets bounded apart | `make readback` |
| spare cells | none | 817 free of 844 after the ECO, every register within 20.8 um of a free spare flop | 844, 19.6 um | `checks/spares.py` |
| decap fill | none | 53,153 cells, unchanged, 0.78 uW leakage at TT (estimate) | the same | `checks/decap_fill.py` |
| BUILD of 512 | none | 20,120 cycles on the workload | the same | bench `test=workload` |
| power on the workload | none | 63.7 mW at TT (estimate, decaps not counted) | 63.7 mW | sign-off power |

## Status

Release 1.2 is signed off: the whole run of the sign-off command with
`--release` gave `SIGNOFF PASS` with nothing open, `frozen` among the passed
checks, the project checks pass, `signoff/pending` is empty, and the read-back
of the hand-off views agrees with the routed block. `make handoff` gathers
what chip integration receives, the spare map and the change list included,
and *Daleth-BVH integration notes* tell how to read it. `make signoff` on a
fresh clone of commit 7642a6e with an empty build folder and an empty HOME
rebuilt the release 1.1 layout (its DEF matched the signed-off checksum), the
ECO and the release 1.2 views, whose DEF and GDS were identical byte for byte
to those of `release12_signoff`, and passed with the same figures in 765 s
(13 minutes), the project checks included. `bash .ci/run` on a fresh clone
of that commit passed its 11 steps in 540 s.
The design is one flat level, so flat timing across a hierarchy does not
apply. `EVALUATOR_COUNT` is 3, the nearest of the three sizes to the planned
50,000 cells at the first synthesis.

The RTL changed twice after the freeze for review findings, for release 1.0
(the SAH depth limit) and for release 1.1 (the revision tie cells and the
reset guards). After release 1.1 the reset guards changed once more, in
simulation only, and the synthesized netlist is the same file. Release 1.2
leaves the frozen sources as they are and changes the RTL only through its
patch. `doc/design_review.rst` lists the findings after the freeze.

The sign-off command's frozen check counts two cells as added. They are the
revision spare ties `spare_revision_0` and `spare_revision_1`, which stood in
the same places in release 1.1 with no pin connected, so the check's netlist of
the start left them out. The check's base layers, which compare every cell and
place, fill included, show no change. A trial that instead moved each bit's
net from its release 1.1 tie to the spare counted those two ties as removed as
well (`runs/release12_signoff.rst`).

These are open or rest on estimates:

- The four new state bits sit in spare flops, which are off the scan chains.
  A scan test must treat them as unknown and mask `hrdata[5]` on STATUS
  captures, and the new gates are tested only by the functional bench.
- The idle fix has two parts. The bench kills the mutant that undoes both,
  but each part alone passes it, since Verilator models no late-resolving
  synchronizer. That both are needed rests on the crossing review (M2).
- The 10 mutants of the new logic that survive by hand change no output at
  the ports (states of the flag's set that no large subtree skips, and
  clears that reset or IDLE already give).
- The team's equivalence checker gave no answer on the ECO database (exit 2 after 500 s), because the
  new registers carry spare names. The sign-off equiv check proves it.
- One neighbour net, `_043193_`, was rerouted by the router to clear a
  spacing conflict with the new wires, beside the nets whose pins changed.
- Line coverage fell from 99.9% to 98.3% because the reset guards' restart
  branches are reached only from a random start, which the sign-off runs
  don't use.
- The SRAM macros have typical-only timing and power views, so every figure
  that depends on them carries a 10% derate and is an estimate.
- The kit has no LVS deck or antenna rules. The sign-off command traces the
  GDS's metal to every pin and checks no devices, and the DRC deck covers a
  sample of the die's windows.
- The kit's Liberty views hold no decap cell, so the sign-off power leaves the
  decaps out. Their leakage comes from `checks/decap_fill.py`, which runs the
  kit's extracted cell netlists in ngspice; its per-cell figures vary by about
  4% from one deck to the next.
- One mutant of the sign-off draw survives: the refit clock gate's enable
  stuck at 1, which changes only power. The top's assertions catch it in every
  RTL bench run, but the sign-off mutants run without assertions.
- The release 1.1 post-route hold pass added 1,642 buffers, about 96 um2,
  which also lift paths already between 10 and 15 ps (E9). A metal-only
  release can't remove them.
- The read-back of the hand-off times the models in OpenSTA, reads the GDS
  only by checksum, and leaves the shift mode, which the models do not hold,
  to flat timing.
- The sweep latency is checked by a probe bound into a copy of the RTL in
  `make checks`, not by the sign-off bench, which may not look inside the
  design.
- The sheet bounds only the 64-instance rebuild. A BUILD of 512 or a REFIT
  rebuild of more than 64 instances holds `update_ready` low for longer; the
  specification gives the worst case by root count, and STATUS[5] now tells
  software which operations did.

## Building and testing

You need the sign-off command `signoff`, Verilator, Python 3, `patch` and the
team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step each one runs.
`tools/` holds all that names them. The ASAP7 kit comes from the installed
flow in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, coverage and mutant checks, the model's tests, the project checks on their bad inputs, the release 2.0 flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check, the older releases with their checksums, then the release 2.0 layout with the sign-off frozen check |
| `make place` | release 2.0 through placement: synthesis, floorplan with the spare grid, scan, placement |
| `make final` | the release 2.0 layout: clock trees, routing with the decap fill, the post-route ECO and final views, spare map, GDS and pictures |
| `make base` | release 1.1 from the frozen tree under `releases/1.2/`, checked against the signed-off DEF checksum |
| `make release12` | release 1.1, then release 1.2's sources, reference netlist and metal-only ECO from the same tree, checked against the signed-off DEF and GDS checksums |
| `make bench` | every bench run of release 2.0 in Verilator |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, slice registers on the final layout, sweep latency, starting utilization, floorplan and scan targets, spare cells and decap fill |
| `make handoff` | the final layout if needed, and the views for chip integration gathered under `build/release20/handoff/` with a manifest |
| `make readback` | the hand-off read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the project checks |
| `make cases` | the test cases, written by the reference model into `tests/cases/release12` |
| `make equiv` | equivalence of the placed release 2.0 netlist, scan included, with the RTL |

Each stage keeps its database under `build/release20/` (release 1.1 under
`build/daleth_bvh/`, release 1.2 under `build/release12/`) and is redone only
when the content of its inputs changes. `build/` may be a link to a cache
folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 2.0, one module a file; `sim/` holds the macro models |
| `releases/1.2/` | the frozen tree of releases 1.1 and 1.2, with the release 1.2 patch and change list in `eco/` |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs written by the project, those of release 1.2 in `release12/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pins, grid, scan, placement, slice placement, clock tree, routing, ECO and hand-off scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configurations of releases 2.0 (`daleth_bvh_1g1.toml`) and 1.2 (`daleth_bvh.toml`) and their locked limits; the pending list is `tb/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and the review table |
| `tools/` | everything that names the team's tools |
