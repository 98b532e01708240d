# Sweep latency over the bench runs

import argparse
import json
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

from simulation import run_simulator

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
PROBE = CHECKS / "sweep_latency_probe.sv"
BOUND = 12

SUMMARY = re.compile(r"^sweep latency probe: worst (-?\d+) cycles over (\d+) instances in (\d+) sweeps, (\d+) errors")

# One more register stage between the quantizer and the bin requests, with the tags that follow the instance
# delayed to match, so that the copy still bins correctly and only takes a cycle longer
DELAY_SWEEP = [
    ("  logic [4:0]       instance_pending;\n  logic [4:0]       instance_last;\n  qbox_t            quantized;\n",
     "  logic [5:0]       instance_pending;\n  logic [5:0]       instance_last;\n  qbox_t            quantized;\n"
     "  qbox_t            quantized_early;\n"),
    ("instance_pending <= {instance_pending[3:0], leaf_pending[2]};",
     "instance_pending <= {instance_pending[4:0], leaf_pending[2]};"),
    ("instance_last <= {instance_last[3:0], leaf_last[2]};",
     "instance_last <= {instance_last[4:0], leaf_last[2]};"),
    (".quantized  (quantized[8 * c +: 8])", ".quantized  (quantized_early[8 * c +: 8])"),
    ("  assign binning = instance_pending[4];\n  assign swept = binning && instance_last[4];\n",
     "  always_ff @(posedge clk) begin\n    quantized <= quantized_early;\n  end\n\n"
     "  assign binning = instance_pending[5];\n  assign swept = binning && instance_last[5];\n"),
]


# Copy the RTL into the work folder, with the sweep delayed if asked
# The copy keeps each file's path below the design file's own folder, which a release's patched copy names in full.
def copy_rtl(design, base, work, delay_sweep):
    copies = []
    for name in design["files"]:
        source = (ROOT / name).resolve()
        try:
            relative = source.relative_to(base)
        except ValueError:
            sys.exit(f"sweep_latency: {name} is not below the design file's folder {base}, so it cannot be copied "
                     "FAIL")
        target = work / "rtl" / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if delay_sweep and Path(name).name == "bin_sweep.sv":
            for old, new in DELAY_SWEEP:
                if text.count(old) != 1:
                    sys.exit(f"sweep_latency: cannot delay the sweep, {old.strip()!r} found {text.count(old)} "
                             f"times in {name} FAIL")
                text = text.replace(old, new)
            print(f"sweep_latency: {name} copied with one more stage between the quantizer and the bins", flush=True)
        target.write_text(text)
        copies.append(target)
    return copies


# Run the bench once and read the bench's and the probe's verdicts
def run(name, files, plusargs, simulate, work, timeout):
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files + plusargs))
    log_path = work / f"{name}.log"
    command = shlex.split(simulate) + ["daleth_bvh_tb", str(file_list)]
    found = {"summary": None, "bench": None, "errors": []}

    def read_line(line):
        line = line.rstrip()
        match = SUMMARY.match(line)
        if match:
            found["summary"] = [int(value) for value in match.groups()]
        elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            found["bench"] = line
        elif line.startswith("ERROR") or "Error" in line:
            if "sweep latency" not in line and "bin write" not in line and "sweep position" not in line:
                found["errors"].append(line)

    status, seconds = run_simulator(command, log_path, timeout, read_line)
    return status, seconds, found


def main():
    parser = argparse.ArgumentParser(description="Run every bench run with a probe that pairs each leaf-order read "
                                                 "of the sweep with its bin writes, and hold the latency to the bound.")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"), help="simulator command (SIMULATE)")
    parser.add_argument("--delay-sweep", action="store_true", help="run on a copy of the RTL with one more stage "
                                                                    "in the sweep")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "sweep_latency")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--design", type=Path, default=ROOT / "design_compact.json", help="design file of the release")
    arguments = parser.parse_args()
    if not arguments.simulate:
        sys.exit("sweep_latency: no simulator command: give --simulate or set SIMULATE FAIL")

    # Gather the sources, the bench and the probe
    os.chdir(ROOT)
    design = json.loads((ROOT / arguments.design).read_text())
    base = (ROOT / arguments.design).resolve().parent
    bench = design["bench"]
    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    models = sorted((ROOT / "sim").glob("*.sv"))
    files = (models + copy_rtl(design, base, work, arguments.delay_sweep) + [ROOT / name for name in bench["files"]]
             + [PROBE])
    period = design["clocks"][0]["period_ns"]

    # Run each entry of the bench
    worst = -1
    instances = 0
    late = []
    broken = []
    for entry in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in entry.split())
        plusargs = entry.split() + [f"+period_ns={period}"]
        status, seconds, found = run(name, files, plusargs, arguments.simulate, work, arguments.timeout)
        if found["summary"] is None:
            broken.append(name)
            reason = "timed out" if status is None else f"exit {status}"
            print(f"sweep_latency: {name}: no probe summary ({reason}, {seconds:.0f} s), log in {work / name}.log",
                  flush=True)
            continue
        run_worst, run_instances, sweeps, errors = found["summary"]
        worst = max(worst, run_worst)
        instances += run_instances
        if errors or run_worst > BOUND:
            late.append(name)
        bench_passed = status == 0 and found["bench"] == "BENCH PASS" and not found["errors"]
        if not bench_passed:
            broken.append(name)
        outcome = "bench passed" if bench_passed else f"bench failed, {(found['errors'] or [found['bench']])[0]}"
        print(f"sweep_latency: {name}: worst {run_worst} cycles over {run_instances} instances in {sweeps} sweeps, "
              f"{errors} probe errors, {outcome}, {seconds:.1f} s", flush=True)

    # Judge all runs
    runs = len(bench["plusargs"])
    failed = late or broken or instances == 0
    print(f"sweep_latency: worst {worst} cycles against the bound of {BOUND} with {len(broken)} other failures, "
          f"{len(late)} of {runs} runs late, over {instances} instances {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
