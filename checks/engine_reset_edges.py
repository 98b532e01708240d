# engine_reset across the release of hresetn

import argparse
import os
import re
import shlex
import sys
from pathlib import Path

from design_size import Design, DesignError
from simulation import run_simulator

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
TEST = "+test=engine_reset_edges"

# Eight falls of rst_n alone and twelve releases of both resets apart
ROUNDS = 20

ERROR = re.compile(r"^ERROR at -?[0-9.]+ ns: (.*)")
ROUND = re.compile(r"(rst_n falling|both resets falling together).*: STATUS( reads)? [0-9a-fA-F]{8}")


def fail(message):
    print(f"engine_reset_edges: {message} FAIL", flush=True)
    sys.exit(1)


# Resolve a path of the design file, which is relative to the project's root
def design_path(name):
    path = Path(name)
    return (path if path.is_absolute() else ROOT / path).resolve()


def main():
    parser = argparse.ArgumentParser(description="Run the bench's sweep of rst_n across the release of hresetn in "
                                                 "the simulator. engine_reset must read 1 for every fall after the "
                                                 "hclk edge that releases the registers and 0 before it, and 0 after "
                                                 "both resets asserted together.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json", help="design file")
    parser.add_argument("--replace", type=Path, nargs="+", default=[],
                        help="sources that stand in for the design's sources of the same file name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "engine_reset_edges")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the run")
    arguments = parser.parse_args()
    if not arguments.simulate:
        fail("no simulator command: give --simulate or set SIMULATE")

    # Pin the simulator's threads
    threads = min(int(os.environ.get("THREADS", "4")), 4)
    os.environ["THREADS"] = str(threads)

    # Read the design file and find its sources and bench
    design_file = arguments.design.resolve()
    if not design_file.is_file():
        fail(f"no design file {arguments.design}")
    try:
        size = Design(design_file)
    except DesignError as error:
        fail(str(error))
    design = size.data
    period = design["clocks"][0]["period_ns"]
    print(f"engine_reset_edges: design {size.describe()}, clk at {period} ns", flush=True)
    sources = [design_path(name) for name in design["files"]]
    bench = [design_path(name) for name in design["bench"]["files"]]
    missing = [str(path) for path in sources + bench + arguments.replace if not path.is_file()]
    if missing:
        fail(f"missing files: {' '.join(missing)}")
    models = sorted((ROOT / "sim").glob("*.sv"))
    if not models:
        fail(f"no macro or cell models in {ROOT / 'sim'}")

    # Put each replacement in the place of the design's source of its name
    label = "the design's RTL"
    for replacement in arguments.replace:
        places = [index for index, path in enumerate(sources) if path.name == replacement.name]
        if len(places) != 1:
            fail(f"the design file has {len(places)} sources named {replacement.name}, so {replacement} replaces none")
        sources[places[0]] = replacement.resolve()
        print(f"engine_reset_edges: {replacement} in place of {design['files'][places[0]]}", flush=True)
    if arguments.replace:
        label = f"the RTL with {', '.join(str(path) for path in arguments.replace)}"

    # Run the test once
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "engine_reset_edges.f"
    file_list.write_text("".join(f"{item}\n" for item in [*map(str, models + sources + bench), TEST,
                                                          f"+seed={arguments.seed}", f"+period_ns={period}",
                                                          *size.defines_for()]))
    log_path = work / "engine_reset_edges.log"
    found = {"verdict": None, "errors": [], "rounds": 0}

    def read_line(line):
        line = line.rstrip()
        if line == "BENCH PASS" and found["verdict"] is None:
            found["verdict"] = "PASS"
        if line.startswith("BENCH FAIL"):
            found["verdict"] = "FAIL"
        error = ERROR.match(line)
        if error:
            found["errors"].append(error.group(1))
        if ROUND.search(line):
            found["rounds"] += 1

    print(f"engine_reset_edges: {TEST} on {label}, log in {log_path}", flush=True)
    command = shlex.split(arguments.simulate) + [design["bench"]["top"], str(file_list)]
    status, seconds = run_simulator(command, log_path, arguments.timeout, read_line)

    # Judge the run
    if status is None:
        fail(f"timed out after {arguments.timeout} s, log in {log_path}")
    if found["verdict"] is None:
        fail(f"no bench verdict, the simulator exited {status}, log in {log_path}")
    failed = [error for error in found["errors"] if ROUND.search(error)]
    if failed:
        fail(f"{len(failed)} of {found['rounds']} rounds failed, first: {failed[0]}")
    if status != 0 or found["verdict"] != "PASS" or found["errors"]:
        first = found["errors"][0] if found["errors"] else "no error line"
        fail(f"bench {found['verdict']}, the simulator exited {status}, first: {first}")
    if found["rounds"] != ROUNDS:
        fail(f"{found['rounds']} rounds reported, expected {ROUNDS}")
    print(f"engine_reset_edges: {ROUNDS} of {ROUNDS} rounds passed on {label} at {period} ns in {seconds:.1f} s PASS",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
