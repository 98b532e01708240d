#!/usr/bin/env python3
"""SRAM access duty over the sustained workload"""

import argparse
import json
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from simulation import run_simulator  # noqa: E402
from design_size import Design, DesignError  # noqa: E402

PROBE = ROOT / "checks" / "macro_duty_probe.sv"
LINE = re.compile(r"^macro duty: \w+\.\w+\.(\S+)\.u_\w*duty (\w+): (\d+) clock edges, (\d+) accesses, (\d+) clk edges")


def main():
    parser = argparse.ArgumentParser(description="Run the workload on the RTL with a probe at every SRAM clock pin, "
                                                 "and give each pin's clock edges and accesses against clk's edges.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--tree", type=Path, default=ROOT, help="release tree whose sources run")
    parser.add_argument("--design", default="design_compact.json", help="design file inside the tree")
    parser.add_argument("--test", default="test=workload", help="bench run")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "macro_duty")
    parser.add_argument("--report", type=Path, help="table to write")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the run")
    arguments = parser.parse_args()
    if not arguments.simulate:
        sys.exit("macro_duty: no simulator command: give --simulate or set SIMULATE")

    # Gather the tree's models, sources and bench with the probe
    tree = arguments.tree.resolve()
    design = json.loads((tree / arguments.design).read_text())
    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = sorted((tree / "sim").glob("*.sv")) + [tree / name for name in design["files"]]
    files += [tree / name for name in design["bench"]["files"]] + [PROBE]
    period = design["clocks"][0]["period_ns"]
    plusargs = [f"+{arguments.test}", f"+period_ns={period}"]

    # Take the root's defines and clock pin count from its design file: a clock pin for each bank of the instance,
    # node and link stores, one for each leaf-order macro, and a write and a read clock for each bin macro. A frozen
    # tree has no instance count and thirteen pins.
    pins_expected = 13
    if tree == ROOT:
        try:
            size = Design(tree / arguments.design)
        except DesignError as error:
            sys.exit(f"macro_duty: {error}")
        plusargs += size.defines_for()
        pins_expected = 3 * (size.instances // 256) + size.instances // 512 + 3 * 2
    file_list = work / "run.f"
    file_list.write_text("".join(f"{entry}\n" for entry in files + plusargs))

    # Run the bench from the tree, whose test inputs it reads
    os.chdir(tree)
    print(f"macro_duty: {arguments.test} on the RTL of {tree.relative_to(ROOT) if tree != ROOT else 'the root'}",
          flush=True)
    rows = {}
    verdict = {"bench": None}

    def read_line(line):
        match = LINE.match(line.strip())
        if match:
            macro, port, edges, accesses, clk_edges = match.groups()
            rows[macro, port] = (macro, port, int(edges), int(accesses), int(clk_edges))
        elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict["bench"] = line.strip()

    command = shlex.split(arguments.simulate) + ["daleth_bvh_tb", str(file_list)]
    status, seconds = run_simulator(command, work / "run.log", arguments.timeout, read_line)
    if status != 0 or verdict["bench"] != "BENCH PASS" or len(rows) != pins_expected:
        sys.exit(f"macro_duty: run ended {status}, {verdict['bench']}, {len(rows)} of {pins_expected} clock pins read, "
                 f"log in {work / 'run.log'}")

    # Tabulate each pin against clk
    rows = sorted(rows.values())
    lines = [f"{'macro':72s} {'pin':5s} {'clock edges':>12s} {'accesses':>10s} {'clock duty':>10s} {'access duty':>11s}"]
    for macro, port, edges, accesses, clk_edges in rows:
        lines.append(f"{macro:72s} {port:5s} {edges:12d} {accesses:10d} {100.0 * edges / clk_edges:9.1f}% "
                     f"{100.0 * accesses / clk_edges:10.1f}%")
    lines.append(f"clk edges over the run: {rows[0][4]}, {seconds:.0f} s")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
