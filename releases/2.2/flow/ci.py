#!/usr/bin/env python3
"""Continuous integration steps"""

import argparse
import subprocess
import time

CONFIG = "signoff/daleth_bvh_1g1_lp.toml"
SOURCES = "build/release22/sources"


def main():
    parser = argparse.ArgumentParser(description="Run the CI steps in order and count them.")
    parser.add_argument("--signoff-checks", default="lock,design,bench")
    arguments = parser.parse_args()

    # Steps, each with the steps whose results it needs
    # The release's sources are the root's with its patch applied to a copy. The layout up to global placement is
    # release 2.1's, which the metal-only ECO then changes on the routed database. The self-test runs the race check
    # on the release 2.1 layout, its bad input.
    steps = [
        ("release sources", ["make", "--no-print-directory", "sources"], None),
        ("sign-off bench", ["signoff", "run", CONFIG, "--only", arguments.signoff_checks], "release sources"),
        ("model tests", ["python3", "-m", "pytest", "-q", f"{SOURCES}/model/test_model.py"], "release sources"),
        ("layout to global placement", ["make", "--no-print-directory", "place"], None),
        ("placement checks", ["make", "--no-print-directory", "check-place"], "layout to global placement"),
        ("early sign-off", ["make", "--no-print-directory", "early"], "layout to global placement"),
        ("floorplan check", ["make", "--no-print-directory", "check-floorplan"], "layout to global placement"),
        ("release 2.1 layout", ["make", "--no-print-directory", "release21"], "layout to global placement"),
        ("check self-test", ["make", "--no-print-directory", "check-selftest"], "release 2.1 layout"),
        ("release layout", ["make", "--no-print-directory", "final"], ("release sources", "release 2.1 layout")),
        ("equivalence", ["make", "--no-print-directory", "equiv"], "release layout"),
        ("ECO sign-off", ["signoff", "run", CONFIG, "--only", "frozen,equiv", "--out", "build/signoff/ci_eco"],
         "release layout"),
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
