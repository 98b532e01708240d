# Refused REFIT of the release tail

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

from design_size import Design, DesignError
from simulation import run_simulator

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
TEST = "+test=refused_tail_refit"

# Release 3.0 ran clk at 0.909 ns, where hresetn's release tail falls on other clk edges than at the design's own
# period
OTHER_PERIOD = 0.909

ERROR = re.compile(r"^ERROR at -?[0-9.]+ ns: (.*)")
REACHED = re.compile(r"accepted and refused by the engine in (\d+) of (\d+) rounds")
INSIDE = re.compile(r"accepted with the engine finishing inside the tail in (\d+) of (\d+) rounds")


def fail(message):
    print(f"tail_refit: {message} FAIL", flush=True)
    sys.exit(1)


# Resolve a path of the design file, which is relative to the project's root
def design_path(name):
    path = Path(name)
    return (path if path.is_absolute() else ROOT / path).resolve()


# Copy the design's sources and bench below a folder of the run and apply the patch there
def copy_design(files, base, folder, patch):
    shutil.rmtree(folder, ignore_errors=True)
    copies = {}
    for source in files:
        try:
            relative = source.relative_to(base)
        except ValueError:
            fail(f"{source} is not below the design file's folder {base}, so it cannot be copied")
        target = folder / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copies[source] = target
    if shutil.which("patch") is None:
        fail("no patch command")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-F", "0",
                             "-d", str(folder), "-i", str(patch)],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL)
    if result.returncode != 0 or list(folder.rglob("*.rej")):
        fail(f"patch {patch} does not apply: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    return copies


# Run the directed test once and read its verdict and first error
def run(files, top, simulate, work, period, seed, timeout, defines):
    label = f"{period} ns seed {seed}"
    stem = f"refused_tail_refit_{period}_{seed}"
    file_list = work / f"{stem}.f"
    file_list.write_text("".join(f"{item}\n" for item in files + [TEST, f"+seed={seed}", f"+period_ns={period}"]
                                 + defines))
    log_path = work / f"{stem}.log"
    found = {"verdict": None, "errors": [], "reached": None, "inside": None}

    def read_line(line):
        line = line.rstrip()
        if line == "BENCH PASS" and found["verdict"] is None:
            found["verdict"] = "PASS"
        if line.startswith("BENCH FAIL"):
            found["verdict"] = "FAIL"
        error = ERROR.match(line)
        if error:
            found["errors"].append(error.group(1))
        reached = REACHED.search(line)
        if reached:
            found["reached"] = (int(reached.group(1)), int(reached.group(2)))
        inside = INSIDE.search(line)
        if inside:
            found["inside"] = (int(inside.group(1)), int(inside.group(2)))

    command = shlex.split(simulate) + [top, str(file_list)]
    status, seconds = run_simulator(command, log_path, timeout, read_line)
    if status is None:
        return label, None, f"timed out after {timeout} s, log in {log_path}", found
    if found["verdict"] is None:
        return label, None, f"no bench verdict, the simulator exited {status}, log in {log_path}", found
    passed = status == 0 and found["verdict"] == "PASS" and not found["errors"]
    rounds = f"{found['reached'][0]} of {found['reached'][1]} rounds reached" if found["reached"] else "no round count"
    if found["inside"]:
        rounds += f", {found['inside'][0]} of {found['inside'][1]} with the engine finishing inside the tail"
    first = f", first: {found['errors'][0]}" if found["errors"] else ""
    outcome = f"bench {found['verdict']}, {len(found['errors'])} errors, {rounds}{first}, in {seconds:.1f} s"
    return label, passed, outcome, found


def main():
    parser = argparse.ArgumentParser(description="Run the bench's directed test of a REFIT written in hresetn's "
                                                 "release tail, after a REFIT that hresetn met in its crossing, at "
                                                 "the design's clk period and at 0.909 ns with a few seeds. Every "
                                                 "run must pass and reach a REFIT accepted by the registers and "
                                                 "refused by the engine, also with the engine finishing inside the "
                                                 "tail.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json", help="design file")
    parser.add_argument("--patch", type=Path, help="apply this patch (-p1) to a copy of the design's sources and "
                                                   "bench before the runs")
    parser.add_argument("--seeds", type=int, default=3, help="seeds 1 to this at each period")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "tail_refit")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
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
    print(f"tail_refit: design {size.describe()}, clk at {design['clocks'][0]['period_ns']} ns", flush=True)
    sources = [design_path(name) for name in design["files"]]
    bench = [design_path(name) for name in design["bench"]["files"]]
    missing = [str(path) for path in sources + bench if not path.is_file()]
    if missing:
        fail(f"the design file names missing files: {' '.join(missing)}")
    models = sorted((ROOT / "sim").glob("*.sv"))
    if not models:
        fail(f"no macro or cell models in {ROOT / 'sim'}")
    periods = [design["clocks"][0]["period_ns"], OTHER_PERIOD]

    # Copy and patch the sources if asked
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if arguments.patch:
        patch = arguments.patch.resolve()
        if not patch.is_file():
            fail(f"no patch {arguments.patch}")
        copies = copy_design(sources + bench, design_file.parent, work / "patched", patch)
        print(f"tail_refit: the design's sources copied with {arguments.patch} applied", flush=True)
    else:
        copies = {path: path for path in sources + bench}
        print(f"tail_refit: the design's own sources from {arguments.design}", flush=True)
    files = [str(path) for path in models + [copies[path] for path in sources + bench]]

    # Run every period and seed
    results = []
    for period in periods:
        for seed in range(1, arguments.seeds + 1):
            label, passed, outcome, found = run(files, design["bench"]["top"], arguments.simulate, work, period, seed,
                                                arguments.timeout, size.defines_for())
            print(f"tail_refit: {label}: {outcome}", flush=True)
            results.append((label, passed, outcome, found))

    # Judge the runs
    unjudged = [f"{label} {outcome}" for label, passed, outcome, _ in results if passed is None]
    failed = [(label, found) for label, passed, _, found in results if passed is False]
    unreached = [label for label, passed, _, found in results
                 if passed and not (found["reached"] and found["reached"][0] == found["reached"][1] > 0)]
    total = len(results)
    if unjudged:
        fail(f"{len(unjudged)} of {total} runs not judged: {'; '.join(unjudged)}")
    if failed:
        label, found = failed[0]
        first = found["errors"][0] if found["errors"] else "bench FAIL with no error line"
        fail(f"{len(failed)} of {total} runs failed, first at {label}: {first}")
    if unreached:
        fail(f"{len(unreached)} of {total} runs passed without the engine refusing the REFIT of the release tail in "
             f"every round, first at {unreached[0]}")
    outside = [label for label, passed, _, found in results if passed and not (found["inside"] and found["inside"][0] > 0)]
    if outside:
        fail(f"{len(outside)} of {total} runs passed without a REFIT of the release tail accepted with the engine "
             f"finishing inside the tail, first at {outside[0]}")
    inside = [found["inside"][0] for _, _, _, found in results]
    print(f"tail_refit: {total} of {total} runs passed at {' and '.join(f'{period} ns' for period in periods)}, each "
          f"with the REFIT of the release tail accepted and refused by the engine in every round, and with the engine "
          f"finishing inside the tail in {min(inside)} to {max(inside)} rounds PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
