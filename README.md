# Daleth-BVH

Daleth-BVH is the top-level BVH refit and rebuild unit of one ray-tracing
cluster. It keeps a scene's top tree over up to 512 moving instances. Instance
boxes stream in on the north edge, one per cycle. On a command over AHB-Lite it
refits the tree bottom-up with exact half surface areas, flags the nodes that
have grown past a programmed ratio, rebuilds every topmost flagged subtree in
place with a binned surface-area heuristic, and streams every node it writes to
the traversal unit's top-node store as a 128-bit record. The block is hardened
flat on ASAP7, with about 44,000 cells before scan and ten SRAM macros. The
release is 2.2: release 2.1, the 1.1 GHz grade at lower power (clk 1.1 GHz,
hclk 275 MHz, SS at 0.63 V and 100 C, 41.1 mW on the sustained workload at
the typical corner), with a metal-only change that keeps the command fields
out of reach of `hresetn` while the clk side can take them, and revision
0x22. The sources at the root are release 2.1's, and release 2.2 is a patch
and a change list applied on top (section Release 2.2). Release 2.2 is signed
off by run `release22_signoff`.

![Floorplan](doc/images/release22_floorplan.png)

The picture is the final layout of run `release22_signoff`, drawn without
wires by `flow/pictures.tcl` in `make final`. The seven tall macros along the
south edge are the instance, node, link and leaf stores, the three small ones
are the bins of the SAH sweep, and the yellow rows above the stores are the
script-placed slice registers under the `update_box` pins. The red marks are
the spare cells, and the nine that the ECO uses are circled.
`doc/images/release22_layout.png` shows the routed block with the used spares
circled. The pictures of release 2.1 are `doc/images/release21_*.png`, those
of release 2.0 `doc/images/release20_*.png`, and those of release 1.2
`doc/images/floorplan.png`, `layout.png` and `congestion.png`.

## Releases

Each release is identified by the commit of its layout sources, the run that
signed it off and the value that ID reads. The repository's history holds all
three, on its main branch. Releases 1.2, 2.0 and 2.1 read the same ID, because
the chip, not the block, tells its speed bins and power grades apart. Release
2.2 changes the function and reads revision 0x22.

| Release | Layout sources | Sign-off run | ID | Layout |
|---|---|---|---|---|
| 1.0 | commit 0e5c53a | `release_signoff` | 0xDB7E_0103 | first release |
| 1.1 | commit 7e86952 | `release11_signoff` | 0xDB7E_1103 | all layers: spare cells, decap fill, post-route hold ECO |
| 1.2 | commit 7642a6e | `release12_signoff` | 0xDB7E_1203 | release 1.1 with a metal-only ECO: 27 spare cells rewired, no base cell changed |
| 2.0 | commit 4569a26 | `release20_signoff` | 0xDB7E_1203 | the 1.1 GHz grade: release 1.2's function on all layers, in release 1.2's outline and pins |
| 2.1 | commit 3a2f0a3 | `release21_signoff` | 0xDB7E_1203 | the 1.1 GHz grade at lower power: release 2.0's function with gated SRAM clocks on all layers, in release 2.0's outline and pins |
| 2.2 | commit ce3489f | `release22_signoff` | 0xDB7E_2203 | release 2.1 with a metal-only ECO: 9 spare cells rewired, no base cell changed; the command fields no longer race `hresetn` (G3) |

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
| 2.1 | the root | `make release21` | `build/release21/` |
| 2.2 | the root, with `eco/release22.patch` and `eco/release22_changes.txt` | `make final` | `build/release22/` |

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

Release 2.1 stays at the root, and release 2.2 is kept the way release 1.2
was, because it is an ECO: the RTL and layout scripts that build release 2.1's
database stay as they are, `make release21` rebuilds that database and checks
its DEF and GDS checksums, and release 2.2 is a patch that `make sources`
applies to a copy of the root's RTL, bench and model under
`build/release22/sources/`, and a change list that `make eco` applies to the
release 2.1 database. With `RELEASE=2.1` the root's make file builds release
2.1 itself. No frozen copy of release 2.1 is needed, since nothing at the root
that builds it changes.

A frozen copy is kept for releases 1.2 and 2.0, rather than patches or a checkout of an old commit,
because release 2.0 changed what every old stage reads: the RTL now holds the
release 1.2 function, and the constraints, layout scripts and synthesis script
move to the 1.1 GHz grade. With a copy, no change at the root can move an old
layout, each old build reads the bytes it was signed off with, and the old
releases build from a clean clone without its history. The cost is a second
copy of the flow scripts, which is never edited.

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
- The RTL, bench and model changes are the patch `eco/release22.patch`. The
  netlist change is the change list `eco/release22_changes.txt`: 9 spare cells
  (2 NAND2, 2 NOR2, 2 INV, 1 BUF and the spare ties of revision bits 4 and 5)
  and 31 pin moves, applied by `flow/metal_eco.tcl` as `make eco` on the routed
  release 2.1 database, which then routes the changed nets alone. No flop of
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

Every figure of 2.2 comes from run `release22_signoff`: the whole sign-off
command with `--release` on the release layout, which ended `SIGNOFF PASS`
with nothing open and `frozen` passing, and the project checks of
`make checks` on the same layout. The 2.1 column comes from run
`release21_signoff`. `runs/` records both.

| Target | Limit | 2.2 | 2.1 | Source |
|---|---|---|---|---|
| power on the workload, TT | at most 56 mW | 41.1 mW, 23.2 mW of it in the SRAMs (estimate, decaps not counted) | 41.1 mW, 23.2 mW | sign-off power |
| clk, setup at SS with 5% OCV and 30 ps uncertainty | 1.1 GHz, slack >= 0 | +48.2 ps | +48.2 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +23.8 ps SS, +8.7 ps FF | the same | sign-off slack |
| hclk, shift mode | 275 MHz; 100 MHz | met in every mode and corner, shift setup +846 ps | met, +847 ps | sign-off slack |
| paths that the ECO changed | slack >= 0 | at least +209 ps setup and +74 ps hold in both modes at SS and FF; hclk fields to clk fields +481 ps against the 909 ps bound | none | `make report-eco` |
| crossings and asynchronous inputs | one clk period, 909 ps | met | met, worst +195.7 ps | sign-off sdc, exceptions, slack |
| `hresetn` alone during a command's transfer | no command started with fields other than those written | none in 7,320 trials at SS and FF; `hresetn` reaches no field register | none in 7,272 trials, on an order of 42 to 157 ps that no check covers | `make check-race` |
| command field rules | each part of the fix needed | the RTL passes, each of 3 mutants caught | none | `make check-fields` |
| north-edge ports | 400 ps in and out | met, port skew 26.2 ps (at most 45.5) | met, 26.3 ps | sign-off sdc, clocks |
| AHB ports | 2.2 ns | met | met | sign-off sdc |
| full refit of 512 instances | 1,100 cycles | 1,056 | 1,056 | bench `test=workload` |
| rebuild of a 64-instance subtree | 4,000 cycles | 2,007 (1,468 lopsided scene); build512 20,120 | the same | bench `test=workload`, `test=lopsided` |
| sweep latency, leaf-order read to bin write | 12 cycles | 12 over 87,956 instances | 12 over 86,452 | `checks/sweep_latency.py` |
| SLVT share | at most 32% of cells | 7.9% of 50,776 | the same | `checks/slvt_share.py` |
| utilization | given, not a target | release 2.1's: 54.44% with planned hold buffers at the floorplan | 54.44% | `checks/utilization.py` |
| static IR drop per rail | 2%, macros at 2.2 and 1.1 mW | 0.50% VDD, 0.60% VSS (estimate) | the same | sign-off ir |
| slice registers at their slots | within 2 um after detailed placement | 528 registers, 0.000 um worst | the same | `checks/slice_slots.py` |
| frozen against the start | 2.2: release 2.1's base layers, ports, pins, pin order, outline | 0 changes to each; 0 cells removed, resized or moved; 2 added (the spare revision ties, which had no pin connected in 2.1); 28 nets rerouted | 0 changes to ports, pins, pin order and outline against 2.0 | sign-off frozen |
| scan | 8 balanced chains | 1,234 to 1,235 flops, 9,878 in all, all shift on the final netlist; no state in spare flops | the same | `checks/scan_shift.py` |
| routing | signals M1 to M7, supplies to M9 | 0 open, 0 router violations, 0 DRC markers | the same | sign-off routing, drc |
| equivalence with the RTL | proved | final netlist equal to the synthesized release RTL (9,931 registers); final netlist equal to the RTL in 23 s | final netlist equal; placed netlist equal in 15 s | sign-off equiv, `make equiv` |
| bench, coverage, mutants | every run, 90%, 85% and 70% | 16 of 16 on RTL, 24 of 24 at gate level, 98.3% lines, 97.7% branches, 29 of 30 and 20 of 20 | the same | sign-off function checks |
| SRAM clock gates | every access clocked | 13 gates, every access clocked, none clocked idle | the same | `checks/clock_gates.py` |
| control outputs after reset | none unknown | known on RTL, synthesized and final netlists; `scan_out` not judged on the final one | the same | `checks/reset_x.py` |
| idle fix, both halves | each needed | the RTL passes, either half removed fails with a late toggle | the same | `checks/idle_late_sync.py` |
| timing models against the routed block | 5 ps optimistic, 10 ps pessimistic (the project's tolerance) | every port group within, resets bounded apart | the same | `make readback` |
| spare cells | none | 9 used, 835 free; every register within 19.1 um of a free spare flop, hclk ones within 15.6 um | 844 free | `checks/spares.py` |
| decap fill | none | 52,099 cells, 94.5% of the free row space | the same | `checks/decap_fill.py` |
| hold cells | none | 1,968, 143.7 um2, release 2.1's | 1,968 | `make report-hold` |
| clock tree | none | skew 38.2 ps, mean register insertion 278 ps at SS | the same | sign-off clocks |

## Status

Release 2.2 is signed off: the whole run of the sign-off command with
`--release` gave `SIGNOFF PASS` with nothing open, `frozen` among the passed
checks, `equiv` proving the ECO netlist against the synthesized release RTL,
`gatesim` running the bench on it and `power_mw` at 41.1 against 56. The
project checks pass on the ECO layout, the race check and the field rules
included, `tb/pending` is empty, and the read-back of the hand-off views
agrees with the routed block. `make handoff` gathers what chip integration
receives under `build/release22/handoff/`, the change list and spare map
among the views, and *Daleth-BVH integration notes* tell what changes for the
chip.
`make signoff` on a fresh clone of commit 4a2d8ef with an empty build folder
and an empty HOME rebuilt releases 1.1, 1.2, 2.0 and 2.1 (their DEF and GDS
matched the signed-off checksums) and release 2.2, whose DEF (SHA-256
d38cfa2e…) and GDS (c14ce921…) were identical byte for byte to those of
`release22_signoff`, and passed with the same figures in 3,117 s (52 minutes,
beside two other runs), the project checks included. Away from the lock, the
sign-off command's lock check had nothing to compare and stood N/A there; it
passes in the working checkout. `bash .ci/run` on another fresh clone of the
same commit passed its 12 steps in 1,567 s beside those runs, and on a fresh
clone of commit ad5a31c, alone on the machine, in 1,292 s (22 minutes, of which
the release 2.1 layout takes 6 and the early sign-off run 4). CI builds
release 2.1 beyond placement because it is the start of release 2.2's ECO and
of its frozen check, and release 2.2 because it is the release; it leaves
releases 1.1, 1.2 and 2.0 to `make signoff`.
The design is one flat level, so flat timing across a hierarchy does not
apply. `EVALUATOR_COUNT` is 3.

Releases 2.1, 2.0 and 1.2 stay signed off as the runs `release21_signoff`,
`release20_signoff` and `release12_signoff` recorded them. Their layouts
rebuild byte for byte (`make release21`, `make release20`, `make release12`).
The configurations `signoff/daleth_bvh_1g1.toml` and `signoff/daleth_bvh.toml`
read releases 2.0 and 1.2 in their frozen trees. Release 2.1's configuration
became release 2.2's, with the same name and limits, so its sign-off is kept
by its run record and `runs/signoff.csv`'s history. The bench of release 2.2
is the root's `tb/` with the patch, which adds runs and checks and weakens
none, and `tb/pending` is the one pending list of all releases.

These are open or rest on estimates:

- G3 is closed by run `release22_race` and `make check-race`. The
  asynchronous hold-off still decides `command_valid`, and a fall in a window of about
  22 ps (SS) or 15 ps (FF) leaves that one register unknown in simulation. In silicon it resolves to start or drop the command with the
  written fields. Its resolution time against the engine's next stage was not
  computed, and `hresetn` alone is rare, so no failure rate is given.
- The race check runs hclk at exactly four clk periods with a fixed phase in
  each simulation, takes one set of delays a corner without OCV, and keeps the
  synchronizers' first stages from going unknown. It covers `hresetn` alone
  and the command crossing only (`runs/release22_race.rst`).
- The field rules of `make check-fields` are white-box and bound into a copy
  of the bench, since the sign-off bench may not look inside the design. The
  mutant that clears the fields on `hrst_n` again is caught by the rules, not
  by the bench's checks at the ports, because zero-delay simulation can't show
  the race.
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
| `make ci` | the test command that CI runs: the release sources, the sign-off command's lock, design, bench, coverage and mutant checks, the model's tests, release 2.1 through placement with its checks, the early sign-off run and the floorplan check, the release 2.1 layout with its checksums, the project checks on their bad inputs, then the release 2.2 layout, its equivalence with the RTL and the sign-off frozen and equiv checks; releases 1.1, 1.2 and 2.0 are left to `make signoff`, because no landing at the root can change their frozen trees and CI must stay near 20 minutes |
| `make sources` | release 2.2's RTL, bench and model: the root's with `eco/release22.patch` applied, under `build/release22/sources/` |
| `make place` | release 2.1 through placement: synthesis, floorplan with the spare grid, scan, placement |
| `make release21` | the release 2.1 layout: clock trees, routing with the decap fill, the post-route ECO and final views, spare map, GDS and pictures, checked against the signed-off DEF and GDS checksums |
| `make final` | the release 2.2 layout: release 2.1, the reference synthesis of release 2.2's RTL, the metal-only ECO of `eco/release22_changes.txt` on release 2.1's database, final views, spare map, GDS and pictures |
| `make base` | release 1.1 from the frozen tree under `releases/1.2/`, checked against the signed-off DEF checksum |
| `make release12` | release 1.1, then release 1.2's sources, reference netlist and metal-only ECO from the same tree, checked against the signed-off DEF and GDS checksums |
| `make release20` | release 2.0 from the frozen tree under `releases/2.0/`, checked against the signed-off DEF and GDS checksums |
| `make bench` | every bench run of release 2.2 in Verilator |
| `make checks` | the project's own checks: scan shift on the final netlist, four-state reset on the RTL, synthesized and final netlists, the idle fix with a late-resolving synchronizer, the SRAM clock gates over the workload, SLVT share, slice registers on the final layout, sweep latency, starting utilization, floorplan and scan targets, spare cells, decap fill, the reset race at gate level and the command field rules |
| `make check-race`, `make check-fields` | the reset race of the command crossing on the final netlist with each corner's routed delays, and the command field rules bound into the bench with the fix's parts undone |
| `make report-eco` | the slack of every path through the change list's nets, in both modes at SS and FF |
| `make report-units`, `make grid-estimate`, `make report-hold` | worst slack by unit at placement, the placed drop estimate beside release 1.1's, and the hold cells of each stage beside release 1.1's, all of release 2.1 |
| `make report-power`, `make report-duty` | a sign-off run's power by group, unit and macro (`POWER_RUN=` names the run's folder), and each SRAM clock pin's edges and accesses over the workload on the RTL |
| `make handoff` | the final layout if needed, and the views for chip integration gathered under `build/release22/handoff/` with a manifest, the change list and spare map among them |
| `make readback` | the hand-off read back as integration will: the abstract, the ports of every view, and the models' port timing against the routed block's |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the project checks |
| `make cases` | the test cases, written by the reference model into `tests/cases/release12` |
| `make equiv` | equivalence of the release 2.2 final netlist, scan included, with the release RTL (`RELEASE=2.1`: the placed release 2.1 netlist) |

Any target takes `RELEASE=2.1` to build or check release 2.1 itself.

Each stage keeps its database under `build/release22/` and
`build/release21/` (the older releases where the table above gives) and is redone only
when the content of its inputs changes. `build/` may be a link to a cache
folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 2.1, one module a file; `sim/` holds the macro models |
| `eco/` | release 2.2's patch of the RTL, bench and model, and its change list |
| `releases/1.2/` | the frozen tree of releases 1.1 and 1.2, with the release 1.2 patch and change list in `eco/` |
| `releases/2.0/` | the frozen tree of release 2.0 |
| `tb/` | the self-checking top-level bench of release 2.1; release 2.2's is patched |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs written by the project, those of release 1.2 in `release12/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pins, grid, scan, placement, slice placement, clock tree, routing, ECO and hand-off scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configurations of releases 2.2 (`daleth_bvh_1g1_lp.toml`), 2.0 (`daleth_bvh_1g1.toml`) and 1.2 (`daleth_bvh.toml`) and their locked limits; the pending list is `tb/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and the review table |
| `tools/` | everything that names the team's tools |
