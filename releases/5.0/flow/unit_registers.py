# Registers by unit in two netlists

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($", re.M)
REGISTERS = ("DFF", "SDF")
ENGINES = ("u_rebuild_scheduler", "u_refit_engine")


# Name the unit of a register as the slack report does: two levels inside the engines, one elsewhere, below the
# large top's own instance of the block
def unit_of(name):
    levels = re.sub(r"\[[^\]]*\]", "", name.split("$")[0]).split(".")
    if levels[0] == "u_bvh":
        levels = levels[1:]
    if len(levels) < 3 or levels[0] not in ENGINES:
        return levels[0] if len(levels) > 1 else "top level"
    return f"{levels[0]}.{levels[1]}"


def count(path):
    cells = 0
    registers = Counter()
    for master, name in CELL.findall(open(path).read()):
        cells += 1
        if master.startswith(REGISTERS):
            registers[unit_of(name)] += 1
    if not cells:
        sys.exit(f"unit_registers: no cells in {path}")
    return cells, registers


def main():
    parser = argparse.ArgumentParser(description="Count the registers of each unit in two netlists.")
    parser.add_argument("earlier", help="earlier netlist")
    parser.add_argument("later", help="later netlist")
    arguments = parser.parse_args()
    earlier_cells, earlier = count(arguments.earlier)
    later_cells, later = count(arguments.later)
    print(f"{'unit':40s} {'earlier':>8s} {'later':>8s} {'growth':>8s}")
    for unit in sorted(set(earlier) | set(later), key=lambda unit: -(later[unit] - earlier[unit])):
        print(f"{unit:40s} {earlier[unit]:8d} {later[unit]:8d} {later[unit] - earlier[unit]:+8d}")
    print(f"{'registers':40s} {sum(earlier.values()):8d} {sum(later.values()):8d} "
          f"{sum(later.values()) - sum(earlier.values()):+8d}")
    print(f"{'cells':40s} {earlier_cells:8d} {later_cells:8d} {later_cells - earlier_cells:+8d}")


if __name__ == "__main__":
    main()
