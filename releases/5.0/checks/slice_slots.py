# Slice registers against their slots

import argparse
import math
import re
import sys
from pathlib import Path

from design_files import DesignFileError, read_def, unescape

LIMIT = 2.0

# One slot a line, as the placement writes it: the instance name as a Tcl list element, then x and y in the
# database units of the layout. Lines that begin with # are notes.
SLOT = re.compile(r"^(?:\{(?P<braced>[^{}]+)\}|(?P<bare>[^\s{}]+))\s+(?P<x>-?\d+)\s+(?P<y>-?\d+)$")


def read_slots(path):
    slots = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("#"):
            continue
        match = SLOT.match(line)
        if not match:
            raise DesignFileError(f"{path}, line {number}: can't read '{line[:60]}'")
        name = unescape(match["braced"] or match["bare"])
        if name in slots:
            raise DesignFileError(f"{path}, line {number}: {name} has a second slot")
        slots[name] = (int(match["x"]), int(match["y"]))
    if not slots:
        raise DesignFileError(f"{path}: no slots")
    return slots


def main():
    parser = argparse.ArgumentParser(description="Measure each slice register's distance from its slot.")
    parser.add_argument("design", type=Path, help="final DEF")
    parser.add_argument("--slots", type=Path, required=True, help="slot file of the placement")
    arguments = parser.parse_args()

    # Read the slots and the layout
    print(f"slice_slots: reading {arguments.slots} and {arguments.design}")
    try:
        slots = read_slots(arguments.slots)
        design = read_def(arguments.design)
    except (OSError, DesignFileError) as error:
        sys.exit(f"slice_slots: can't measure: {error} FAIL")
    dbu = design["dbu"]

    # Measure each register
    distances = {}
    missing = []
    for name, (x, y) in slots.items():
        _, location = design["components"].get(name, (None, None))
        if location is None:
            missing.append(name)
            continue
        distances[name] = math.hypot(location[0] - x, location[1] - y) / dbu
    far = sorted((name for name, distance in distances.items() if distance > LIMIT), key=distances.get, reverse=True)
    for name in missing[:10]:
        print(f"slice_slots: {name} is missing or unplaced")
    for name in far[:10]:
        print(f"slice_slots: {name} lies {distances[name]:.3f} um from its slot")

    # Judge
    worst = max(distances.values(), default=0.0)
    verdict = "PASS" if distances and not far and not missing else "FAIL"
    print(f"slice_slots: {len(distances)} of {len(slots)} registers found, worst {worst:.3f} um from the slot, "
          f"{len(far)} beyond {LIMIT:.1f} um, {len(missing)} missing {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
