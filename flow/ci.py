#!/usr/bin/env python3
"""Continuous integration steps"""

import argparse
import subprocess
import time

CONFIG = "signoff/daleth_bvh_large.toml"
RELEASE42_CONFIG = "signoff/daleth_bvh_compact_1g2.toml"


def main():
    parser = argparse.ArgumentParser(description="Run the CI steps in order and count them.")
    parser.add_argument("--signoff-checks", default="lock,design,bench")
    arguments = parser.parse_args()

    # Steps, each with the steps whose results it needs
    # Release 5.2's placement is release 5.0's, laid out through global placement in release 5.0's tree, and that
    # placed netlist is proved equal to the tree's RTL. The bench runs on the RTL at 512 instances as well, and release 4.2's
    # bench runs on its patched sources. The self-test runs every check on its bad input but the race check,
    # whose bad input is release 2.1's routed layout and would add that whole flow to every landing, and the stage
    # slack case, which times release 5.0's final layout; make signoff runs both after the project checks.
    steps = [
        ("sign-off bench", ["signoff", "run", CONFIG, "--only", arguments.signoff_checks, "--out",
                            "build/signoff/ci_bench"], None),
        ("bench at 512 instances", ["python3", "flow/bench.py", "--design", "design_compact.json", "--build",
                                    "build/ci_bench512"], None),
        ("release 4.2's sources", ["make", "--no-print-directory", "release42-sources"], None),
        ("release 4.2's sign-off bench", ["signoff", "run", RELEASE42_CONFIG, "--only", "lock,design,bench", "--out",
                                          "build/signoff/ci_bench_release42"], "release 4.2's sources"),
        ("model tests", ["python3", "-m", "pytest", "-q", "model/test_model.py"], None),
        ("check self-test", ["make", "--no-print-directory", "check-selftest-cases"], None),
        ("release tail REFIT at two clk periods", ["make", "--no-print-directory", "check-tail-refit"], None),
        ("layout to global placement", ["make", "--no-print-directory", "place"], None),
        ("placement checks", ["make", "--no-print-directory", "check-place"], "layout to global placement"),
        ("early sign-off", ["make", "--no-print-directory", "early"], "layout to global placement"),
        ("floorplan check", ["make", "--no-print-directory", "check-floorplan"], "layout to global placement"),
        ("utilization check", ["make", "--no-print-directory", "check-utilization"], "layout to global placement"),
        ("equivalence", ["make", "--no-print-directory", "equiv-place"], "layout to global placement"),
    ]

    results = {}
    for name, command, needs in steps:
        needs = (needs,) if isinstance(needs, str) else needs or ()
        failed = [need for need in needs if not results[need]]
        if failed:
            print(f"ci: {name} FAILED, not run because {' and '.join(failed)} failed", flush=True)
            results[name] = False
            continue
        print(f"ci: {name}: {' '.join(command)}", flush=True)
        started = time.monotonic()
        results[name] = subprocess.run(command, stdin=subprocess.DEVNULL).returncode == 0
        seconds = time.monotonic() - started
        print(f"ci: {name} {'passed' if results[name] else 'FAILED'} in {seconds:.0f} s", flush=True)

    passed = sum(results.values())
    print(f"{passed} passed, {len(results) - passed} failed")
    raise SystemExit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
