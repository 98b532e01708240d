# Control outputs after reset from an unknown start

import argparse
import json
import os
import shlex
import sys
from pathlib import Path

from simulation import run_simulator, write_models

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
BENCH = CHECKS / "reset_x_tb.sv"
TOP = "reset_x_tb"


def rtl_files(sources, design_file):
    if sources:
        return [Path(source) for source in sources]
    design = json.loads((ROOT / design_file).read_text())
    return [ROOT / name for name in design["files"]] + sorted((ROOT / "sim").glob("*.sv"))


def netlist_files(netlist, work):
    models = write_models(work / "models")
    macros = sorted((ROOT / "sim").glob("fake*.sv"))
    return models + macros + [Path(netlist)]


# Run the bench on one view and read its verdict
def run(name, files, gates, simulate, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files + [BENCH]))
    log_path = work / f"{name}.log"
    command = shlex.split(simulate) + (["--gates"] if gates else []) + [TOP, str(file_list)]
    print(f"reset_x: {name}: simulating {len(files)} files, log in {log_path}", flush=True)

    verdict = []
    errors = []

    def read_line(line):
        if line.startswith("ERROR") and len(errors) < 3:
            errors.append(line.strip())
            print(f"reset_x: {name}: {line.rstrip()}", flush=True)
        if line.startswith("reset_x: "):
            print(f"reset_x: {name}: {line[9:].rstrip()}", flush=True)
            if line.startswith("reset_x: RESULT "):
                verdict.append(line.split()[2])

    status, seconds = run_simulator(command, log_path, timeout, read_line)
    if status is None:
        return f"timed out after {timeout} s", False
    if status != 0:
        first = f", first: {errors[0]}" if errors else ""
        return f"the simulator exited {status} after {seconds:.0f} s{first}", False
    if not verdict:
        return f"no verdict from the bench after {seconds:.0f} s", False
    return f"bench {verdict[0]} in {seconds:.0f} s", verdict[0] == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Simulate reset from an unknown start and look for unknown "
                                                 "control outputs.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--netlist", help="also simulate this gate netlist")
    parser.add_argument("--rtl", nargs="+", help="sources instead of the design's own")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "reset_x")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    parser.add_argument("--design", type=Path, default=ROOT / "design_1g1.json", help="design file of the release")
    arguments = parser.parse_args()
    if not arguments.simulate:
        sys.exit("reset_x: no simulator command: give --simulate or set SIMULATE FAIL")

    # Simulate the RTL, then the netlist
    outcomes = []
    outcome, passed = run("rtl", rtl_files(arguments.rtl, arguments.design), False, arguments.simulate, arguments.work,
                          arguments.timeout)
    outcomes.append(("rtl", outcome, passed))
    if arguments.netlist:
        if not Path(arguments.netlist).exists():
            outcomes.append(("netlist", f"no netlist {arguments.netlist}", False))
        else:
            outcome, passed = run("netlist", netlist_files(arguments.netlist, arguments.work), True,
                                  arguments.simulate, arguments.work, arguments.timeout)
            outcomes.append(("netlist", outcome, passed))

    # Judge both
    failed = [name for name, _, passed in outcomes if not passed]
    summary = "; ".join(f"{name} {outcome}" for name, outcome, _ in outcomes)
    print(f"reset_x: {len(outcomes) - len(failed)} of {len(outcomes)} views with known control outputs after reset "
          f"({summary}) {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
