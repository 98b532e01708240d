# Clock gates over the workload

import argparse
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

from design_size import Design, DesignError
from simulation import run_simulator

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
PROBES = [CHECKS / "macro_duty_probe.sv", CHECKS / "engine_clock_probe.sv"]
ENGINE_GATES = ("refit", "rebuild")

LINE = re.compile(r"^macro duty: \w+\.\w+\.(\S+)\.u_\w*duty (\w+): (\d+) clock edges, (\d+) accesses, (\d+) clk edges")
ENGINE_LINE = re.compile(r"^engine clock: (\w+): (\d+) edges, (\d+) phase cycles, (\d+) phase edges, (\d+) missed, "
                         r"(\d+) tail edges, (\d+) pulse edges, (\d+) reset edges, (\d+) idle cycles, (\d+) idle edges, "
                         r"(\d+) edges before reset$")
CLOSED = re.compile(r"clock gate closed in a cycle with an? (access|write|read)")

# Edges without an access that a gate may pass, those of the random start before the reset closes it
SPARE_EDGES = 16

# Broken copies: the 256x128 wrappers' gate closed for odd addresses or left open, or an engine gate held open
BAD_GATES = {
    "close": ("sram_256x128.sv", ".enable     (enable),", ".enable     (enable & ~address[0]),",
              "its gate closed for odd addresses"),
    "open": ("sram_256x128.sv", ".enable     (enable),", ".enable     (1'b1),", "its gate open"),
    "refit_open": ("daleth_bvh.sv", ".enable     (refit_clock_enable),", ".enable     (1'b1),",
                   "the refit clock gate's enable tied high"),
    "rebuild_open": ("daleth_bvh.sv", ".enable     (rebuild_clock_enable),", ".enable     (1'b1),",
                     "the rebuild clock gate's enable tied high"),
}


# Copy the RTL into the work folder, with one gate broken if asked
def copy_rtl(design, work, bad):
    copies = []
    for name in design["files"]:
        target = work / "rtl" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = (ROOT / name).read_text()
        if bad and Path(name).name == BAD_GATES[bad][0]:
            _, old, new, change = BAD_GATES[bad]
            if text.count(old) != 1:
                sys.exit(f"clock_gates: cannot break the gate, {old!r} found {text.count(old)} times in {name} FAIL")
            text = text.replace(old, new)
            print(f"clock_gates: {name} copied with {change}", flush=True)
        target.write_text(text)
        copies.append(target)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Run the workload on the RTL with a probe at every SRAM clock pin "
                                                 "and at the refit and rebuild gates, and see that each pin's gate "
                                                 "passes an edge for every access and none without one, and each "
                                                 "engine gate an edge in every cycle of its phase and none when idle.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--bad", choices=sorted(BAD_GATES), help="run on a copy with one gate broken")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json", help="design file of the release")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "clock_gates")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the run")
    arguments = parser.parse_args()
    if not arguments.simulate:
        sys.exit("clock_gates: no simulator command: give --simulate or set SIMULATE FAIL")

    # Gather the models, sources, bench and probe
    os.chdir(ROOT)
    try:
        size = Design(arguments.design)
    except DesignError as error:
        sys.exit(f"clock_gates: {error} FAIL")
    design = size.data
    print(f"clock_gates: design {size.describe()}", flush=True)
    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = sorted((ROOT / "sim").glob("*.sv")) + copy_rtl(design, work, arguments.bad)
    files += [ROOT / name for name in design["bench"]["files"]] + PROBES
    period = design["clocks"][0]["period_ns"]
    file_list = work / "workload.f"
    file_list.write_text("".join(f"{entry}\n" for entry in files + ["+test=workload", f"+period_ns={period}"]
                                 + size.defines_for()))

    # Count the clock pins: one for each bank of the instance, node and link stores, one for each leaf-order
    # macro, and a write and a read clock for each axis's bin macro
    pins_expected = 3 * (size.instances // 256) + size.instances // 512 + 3 * 2

    # Run the workload and read the probe, the gates' assertions and the bench
    print("clock_gates: test=workload on the RTL", flush=True)
    pins = {}
    engines = {}
    closed = []
    found = {"bench": None}

    def read_line(line):
        line = line.strip()
        match = LINE.match(line)
        if match:
            macro, port, edges, accesses, clk_edges = match.groups()
            pins[macro, port] = (int(edges), int(accesses), int(clk_edges))
        elif ENGINE_LINE.match(line):
            name, *counts = ENGINE_LINE.match(line).groups()
            engines[name] = [int(count) for count in counts]
        elif CLOSED.search(line):
            closed.append(line)
        elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            found["bench"] = line

    command = shlex.split(arguments.simulate) + ["daleth_bvh_tb", str(file_list)]
    status, seconds = run_simulator(command, work / "workload.log", arguments.timeout, read_line)

    # Judge each pin
    missed = []
    idle = []
    for (macro, port), (edges, accesses, clk_edges) in sorted(pins.items()):
        print(f"clock_gates: {macro} {port}: {edges} edges for {accesses} accesses of {clk_edges} cycles", flush=True)
        if edges < accesses:
            missed.append(f"{macro} {port}")
        if edges - accesses > SPARE_EDGES:
            idle.append(f"{macro} {port}")

    # Judge each engine gate
    # Outside its phase a gate may pass its tail of three edges, the edges in reset and one after, and for the
    # rebuild gate the walk's first cycle, degraded flags and done, because the RTL opens it for those. Edges before
    # the first reset come from the random start and get the pins' allowance.
    engine_problems = []
    for name in ENGINE_GATES:
        if name not in engines:
            continue
        edges, phase_cycles, _, missed_cycles, tail, pulse, reset, idle_cycles, idle_edges, start = engines[name]
        print(f"clock_gates: {name} gate: {edges} edges, {phase_cycles - missed_cycles} of {phase_cycles} {name} "
              f"cycles clocked, {tail} tail, {pulse} pulse and {reset} reset edges, {idle_edges} edges in "
              f"{idle_cycles} idle cycles, {start} before the first reset", flush=True)
        if phase_cycles == 0:
            engine_problems.append(f"no {name} cycle in the workload")
        if missed_cycles:
            engine_problems.append(f"{name} gate shut in {missed_cycles} of {phase_cycles} {name} cycles")
        if idle_edges:
            engine_problems.append(f"{name} gate open in idle cycles, {idle_edges} of {idle_cycles}")
        if start > SPARE_EDGES:
            engine_problems.append(f"{name} gate with {start} edges before the first reset, more than {SPARE_EDGES}")

    problems = []
    if status is None:
        problems.append(f"timed out after {seconds:.0f} s")
    if found["bench"] != "BENCH PASS":
        problems.append(f"bench {found['bench'] or 'gave no verdict'}")
    if len(pins) != pins_expected:
        problems.append(f"{len(pins)} of {pins_expected} clock pins read")
    if closed:
        problems.append(f"{len(closed)} gate assertions failed, first: {closed[0]}")
    if missed:
        problems.append(f"{len(missed)} pins with fewer edges than accesses, first {missed[0]}")
    if idle:
        problems.append(f"{len(idle)} pins with more than {SPARE_EDGES} edges without an access, first {idle[0]}")
    if len(engines) != len(ENGINE_GATES):
        problems.append(f"{len(engines)} of {len(ENGINE_GATES)} engine gates read")
    problems += engine_problems
    verdict = "FAIL" if problems else "PASS"
    summary = "; ".join(problems) if problems else (f"{len(pins)} gated pins, every access clocked, none clocked idle; "
                                                    "refit and rebuild gates, every phase cycle clocked, none idle")
    print(f"clock_gates: {summary}, {seconds:.0f} s {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
