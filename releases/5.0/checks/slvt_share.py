# SLVT share of the standard cells

import argparse
import sys
from collections import Counter
from pathlib import Path

from design_files import DesignFileError, kind_of, leaf_instances, read_def, read_netlist

LIMIT = 0.32


def masters_of(path):
    if path.suffix == ".def":
        return [master for master, _ in read_def(path)["components"].values()]
    return [master for _, master, _ in leaf_instances(read_netlist(path))]


def main():
    parser = argparse.ArgumentParser(description="Measure the share of SLVT cells among the standard cells.")
    parser.add_argument("design", type=Path, help="gate netlist (.v) or DEF")
    arguments = parser.parse_args()

    # Read the design
    print(f"slvt_share: reading {arguments.design}")
    try:
        masters = masters_of(arguments.design)
    except (OSError, DesignFileError) as error:
        sys.exit(f"slvt_share: can't read the design: {error} FAIL")

    # Sort the instances by kind and threshold flavour
    kinds = Counter(kind_of(master) for master in masters)
    unknown = sorted({master for master in masters if kind_of(master) is None})
    if unknown:
        sys.exit(f"slvt_share: {len(unknown)} masters are neither kit cells nor macros, first {unknown[0]} FAIL")
    cells = [master for master in masters if kind_of(master) == "cell"]
    if not cells:
        sys.exit("slvt_share: no standard cells FAIL")
    flavours = Counter(master.rsplit("_", 1)[1] for master in cells)
    print(f"slvt_share: {len(cells):,} standard cells ({flavours['L']:,} LVT, {flavours['SL']:,} SLVT, "
          f"{flavours['R']:,} RVT); left out {kinds['no function']:,} taps, fill and decaps and "
          f"{kinds['macro']} macros")

    # Judge the share
    share = flavours["SL"] / len(cells)
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt_share: {100 * share:.1f}% of {len(cells):,} cells (limit {100 * LIMIT:.0f}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
