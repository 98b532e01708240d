#!/usr/bin/env python3
"""Design file of a frozen release tree, with its paths led into the tree"""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a frozen tree's design file whose sources, bench, "
                                                 "model and constraints are named from the project's root.")
    parser.add_argument("--tree", type=Path, required=True, help="the release's tree, such as releases/2.0")
    parser.add_argument("--design", required=True, help="design file inside the tree")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    # Lead every source of the tree into it
    design = json.loads((arguments.tree / arguments.design).read_text())
    inside = lambda name: str(arguments.tree / name)
    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    design["bench"]["files"] = [inside(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [inside(name) for name in design["bench"]["inc"]]
    design["model"] = inside(design["model"])
    design["flow"]["config"] = inside(design["flow"]["config"])
    design["flow"]["sdc"] = [inside(name) for name in design["flow"]["sdc"]]

    # Check that each named file is there
    named = design["files"] + design["bench"]["files"] + design["flow"]["sdc"] + [design["model"]]
    missing = [name for name in named if not Path(name).exists()]
    if missing:
        raise SystemExit(f"tree_design: {len(missing)} files missing, first {missing[0]}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"tree_design: {len(design['files'])} sources of {arguments.tree} in {arguments.output}")


if __name__ == "__main__":
    main()
