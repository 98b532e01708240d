# Command fields across hresetn

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from design_size import Design, DesignError
from simulation import run_simulator

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
RULES_NAME = "command_field_rules.sv"
RULE_TARGETS = ("daleth_bvh", "command_crossing")

# Bench runs with hresetn in a command's crossing and in a BUILD
# The reset_transfer sweep is not a run of the design file, since reset_ahb ends with it. It runs alone here so that
# a failure of the sweep is seen apart from the rest of reset_ahb.
RUNS = ["+test=reset_transfer", "+test=reset_both +seed=3", "+test=reset_ahb +seed=2"]
LISTED_RUNS = RUNS[1:]

# Each rule of the rules file, by a phrase of its message
RULES = [
    ("hclk field rule", "without a write of that value"),
    ("toggle edge rule", "after the toggle edge"),
    ("running hold rule", "while the engine ran"),
]

# Each half of the release 2.2 field change taken out again: the file, the text that must be found exactly once,
# its replacement and what the copy then does
MUTANTS = [
    ("fields_on_hrst", "rtl/ahb_registers.sv",
     "  always_ff @(posedge hclk) begin\n    if (!fields_rst_n) begin\n      command <= 2'd0;\n",
     "  always_ff @(posedge hclk) begin\n    if (!hrst_n) begin\n      command <= 2'd0;\n",
     "the hclk command fields cleared on hrst_n again"),
    ("fields_on_arrival", "rtl/command_crossing.sv",
     "    if (toggle_edge) begin\n      command <= request_command;\n",
     "    if (arrival) begin\n      command <= request_command;\n",
     "the clk-side fields loaded on arrival again"),
    ("fields_while_running", "rtl/command_crossing.sv",
     "&& rst_n && engine_idle;\n",
     "&& rst_n;\n",
     "the clk-side fields loaded on a toggle edge while the engine runs"),
]

EVENT_TIME = re.compile(r"\bat (-?[0-9]+(?:\.[0-9]+)?) ns")
PROBLEM = re.compile(r"^(ERROR|FATAL)")


def fail(message):
    print(f"command_fields: {message} FAIL", flush=True)
    sys.exit(1)


# Resolve a path of the design file, which is relative to the project's root
def design_path(name):
    path = Path(name)
    return (path if path.is_absolute() else ROOT / path).resolve()


# Copy the design's sources and bench below a folder of the run, with one change or a patch
# The copy keeps each file's path below the design file's own folder, so that rtl/ahb_registers.sv names the same
# file in the root's design, in a release's patched copy and in a patch.
def copy_design(files, base, folder, change=None, patch=None):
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

    if change:
        name, old, new = change
        target = folder / name
        if target not in copies.values():
            fail(f"{name} is not a source of the design")
        text = target.read_text()
        if text.count(old) != 1:
            fail(f"cannot mutate {name}: {old.strip().splitlines()[-1].strip()!r} found {text.count(old)} times")
        target.write_text(text.replace(old, new))

    if patch:
        if shutil.which("patch") is None:
            fail("no patch command")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-F", "0",
                                 "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True, stdin=subprocess.DEVNULL)
        if result.returncode != 0 or list(folder.rglob("*.rej")):
            fail(f"patch {patch} does not apply: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    return copies


# Name the check that printed a line, or None
def check_of(line):
    for rule, phrase in RULES:
        if phrase in line:
            return rule
    if line.startswith("ERROR at ") or line.startswith("BENCH FAIL"):
        return "bench"
    if PROBLEM.match(line):
        return "other error"
    return None


# Run the bench with the rules bound on one tree and read what fired
def run(name, entry, top, files, simulate, work, timeout, period, defines):
    label = f"{name} {','.join(word.lstrip('+') for word in entry.split())}"
    stem = f"{name}_{entry.replace('+', '').replace('=', '_').replace(' ', '_')}"
    file_list = work / f"{stem}.f"
    file_list.write_text("".join(f"{item}\n" for item in files + entry.split() + [f"+period_ns={period}"] + defines))
    log_path = work / f"{stem}.log"
    command = shlex.split(simulate) + [top, str(file_list)]
    print(f"command_fields: {label}: simulating, log in {log_path}", flush=True)
    found = {"verdict": None, "errors": [], "counts": {}}

    def read_line(line):
        line = line.rstrip()
        if line == "BENCH PASS" and found["verdict"] is None:
            found["verdict"] = "PASS"
        if line.startswith("BENCH FAIL"):
            found["verdict"] = "FAIL"
        check = check_of(line)
        if check is None:
            return
        found["counts"][check] = found["counts"].get(check, 0) + 1
        if check == "bench" and line.startswith("BENCH FAIL"):
            return
        time = EVENT_TIME.search(line)
        found["errors"].append((check, time.group(1) if time else None, line))
        if len(found["errors"]) <= 3:
            print(f"command_fields: {label}: {line}", flush=True)

    status, seconds = run_simulator(command, log_path, timeout, read_line)
    return label, status, seconds, found


# Judge one run: None when it gave no verdict, else whether any check fired
def judge(status, seconds, found, timeout):
    errors = found["errors"]
    counts = ", ".join(f"{check} {count}" for check, count in sorted(found["counts"].items()) if count)
    first = ""
    if errors:
        check, time, _ = errors[0]
        first = f", first the {check}{f' at {time} ns' if time else ''}"
    if status is None:
        return None, f"timed out after {timeout} s"
    if found["verdict"] is None:
        return None, f"no bench verdict, the simulator exited {status} after {seconds:.0f} s{first}"
    if status != 0 and not errors and found["verdict"] == "PASS":
        return None, f"the simulator exited {status} after BENCH PASS with no error, in {seconds:.1f} s"
    if found["verdict"] == "PASS" and not errors:
        return False, f"bench PASS, no rule error, in {seconds:.1f} s"
    return True, f"bench {found['verdict']}, errors: {counts}{first}, in {seconds:.1f} s"


def main():
    parser = argparse.ArgumentParser(description="Run the bench's hresetn sweeps with the command field rules bound "
                                                 "into the design. The release must pass with no rule error, and "
                                                 "each copy with one half of the field change taken out must fail.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json", help="design file of the release")
    parser.add_argument("--rules", type=Path, help=f"rules file, by default {RULES_NAME} beside the bench")
    parser.add_argument("--patch", type=Path, help="apply this patch (-p1) to the design's copy before its runs; the "
                                                   "mutants are still made from the design's own sources")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "command_fields")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("--jobs", type=int, default=3, help="runs side by side")
    arguments = parser.parse_args()
    if not arguments.simulate:
        fail("no simulator command: give --simulate or set SIMULATE")

    # Pin the simulator's threads
    threads = min(int(os.environ.get("THREADS", "4")), 4)
    os.environ["THREADS"] = str(threads)

    # Read the design file and find its sources, bench and rules
    design_file = arguments.design.resolve()
    if not design_file.is_file():
        fail(f"no design file {arguments.design}")
    try:
        size = Design(design_file)
    except DesignError as error:
        fail(str(error))
    design = size.data
    print(f"command_fields: design {size.describe()}", flush=True)
    base = design_file.parent
    sources = [design_path(name) for name in design["files"]]
    bench = [design_path(name) for name in design["bench"]["files"]]
    top = design["bench"]["top"]
    period = design["clocks"][0]["period_ns"]
    missing = [str(path) for path in sources + bench if not path.is_file()]
    if missing:
        fail(f"the design file names missing files: {' '.join(missing)}")
    rules = (arguments.rules or bench[-1].parent / RULES_NAME).resolve()
    if not rules.is_file():
        fail(f"no rules file {rules}")
    print(f"command_fields: design {arguments.design}, {len(sources)} sources, bench {top}, rules {rules}", flush=True)

    # See that the rules stay out of the bench and bind what they judge
    if rules in bench:
        fail(f"{rules} is in the design file's bench list, where sign-off forbids bind")
    rules_text = rules.read_text()
    bound = set(re.findall(r"^\s*bind\s+(\w+)\s", rules_text, re.M))
    unbound = [target for target in RULE_TARGETS if target not in bound]
    if unbound:
        fail(f"{rules} binds nothing into {', '.join(unbound)}")
    lost = [rule for rule, phrase in RULES if phrase not in rules_text]
    if lost:
        fail(f"{rules} no longer prints the message of the {', '.join(lost)}")

    # Confirm the runs that the design file's bench list holds
    plusargs = design["bench"]["plusargs"]
    unlisted = [entry for entry in LISTED_RUNS if entry not in plusargs]
    if unlisted:
        fail(f"the design file's bench has no run {', '.join(unlisted)}")

    # Write every copy before the first run, so that a change that no longer applies stops the check at once
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = sorted((ROOT / "sim").glob("*.sv"))
    if not models:
        fail(f"no macro or cell models in {ROOT / 'sim'}")
    if arguments.patch:
        patch = arguments.patch.resolve()
        if not patch.is_file():
            fail(f"no patch {arguments.patch}")
        copies = copy_design(sources + bench, base, work / "release", patch=patch)
        print(f"command_fields: release: the design's sources copied with {arguments.patch} applied", flush=True)
    else:
        copies = {path: path for path in sources + bench}
        print("command_fields: release: the design's own sources", flush=True)
    trees = [("release", copies)]
    for name, path, old, new, what in MUTANTS:
        trees.append((name, copy_design(sources + bench, base, work / name, change=(path, old, new))))
        print(f"command_fields: {name}: {path} copied with {what}", flush=True)

    # Run every tree on every run, a few side by side
    jobs = []
    for name, copies in trees:
        files = models + [copies[path] for path in sources] + [copies[path] for path in bench] + [rules]
        for entry in RUNS:
            jobs.append((name, entry, files))
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run, name, entry, top, files, arguments.simulate, work, arguments.timeout, period,
                               size.defines_for()) for name, entry, files in jobs]
        results = [future.result() for future in futures]

    # Judge each run
    outcomes = {}
    for (name, _, _), (label, status, seconds, found) in zip(jobs, results):
        fired, outcome = judge(status, seconds, found, arguments.timeout)
        print(f"command_fields: {label}: {outcome}", flush=True)
        outcomes.setdefault(name, []).append((label, fired, outcome, found["errors"]))

    # Judge the release and the mutants
    problems = []
    release = outcomes["release"]
    release_failed = [(label.split(" ", 1)[1], fired, outcome, errors)
                      for label, fired, outcome, errors in release if fired is not False]
    if release_failed:
        entry, fired, outcome, errors = release_failed[0]
        first = f"by the {errors[0][0]}: {errors[0][2]}" if fired and errors else outcome
        problems.append(f"release RTL failed in {len(release_failed)} of {len(release)} runs, first in {entry} {first}")
    caught = []
    for name, *_ in MUTANTS:
        runs = outcomes[name]
        unjudged = [f"{label} {outcome}" for label, fired, outcome, _ in runs if fired is None]
        firsts = sorted({errors[0][0] if errors else "bench" for _, fired, _, errors in runs if fired})
        failing = sum(1 for _, fired, _, _ in runs if fired)
        if unjudged:
            problems.append(f"{name} not judged: {'; '.join(unjudged)}")
        elif not failing:
            problems.append(f"{name} not caught, it passed {len(runs)} of {len(runs)} runs")
        else:
            caught.append(f"{name} in {failing} of {len(runs)} runs, first by the {' or '.join(firsts)}")
    release_text = "" if release_failed else f"release RTL passed {len(release)} runs with no rule error, "
    caught_text = f"{len(caught)} of {len(MUTANTS)} mutants caught" + (f" ({'; '.join(caught)})" if caught else "")
    problem_text = f"{'; '.join(problems)}, " if problems else ""
    passed = not problems
    print(f"command_fields: {problem_text}{release_text}{caught_text} {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
