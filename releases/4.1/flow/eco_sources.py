#!/usr/bin/env python3
"""Release sources from the frozen tree and a patch"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# Folders that the patch may change. Test inputs stay in tests/cases, where the bench reads them from the
# project's root, so a release adds its own cases there beside the frozen ones.
FOLDERS = ["rtl", "tb", "model"]


def main():
    parser = argparse.ArgumentParser(description="Copy the frozen sources, apply a release patch to the copy, and "
                                     "write a design file whose paths lead to the copy.")
    parser.add_argument("--patch", type=pathlib.Path, required=True)
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    output = arguments.output

    # Copy the frozen sources
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(folder, output / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    shutil.copy(arguments.design, output / "design.json")
    print(f"sources: copied {', '.join(FOLDERS)} and {arguments.design} to {output}", flush=True)

    # Apply the patch, and refuse any hunk that does not apply cleanly
    command = ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-F", "0", "-d", str(output),
               "-i", str(arguments.patch.resolve())]
    run = subprocess.run(command, capture_output=True, text=True)
    print("\n".join("  " + line for line in run.stdout.splitlines()))
    if run.returncode != 0 or list(output.rglob("*.rej")):
        print(run.stderr)
        sys.exit(f"sources: {arguments.patch} does not apply to the frozen sources")

    # Lead the design file's sources, bench, data and model to the copy
    design_file = output / "design.json"
    design = json.loads(design_file.read_text())

    def moved(path):
        return str(output.absolute() / path) if path.split("/")[0] in FOLDERS else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])

    # Lead the flow's files into this tree. Every path is a full one, since sign-off reads the design file from the
    # project's root, whose flow and constraints are those of a later release.
    flow = design["flow"]
    flow["config"] = str(pathlib.Path(flow["config"]).absolute())
    flow["sdc"] = [str(pathlib.Path(path).absolute()) for path in flow["sdc"]]
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    missing = [path for path in design["files"] + bench["files"] if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"sources: the design file names missing files: {' '.join(missing)}")
    print(f"sources: {design_file} names {len(design['files'])} sources and {len(bench['files'])} bench files")


if __name__ == "__main__":
    main()
