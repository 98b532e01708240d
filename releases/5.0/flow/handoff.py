# Daleth-BVH hand-off folder

import argparse
import datetime
import hashlib
import pathlib
import re
import shutil
import subprocess
import sys

# Views, as hand-off name, file under the results folder, and what it is
VIEWS = [
    ("{top}.gds", "6_final.gds", "layout, kit cells as instances, SRAM macros as empty cells"),
    ("{top}.lef", "6_final.lef", "abstract, pins on M4 and M5, supply straps on M9, M1 to M9 obstructed"),
    ("{top}_slow.lib", "6_final_slow.lib", "timing model at SS, 0.63 V, 100 C"),
    ("{top}_fast.lib", "6_final_fast.lib", "timing model at FF"),
    ("{top}.v", "6_final.v", "final netlist, scan included, without fill and tap cells"),
    ("{top}_slow.spef", "6_final_slow.spef", "parasitics of the routed block, SS"),
    ("{top}_fast.spef", "6_final_fast.spef", "parasitics of the routed block, FF"),
    ("{top}_func.sdc", "6_final_func.sdc", "functional mode constraints as the layout resolved them"),
    ("{top}_shift.sdc", "6_final_shift.sdc", "scan shift mode constraints as the layout resolved them"),
    ("{top}_model.sdc", "6_final_model.sdc", "constraints the timing models were written from"),
    ("{top}_spares.csv", "6_final_spares.csv", "spare map: cell, master, kind, cluster, clock, place, nearest register and its distance"),
    ("{top}_pins.csv", "6_final_pins.csv", "every signal pin's edge, layer and centre, beside the earlier release's"),
]

# Slice placement, with the floorplan that fixes its slot grid
SLICE = [
    ("slice/slice_place.tcl", "checkout", "flow/slice_place.tcl", "slice register placement and slot check"),
    ("slice/slots.txt", "results", "3_place_slots.txt", "slot of each slice register in this block, database units"),
    ("slice/floorplan_pins.tcl", "results", "2_floorplan_pins.tcl", "pin placement, which sets the slice columns"),
    ("slice/floorplan_geometry.tcl", "results", "2_floorplan_geometry.tcl",
     "die, core and macro places, which bound the slice rows"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name the checkout's commit, marked dirty where tracked files differ from it; None outside a repository
def checkout_commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return None
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("-dirty" if changed.stdout.strip() else "")


# Name the last commit that changed what the layout is built from, since each stage is redone only when the
# content of its inputs changes
LAYOUT_SOURCES = ["design_compact.json", "rtl", "constraints", "flow", "tools/synth.tcl", "tools/tools.mk", "Makefile",
                  ":(exclude)flow/handoff.py", ":(exclude)flow/readback_*", ":(exclude)flow/bench.py",
                  ":(exclude)flow/ci.py", ":(exclude)flow/check_*"]


def source_commit():
    last = subprocess.run(["git", "log", "-1", "--format=%h", "--", *LAYOUT_SOURCES], capture_output=True, text=True)
    if last.returncode != 0 or not last.stdout.strip():
        return None
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", *LAYOUT_SOURCES],
                             capture_output=True, text=True)
    return last.stdout.strip() + ("-dirty" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off views with a manifest.")
    parser.add_argument("--results", required=True, type=pathlib.Path, help="folder of the final views")
    parser.add_argument("--output", required=True, type=pathlib.Path, help="hand-off folder, emptied first")
    parser.add_argument("--top", default="daleth_bvh")
    parser.add_argument("--commit", default="", help="commit the views were built from (default: the checkout's)")
    parser.add_argument("--run", default="", help="name of the run that built the views")
    parser.add_argument("--changes", type=pathlib.Path, help="change list of a metal-only ECO that the views carry")
    arguments = parser.parse_args()

    here = checkout_commit() or arguments.commit
    if not here:
        sys.exit("handoff: the checkout is no git repository, so give the views' commit with --commit")
    built = arguments.commit or source_commit() or here
    run = arguments.run or f"make final in {arguments.results}"

    # Collect the sources, failing on any that is missing or empty
    entries = []
    for name, source, description in VIEWS:
        entries.append((name.format(top=arguments.top), arguments.results / source, built, description))
    if arguments.changes:
        entries.append((f"{arguments.top}_eco_changes.txt", arguments.changes, here,
                        "metal-only ECO: each spare cell used, its function and the nets it takes"))
    for name, origin, source, description in SLICE:
        if origin == "checkout":
            entries.append((name, pathlib.Path(source), here, description))
        else:
            entries.append((name, arguments.results / source, built, description))
    missing = [str(path) for _, path, _, _ in entries if not path.is_file() or path.stat().st_size == 0]
    if missing:
        sys.exit("handoff: missing or empty: " + ", ".join(missing))

    # Refuse constraints that read files outside the hand-off
    for name, path, _, _ in entries:
        if name.endswith(".sdc"):
            for number, line in enumerate(open(path), 1):
                if re.match(r"\s*source\s", line):
                    sys.exit(f"handoff: {path}:{number} reads a file that the hand-off does not hold: {line.strip()}")

    # Copy and checksum
    if arguments.output.exists():
        shutil.rmtree(arguments.output)
    (arguments.output / "slice").mkdir(parents=True)
    rows = []
    for name, path, commit, description in entries:
        target = arguments.output / name
        shutil.copyfile(path, target)
        stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        rows.append((name, sha256(target), commit, stamp.strftime("%Y-%m-%d %H:%M UTC"), description))
        print(f"handoff: {name} from {path}")

    # Write the manifest
    width = max(len(row[0]) for row in rows)
    lines = [
        f"Hand-off of {arguments.top}",
        f"Views built from the sources of commit {built}",
        f"Run: {run}",
        f"Gathered from checkout {here} on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        f"{'file':<{width}}  {'sha256':<64}  {'commit':<14}  {'written':<20}  contents",
    ]
    for name, digest, commit, written, description in rows:
        lines.append(f"{name:<{width}}  {digest}  {commit:<14}  {written:<20}  {description}")
    (arguments.output / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files and MANIFEST.txt in {arguments.output}")


if __name__ == "__main__":
    main()
