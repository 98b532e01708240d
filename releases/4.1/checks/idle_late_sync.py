# Command after hresetn with a late completion toggle

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

from simulation import run_simulator

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
BENCH = CHECKS / "idle_late_sync_tb.sv"
TOP = "idle_late_sync_tb"

SUMMARY = re.compile(r"^idle_late_sync: (\d+) trials, (\d+) REFIT writes taken, (\d+) wrong outcomes")
RESULT = re.compile(r"^idle_late_sync: RESULT (\w+)")

# Each half of the release 1.2 idle change taken out again: the file, the text that must be found exactly once,
# its replacement and what the copy then does
MUTANTS = [
    ("idle_early", "rtl/engine_control.sv",
     "      engine_idle <= (state == STATE_IDLE) && (state_next == STATE_IDLE);\n",
     "      engine_idle <= state_next == STATE_IDLE;\n",
     "idle rising one clk edge ahead of the completion toggle"),
    ("no_idle_stage", "rtl/daleth_bvh.sv",
     "  always_ff @(posedge hclk) begin\n    engine_idle_hclk <= engine_idle_synchronized;\n  end\n",
     "  assign engine_idle_hclk = engine_idle_synchronized;\n",
     "no hclk flop after the idle synchronizer"),
]


def fail(message):
    print(f"idle_late_sync: {message} FAIL")
    sys.exit(1)


# Copy the design's sources into a folder of the run, with one change or a patch
# The copy keeps each file's path below the design file's own folder, so that rtl/engine_control.sv names the same
# file in the tree's design, in a release's patched copy and in a patch.
def copy_rtl(design, base, folder, change=None, patch=None):
    shutil.rmtree(folder, ignore_errors=True)
    copies = []
    for name in design["files"]:
        source = (ROOT / name).resolve()
        try:
            relative = source.relative_to(base)
        except ValueError:
            fail(f"{name} is not below the design file's folder {base}, so it cannot be copied")
        target = folder / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copies.append(target)

    if change:
        name, old, new = change
        target = folder / name
        if target not in copies:
            fail(f"{name} is not a source of the design")
        text = target.read_text()
        if text.count(old) != 1:
            fail(f"cannot mutate {name}: {old.strip().splitlines()[0]!r} found {text.count(old)} times")
        target.write_text(text.replace(old, new))

    if patch:
        if shutil.which("patch") is None:
            fail("no patch command")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(patch.resolve())],
                                capture_output=True, text=True, stdin=subprocess.DEVNULL)
        if result.returncode != 0:
            fail(f"patch {patch} does not apply: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    return copies


# Run the bench on one copy and read its verdict
def run(name, sources, plusargs, simulate, work, timeout):
    models = sorted((ROOT / "sim").glob("*.sv"))
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{path}\n" for path in models + sources + [BENCH] + plusargs))
    log_path = work / f"{name}.log"
    command = shlex.split(simulate) + [TOP, str(file_list)]
    print(f"idle_late_sync: {name}: simulating, log in {log_path}", flush=True)
    found = {"result": None, "wrong": None, "errors": []}

    def read_line(line):
        line = line.rstrip()
        if line.startswith("ERROR") and len(found["errors"]) < 3:
            found["errors"].append(line)
            print(f"idle_late_sync: {name}: {line}", flush=True)
        if not line.startswith("idle_late_sync: "):
            return
        summary = SUMMARY.match(line)
        if summary:
            found["wrong"] = int(summary.group(3))
        result = RESULT.match(line)
        if result:
            found["result"] = result.group(1)
        if " offset " not in line or line.endswith(" WRONG"):
            print(f"idle_late_sync: {name}: {line[16:]}", flush=True)

    status, seconds = run_simulator(command, log_path, timeout, read_line)
    return status, seconds, found


def main():
    parser = argparse.ArgumentParser(description="Sweep a REFIT write across the end of a BUILD that hresetn alone "
                                                 "met, with the completion toggle's first synchronizer flop one "
                                                 "hclk edge late. The design must pass, and the bench must fail "
                                                 "each copy with one half of the idle change taken out.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "idle_late_sync")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json", help="design file of the release")
    parser.add_argument("--patch", type=Path, help="apply this patch (-p1) to the design's copy before its run; the "
                                                   "mutants are still made from the design's own sources")
    parser.add_argument("--late-sync", choices=("toggle", "idle", "none"), default="toggle",
                        help="first synchronizer flop that resolves one hclk edge late in every run")
    arguments = parser.parse_args()
    if not arguments.simulate:
        fail("no simulator command: give --simulate or set SIMULATE")

    # Gather the design and the work folder
    design = json.loads((ROOT / arguments.design).read_text())
    base = (ROOT / arguments.design).resolve().parent
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+late_sync={arguments.late_sync}"]

    # Write every copy before the first run, so that a change that no longer applies stops the check at once
    if arguments.patch:
        runs = [("rtl", copy_rtl(design, base, work / "rtl", patch=arguments.patch))]
        print(f"idle_late_sync: rtl: the design's sources copied with {arguments.patch} applied", flush=True)
    else:
        runs = [("rtl", [ROOT / name for name in design["files"]])]
        print(f"idle_late_sync: rtl: the design's sources from {arguments.design}", flush=True)
    for name, path, old, new, what in MUTANTS:
        runs.append((name, copy_rtl(design, base, work / name, change=(path, old, new))))
        print(f"idle_late_sync: {name}: {path} copied with {what}", flush=True)

    # Run the design, then each mutant
    outcomes = []
    for name, sources in runs:
        status, seconds, found = run(name, sources, plusargs, arguments.simulate, work, arguments.timeout)
        if status is None:
            outcome, judged = f"timed out after {arguments.timeout} s", None
        elif status != 0:
            first = f", first: {found['errors'][0]}" if found["errors"] else ""
            outcome, judged = f"the simulator exited {status} after {seconds:.0f} s{first}", None
        elif found["result"] not in ("PASS", "FAIL") or found["wrong"] is None:
            outcome, judged = f"no verdict from the bench ({found['result'] or 'none'}) after {seconds:.0f} s", None
        else:
            outcome = f"bench {found['result']} with {found['wrong']} wrong outcomes in {seconds:.1f} s"
            judged = found["result"]
        print(f"idle_late_sync: {name}: {outcome}", flush=True)
        outcomes.append((name, outcome, judged, found["wrong"]))

    # Judge the design and the mutants
    design_name, design_outcome, design_judged, _ = outcomes[0]
    design_passed = design_judged == "PASS"
    caught = [name for name, _, judged, wrong in outcomes[1:] if judged == "FAIL" and wrong]
    missed = [f"{name} ({outcome})" for name, outcome, judged, wrong in outcomes[1:] if not (judged == "FAIL" and wrong)]
    passed = design_passed and not missed
    design_text = "rtl passed the bench" if design_passed else f"rtl failed: {design_outcome}"
    missed_text = f", not caught: {'; '.join(missed)}" if missed else ""
    print(f"idle_late_sync: {design_text}, {len(caught)} of {len(MUTANTS)} mutants caught by the bench's checks"
          f"{missed_text} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
