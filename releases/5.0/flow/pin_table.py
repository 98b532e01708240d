# Daleth-BVH pin table

import argparse
import csv
import re
import sys
from pathlib import Path

import pins

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S | re.M)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# Read each signal pin's layer and centre, in um, from a DEF
def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"pin_table: {path} has no units or no PINS section")
    dbu = int(units.group(1))
    found = {}
    for match in PIN.finditer(section.group(1)):
        name, body = match.group(1), match.group(3)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = LAYER.search(body)
        placed = PLACED.search(body)
        if not layer or not placed:
            sys.exit(f"pin_table: {name} in {path} has no placed shape")
        x0, y0, x1, y1 = (int(value) for value in layer.group(2, 3, 4, 5))
        x, y = (int(value) for value in placed.groups())
        found[name] = (layer.group(1), (x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu)
    return found


def main():
    parser = argparse.ArgumentParser(description="List every signal pin's edge, layer and centre, beside an earlier "
                                                 "layout's, and check that both keep the edges and the order.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of this release")
    parser.add_argument("--earlier", required=True, help="final DEF of the release it replaces")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    now = read_pins(arguments.def_file)
    before = read_pins(arguments.earlier)
    rows = []
    faults = 0
    for edge, order in (("north", pins.NORTH_ORDER), ("west", pins.WEST_ORDER)):
        names = pins.expand(order, pins.port_widths(now))
        for layout, placed in (("new", now), ("earlier", before)):
            # Each layout's buses have its own design's widths
            wanted = pins.expand(order, pins.port_widths(placed))
            missing = [name for name in wanted if name not in placed]
            if missing:
                print(f"pin_table: {len(missing)} {edge} pins missing in the {layout} layout, first {missing[0]}")
                faults += 1
                continue
            axis = 1 if edge == "north" else 2
            positions = [placed[name][axis] for name in wanted]
            if edge == "north" and positions != sorted(positions):
                print(f"pin_table: the {layout} layout's north pins are out of order")
                faults += 1
            if edge == "west" and positions != sorted(positions, reverse=True):
                print(f"pin_table: the {layout} layout's west pins are out of order")
                faults += 1
        # List every pin of this layout, with the earlier place where the earlier layout has the pin
        for name in names:
            if name in now:
                earlier = [f"{before[name][1]:.3f}", f"{before[name][2]:.3f}"] if name in before else ["", ""]
                rows.append([name, edge, now[name][0], f"{now[name][1]:.3f}", f"{now[name][2]:.3f}"] + earlier)
    others = sorted(set(now) - {row[0] for row in rows})
    if others:
        print(f"pin_table: {len(others)} pins on no edge's list, first {others[0]}")
        faults += 1
    if faults:
        sys.exit(f"pin_table: {faults} faults, no table written FAIL")

    # Write the table
    with open(arguments.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["pin", "edge", "layer", "x_um", "y_um", "earlier_x_um", "earlier_y_um"])
        writer.writerows(rows)
    print(f"pin_table: {len(rows)} pins on the same edges in the same order as the earlier layout, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
