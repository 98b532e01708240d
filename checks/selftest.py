# Each check on its bad input

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

from design_size import Design, DesignError

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
WORK = ROOT / "build" / "checks" / "selftest"
RELEASE50 = ROOT / "build" / "release50"
RELEASE51 = ROOT / "build" / "release51"

# Bad netlists of each top
NETLISTS = {
    "daleth_bvh": {"unreset_ready": "reset_x_unreset_ready.v", "broken_chain": "scan_shift_broken.v",
                   "broken_chain_report": "scan_shift_broken_chains.txt"},
    "daleth_bvh_large": {"unreset_ready": "reset_x_unreset_ready_large.v", "broken_chain": "scan_shift_broken_large.v",
                         "broken_chain_report": "scan_shift_broken_large_chains.txt"},
}


# Run the settling report under the router on release 5.1's final layout, with a bad input read after its own SDC
# The report is a flow script, so the case gives its environment and the name its verdicts begin with.
def settle_report(router, name, sdc):
    work = WORK / name
    environment = {"SETTLE_RESULTS": str(RELEASE51), "SETTLE_CONFIG": str(ROOT / "signoff" / "daleth_bvh_large.toml"),
                   "SETTLE_BOUNDS": str(ROOT / "constraints" / "settle.sdc"), "SETTLE_APPEND_SDC": str(sdc),
                   "SETTLE_REPORT": str(work / "6_final_settle.txt")}
    return {"router": router, "script": "flow/settle_report.tcl", "environment": environment, "work": work,
            "prefix": "settle"}


# Each check, its command on the bad input, and what its verdict must say
# The simulation cases run on the design file's top, the engine_reset case with release 5.0's registers, which held
# the engine_reset edge detector through the bus reset. The race case stays on release 2.1's layout at 512 instances,
# the stage slack case times release 5.0's final layout under a crossing bound tightened below its paths, and the
# settling cases time release 5.1's final layout with one bound widened to a scan path or a crossing, one functional
# path taken out of its bound, or one settled port given back its plain budget.
def cases(simulate, router, utilization, design):
    given = ["--design", str(design.path)]
    netlists = {name: f"{CASES}/{file}" for name, file in NETLISTS[design.top].items()}
    period = design.data["clocks"][0]["period_ns"]

    # Use the stand-in top at 512, and at other sizes the design's own RTL without the stream's fill reset
    if design.top == "daleth_bvh":
        unreset_rtl = ["--rtl", f"{CASES}/reset_x_unreset.sv"]
        unreset_verdict = "rtl bench FAIL"
    else:
        unreset_rtl = ["--patch", f"{CASES}/reset_x_unreset_fill.patch"]
        unreset_verdict = "rtl bench FAIL, node_valid unknown"

    # Count the clock pins that the open gate leaves running, those of the 256x128 banks of two stores
    open_pins = 2 * (design.instances // 256)
    return [
        ("slvt_share", ["checks/slvt_share.py", f"{CASES}/slvt_heavy.v"], "40.0% of 10 cells"),
        ("utilization", ["checks/utilization.py", f"{CASES}/utilization_crowded.def", "--target", utilization],
         "73.00% of"),
        ("floorplan_pin_order", ["flow/check_floorplan.py", "--def", f"{CASES}/north_pins_swapped.def",
                                 "--only", "pins"], "north order breaks at position 2"),
        ("floorplan_north_pins", ["flow/check_floorplan.py", "--def", f"{CASES}/north_pins_swapped.def",
                                  "--only", "pins", "--north-pins", "241"],
         "237 north pins from the design's ports, 241 on the sheet"),

        # Pending rows: a listed item that passes, and a failure listed under another item
        ("utilization_listed_pass", ["checks/utilization.py", f"{CASES}/utilization_on_target.def", "--target",
                                     utilization, "--pending", f"{CASES}/pending_rows.txt", "--key", "listed"],
         "listed:check-utilization is listed, but the figure passes"),
        ("utilization_unlisted", ["checks/utilization.py", f"{CASES}/utilization_crowded.def", "--target", utilization,
                                  "--pending", f"{CASES}/pending_rows.txt", "--key", "unlisted"], "73.00% of"),
        ("floorplan_listed_pass", ["flow/check_floorplan.py", "--def", f"{CASES}/outline_three_to_two.def", "--only",
                                   "outline", "--pending", f"{CASES}/pending_rows.txt", "--key", "listed"],
         "listed:check-floorplan:outline is listed, but nothing under it failed"),
        ("floorplan_outline_unlisted", ["flow/check_floorplan.py", "--def", f"{CASES}/outline_release50.def", "--only",
                                        "outline", "--pending", f"{CASES}/pending_rows.txt", "--key", "unlisted"],
         "1.4871 wide for 1 high"),

        ("slice_slots", ["checks/slice_slots.py", "--slots", f"{CASES}/slice_slots_moved.txt",
                         f"{CASES}/slice_slots_moved.def"], "1 beyond 2.0 um"),
        ("reset_x", ["checks/reset_x.py", "--simulate", simulate, *given, *unreset_rtl, "--work", f"{WORK}/reset_x"],
         unreset_verdict),
        ("reset_x_final", ["checks/reset_x.py", "--simulate", simulate, *given, "--final", netlists["unreset_ready"],
                           "--work", f"{WORK}/reset_x_final"],
         "final bench FAIL, update_ready unknown, scan_out not judged"),
        ("scan_shift", ["checks/scan_shift.py", "--simulate", simulate, *given, "--netlist", netlists["broken_chain"],
                        "--report", netlists["broken_chain_report"], "--work", f"{WORK}/scan_shift"],
         "7 of 8 chains"),
        ("sweep_latency", ["checks/sweep_latency.py", "--simulate", simulate, *given, "--delay-sweep",
                           "--work", f"{WORK}/sweep_latency"],
         "worst 13 cycles against the bound of 12 with 0 other failures"),
        ("idle_late_sync", ["checks/idle_late_sync.py", "--simulate", simulate, *given, "--patch",
                            f"{CASES}/idle_late_sync_release11.patch",
                            "--work", f"{ROOT}/build/checks/idle_late_sync/selftest"],
         "rtl failed: bench FAIL with 4 wrong outcomes"),
        ("command_fields", ["checks/command_fields.py", "--simulate", simulate, *given, "--patch",
                            f"{CASES}/command_fields_undone.patch", "--work", f"{WORK}/command_fields"],
         "release RTL failed in 3 of 3 runs, first in test=reset_transfer by the hclk field rule"),
        ("tail_refit_long_refusal", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                     f"{CASES}/tail_refit_long_refusal.patch", "--work", f"{WORK}/tail_refit_long_refusal"],
         f"6 of 6 runs failed, first at {period} ns seed 1: update_ready low while the engine is idle, 3 clk cycles"),
        ("tail_refit_no_refusal", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                   f"{CASES}/tail_refit_no_refusal.patch", "--work", f"{WORK}/tail_refit_no_refusal"],
         f"6 of 6 runs failed, first at {period} ns seed 1: update_ready did not fall for the REFIT that the engine "
         "refused"),
        ("tail_refit_late_command", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                     f"{CASES}/tail_refit_late_command.patch", "--work",
                                     f"{WORK}/tail_refit_late_command"],
         f"6 of 6 runs failed, first at {period} ns seed 1: update_ready 11111001"),
        ("tail_refit_loaded_command", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                       f"{CASES}/tail_refit_loaded_command.patch", "--work",
                                       f"{WORK}/tail_refit_loaded_command"],
         f"6 of 6 runs failed, first at {period} ns seed 1: COMMAND reads 3 after a write that the registers must "
         "refuse for an unknown code"),
        ("tail_refit_command_swapped", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                        f"{CASES}/tail_refit_command_swapped.patch", "--work",
                                        f"{WORK}/tail_refit_command_swapped"],
         f"6 of 6 runs failed, first at {period} ns seed 1: COMMAND reads 1 after the write of 2"),
        ("tail_refit_reset_before_read", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                          f"{CASES}/tail_refit_reset_before_read.patch", "--work",
                                          f"{WORK}/tail_refit_reset_before_read"],
         f"6 of 6 runs failed, first at {period} ns seed 1: COMMAND not read back before hresetn fell"),
        ("tail_refit_unread_command", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                       f"{CASES}/tail_refit_unread_command.patch", "--work",
                                       f"{WORK}/tail_refit_unread_command"],
         f"6 of 6 runs failed, first at {period} ns seed 1: COMMAND not read back when the run ended"),
        ("tail_refit_undecided_dropped", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                          f"{CASES}/tail_refit_undecided_dropped.patch", "--work",
                                          f"{WORK}/tail_refit_undecided_dropped"],
         f"6 of 6 runs failed, first at {period} ns seed 1: round 6, COUNT on hclk edge 1 of the release tail, then "
         "COMMAND 2 after a REFIT, with rst_n in its window: the engine rule did not reach the branch undecidable"),
        ("tail_refit_undecided_unchecked", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                            f"{CASES}/tail_refit_undecided_unchecked.patch", "--work",
                                            f"{WORK}/tail_refit_undecided_unchecked"],
         f"6 of 6 runs failed, first at {period} ns seed 1: no verdict when the run ended, on the COMMAND write"),
        ("tail_refit_undecided_before_reset", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                               f"{CASES}/tail_refit_undecided_before_reset.patch", "--work",
                                               f"{WORK}/tail_refit_undecided_before_reset"],
         f"6 of 6 runs failed, first at {period} ns seed 1: no verdict when hresetn fell at"),
        ("tail_refit_undecided_next_write", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                             f"{CASES}/tail_refit_undecided_next_write.patch", "--work",
                                             f"{WORK}/tail_refit_undecided_next_write"],
         f"6 of 6 runs failed, first at {period} ns seed 1: no verdict when the next COMMAND write came"),
        ("tail_refit_late_rise", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                  f"{CASES}/tail_refit_late_rise.patch", "--work", f"{WORK}/tail_refit_late_rise"],
         f"6 of 6 runs failed, first at {period} ns seed 1: round 0, last record -6 clk cycles from the rise, REFIT on "
         "hclk edge 1 of the release tail: REFIT accepted before update_ready rose at"),
        ("tail_refit_unknown_unflagged", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                          f"{CASES}/tail_refit_unknown_unflagged.patch", "--work",
                                          f"{WORK}/tail_refit_unknown_unflagged"],
         f"6 of 6 runs failed, first at {period} ns seed 1: round 2, COUNT on hclk edge 3 of the release tail, then "
         "COMMAND 3: STATUS 00000000 after an unknown command"),
        ("tail_refit_late_idle", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                  f"{CASES}/tail_refit_late_idle.patch", "--work", f"{WORK}/tail_refit_late_idle"],
         f"6 of 6 runs failed, first at {period} ns seed 1: no REFIT of the release tail accepted with the engine "
         "finishing inside the tail"),
        ("tail_refit_late_idle_unchecked", ["checks/tail_refit.py", "--simulate", simulate, *given, "--patch",
                                            f"{CASES}/tail_refit_late_idle_unchecked.patch", "--work",
                                            f"{WORK}/tail_refit_late_idle_unchecked"],
         "6 of 6 runs passed without a REFIT of the release tail accepted with the engine finishing inside the tail"),
        ("engine_reset_edges", ["checks/engine_reset_edges.py", "--simulate", simulate, *given, "--replace",
                                f"{ROOT}/releases/5.0/rtl/ahb_registers.sv", "--work", f"{WORK}/engine_reset_edges"],
         "2 of 20 rounds failed, first: rst_n falling a quarter hclk period after edge 4 from the rise of hresetn: "
         "STATUS reads 00000000 once busy cleared, expected 00000010"),
        ("clock_gates_closed", ["checks/clock_gates.py", "--simulate", simulate, *given, "--bad", "close",
                                "--work", f"{WORK}/clock_gates_closed"], "gate assertions failed"),
        ("clock_gates_open", ["checks/clock_gates.py", "--simulate", simulate, *given, "--bad", "open",
                              "--work", f"{WORK}/clock_gates_open"],
         f"{open_pins} pins with more than 16 edges without an access"),
        ("clock_gates_refit_open", ["checks/clock_gates.py", "--simulate", simulate, *given, "--bad", "refit_open",
                                    "--work", f"{WORK}/clock_gates_refit_open"], "refit gate open in idle cycles"),
        ("spares", ["checks/spares.py", f"{CASES}/spares_loaded.def"], "1 of 13 rules broken: outputs unloaded"),
        ("spares_rewired", ["checks/spares.py", "--changes", f"{CASES}/spares_rewired_changes.txt",
                            f"{CASES}/spares_rewired.def"],
         "1 of 14 rules broken: used spares on their change-list nets"),
        ("spare_map", ["flow/spare_map.py", "--def", f"{CASES}/spares_rewired.def", "--changes",
                       f"{CASES}/spares_rewired_changes.txt", "--output", f"{WORK}/spare_map/spares.csv"],
         "in 1 connection, no map written"),
        ("decap_fill", ["checks/decap_fill.py", "--work", f"{WORK}/decap_fill", f"{CASES}/decap_fill_gap.def"],
         "1 plain filler run of 4 sites or more"),
        ("reset_copies", ["checks/reset_copies.py", f"{CASES}/reset_copies_unbounded.v", "--bounds",
                          f"{CASES}/reset_copies_bounds.sdc"],
         "1 of 3 registers behind a reset copy neither cleared with it, held in reset with their loads nor bounded, "
         "first u_bvh.u_ahb_registers.bus_reset_seen$_SDFF_PP0_"),
        ("metastability", ["checks/metastability.py", "--settle", f"{CASES}/metastability_settle.txt", "--netlist",
                           f"{CASES}/metastability_netlist.v", "--pin", "SDFHx1_ASAP7_75t_L:SI", "--corners", "SS",
                           "--work", f"{WORK}/metastability"],
         "no metastable region, QN ends the same with SI fall"),
        ("pin_table", ["flow/pin_table.py", "--def", f"{CASES}/north_pins_swapped.def", "--earlier",
                       f"{CASES}/north_pins_swapped.def", "--output", f"{WORK}/pin_table/pins.csv"],
         "no table written"),
        ("stage_slack", ["checks/stage_slack.py", f"{CASES}/stage_slack_tight_crossing.txt"],
         "path delay setup -23.40 ps in func_slow, 3 ends"),
        ("stage_slack_tight_crossing", ["checks/stage_slack.py", "--database", f"{RELEASE50}/6_final.odb", "--func-sdc",
                                        f"{RELEASE50}/func.sdc", "--append-sdc",
                                        f"{CASES}/stage_slack_tight_crossing.sdc", "--router", router or "",
                                        "--work", f"{WORK}/stage_slack"],
         "6_final path delay setup -"),
        ("settle_scan_bounded", settle_report(router, "settle_scan_bounded", CASES / "settle_scan_bounded.sdc"),
         "2 scan paths held to a settling bound"),
        ("settle_uncovered", settle_report(router, "settle_uncovered", CASES / "settle_uncovered.sdc"),
         "2 functional paths outside their settling bound"),
        ("settle_crossing_bounded", settle_report(router, "settle_crossing_bounded",
                                                  CASES / "settle_crossing_bounded.sdc"),
         "2 crossing paths outside the crossing bound"),
        ("settle_port_budget", settle_report(router, "settle_port_budget", CASES / "settle_port_budget.sdc"),
         "2 port paths without their settling time"),
        ("reset_race_late_valid", ["checks/reset_race.py", "--simulate", simulate, "--router", router or "",
                                   "--results", f"{ROOT}/build/release21", "--work", f"{WORK}/reset_race",
                                   "--corners", "fast", "--phases", "4", "--late-valid-gate", "300"],
         "fast: 4 phases with failing trials"),
    ]


def main():
    parser = argparse.ArgumentParser(description="Run each check on its bad input, which it must fail.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--router", default=os.environ.get("ROUTER"), help="router command (ROUTER)")
    parser.add_argument("--utilization", default=os.environ.get("STARTING_UTILIZATION", ""),
                        help="starting utilization of the sheet in percent (STARTING_UTILIZATION)")
    parser.add_argument("--only", help="run only these checks, named with commas between")
    parser.add_argument("--skip", help="leave out these checks, named with commas between")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json",
                        help="design file whose top the simulation cases run on")
    arguments = parser.parse_args()
    if not arguments.simulate:
        sys.exit("selftest: no simulator command: give --simulate or set SIMULATE")
    try:
        design = Design(arguments.design)
    except DesignError as error:
        sys.exit(f"selftest: {error}")
    if design.top not in NETLISTS:
        sys.exit(f"selftest: no bad netlists of {design.top}")
    print(f"selftest: design {design.describe()}", flush=True)

    # Take the checks asked for, refusing a name that no case has
    chosen = cases(arguments.simulate, arguments.router, arguments.utilization, design)
    if arguments.only:
        names = arguments.only.split(",")
        unknown = [name for name in names if name not in [case[0] for case in chosen]]
        if unknown:
            sys.exit(f"selftest: no case for {', '.join(unknown)}")
        chosen = [case for case in chosen if case[0] in names]
    if arguments.skip:
        names = arguments.skip.split(",")
        unknown = [name for name in names if name not in [case[0] for case in chosen]]
        if unknown:
            sys.exit(f"selftest: no case for {', '.join(unknown)}")
        chosen = [case for case in chosen if case[0] not in names]

    passed = failed = 0
    for name, command, expected in chosen:
        print(f"selftest: {name} on its bad input", flush=True)

        # Run a check script under Python, or a flow script under the router, whose own lines alone are shown
        if isinstance(command, dict):
            if not command["router"]:
                print(f"selftest: {name} needs the router command (--router or ROUTER)", flush=True)
                failed += 1
                continue
            command["work"].mkdir(parents=True, exist_ok=True)
            log = command["work"] / f"{Path(command['script']).stem}.log"
            print(f"  router log in {log}", flush=True)
            result = subprocess.run(shlex.split(command["router"]) + ["-log", str(log), command["script"]], cwd=ROOT,
                                    env=dict(os.environ, **command["environment"]), capture_output=True, text=True,
                                    stdin=subprocess.DEVNULL, timeout=900)
            prefix = command["prefix"]
            lines = [line for line in (result.stdout + result.stderr).strip().splitlines()
                     if line.startswith(f"{prefix}: ") or "error" in line.lower()]
        else:
            result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True,
                                    stdin=subprocess.DEVNULL, timeout=900)
            lines = (result.stdout + result.stderr).strip().splitlines()

            # A verdict line begins with the name of the check's script, which several cases can share
            prefix = Path(command[0]).stem
        for line in lines:
            print(f"  {line}")

        # Take only the expected verdict with a non-zero exit, so that a crash or a check that can't run counts
        # against it
        verdict = [line for line in lines
                   if line.startswith(f"{prefix}: ") and expected in line and line.endswith(" FAIL")]
        if result.returncode != 0 and verdict:
            print(f"selftest: {name} failed its bad input as it must", flush=True)
            passed += 1
        else:
            print(f"selftest: {name} did not fail its bad input properly (exit {result.returncode})", flush=True)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
