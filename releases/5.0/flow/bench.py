#!/usr/bin/env python3
"""Bench runs in Verilator"""

import argparse
import json
import pathlib
import subprocess
import sys
import time

def main():
    parser = argparse.ArgumentParser(description="Build the bench once and run each of its entries.")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design_compact.json"))
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/bench"))
    arguments = parser.parse_args()
    build = arguments.build
    design = json.loads(arguments.design.read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    # Build the bench once, with the project's own cell and macro models
    # Split the C++ into small files and compile it without optimization: that build takes half a minute against
    # seven, and the runs stay under a second.
    models = sorted(str(path) for path in pathlib.Path("sim").glob("*.sv"))
    includes = [f"-I{folder}" for folder in design["inc"] + bench["inc"]]
    defines = [f"+define+{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--output-split", "5000", "--output-split-cfuncs", "500", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "--top-module", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Mdir", str(build), "-o", "bench", *includes, *defines, *models, *design["files"], *bench["files"]]
    print(f"bench: building {bench['top']} in {build}", flush=True)
    build.mkdir(parents=True, exist_ok=True)
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((build / "build.log").read_text()[-3000:])
            sys.exit("bench: the build failed")

    # Run each entry, with the clock period last
    failed = []
    for entry in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in entry.split())
        started = time.monotonic()
        run = subprocess.run([str(build / "bench"), *entry.split(), f"+period_ns={period}"],
                             capture_output=True, text=True, timeout=10 * bench["seconds"])
        output = run.stdout + run.stderr
        (build / f"{name}.log").write_text(output)
        # Leave out the simulator's own closing report
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        passed = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        seconds = time.monotonic() - started
        print(f"bench: {name} {'passed' if passed else 'FAILED'} in {seconds:.1f} s", flush=True)
        if not passed:
            failed.append(name)
            print("\n".join("  " + line for line in lines[-10:]))

    print(f"bench: {len(bench['plusargs']) - len(failed)} of {len(bench['plusargs'])} runs passed")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
