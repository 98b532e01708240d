#!/usr/bin/env python3
"""Hold cells of a layout"""

import argparse
import collections
import pathlib
import re
import sys


# Read the size of every master from the cell views
def master_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells that the repair put into a layout, by master.")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True, help="cell views, for the masters' areas")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's cells")
    arguments = parser.parse_args()

    # Collect the repair's cells from the components
    sizes = master_sizes(arguments.lef)
    pattern = re.compile(rf"^\s*-\s+({re.escape(arguments.prefix)}\d+)\s+(\S+)")
    counts = collections.Counter()
    in_components = False
    for line in arguments.def_file.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                counts[match.group(2)] += 1
    if not in_components:
        sys.exit(f"hold_cells: {arguments.def_file} has no components")
    unknown = [master for master in counts if master not in sizes]
    if unknown:
        sys.exit(f"hold_cells: no size for {', '.join(unknown)}")

    # Report by master, then the total
    total_area = 0.0
    for master, count in counts.most_common():
        area = count * sizes[master]
        total_area += area
        print(f"hold_cells: {count:6d} {master:24s} {area:8.1f} um2")
    print(f"hold_cells: {sum(counts.values())} cells, {total_area:.1f} um2 in {arguments.def_file}")


if __name__ == "__main__":
    main()
