# Daleth-BVH bump feed points

import argparse
import re
import sys

# Bump grid
# Each rail's bumps stand on a 50 um grid from the block's origin, the other rail's staggered by 25 um both ways,
# as in the earlier releases. A bump counts only where its whole 16 um pad lies on the die.
PITCH = 50.0
PAD = 16.0
FIRST_BUMP = {"VDD": (18.78, 8.78), "VSS": (43.78, 33.78)}

# Feed points: a pad lands on every strap of its rail whose centre line it covers, at its centre and 6 um to
# either side along the strap
LAYER = "M9"
POINT_OFFSETS = (-6.0, 0.0, 6.0)


def read_straps(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)",
                                                   text).groups()]
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"bump_sources: {path} has no SPECIALNETS")
    straps = {}
    for net_text in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        net = net_text.split()[0]
        for x0, y0, x1, y1 in re.findall(rf"{LAYER}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+"
                                         rf"\(\s*(\d+)\s+(\d+)\s*\)", net_text):
            if x0 != x1:
                sys.exit(f"bump_sources: a {LAYER} strap of {net} runs east and west")
            straps.setdefault(net, []).append(int(x0) / dbu)
    return die, {net: sorted(set(xs)) for net, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser(description="List each rail's feed points from the bumps over the die.")
    parser.add_argument("def_file", help="floorplan DEF with the power grid")
    arguments = parser.parse_args()
    die, straps = read_straps(arguments.def_file)
    x0, y0, x1, y1 = die
    for net, (first_x, first_y) in FIRST_BUMP.items():
        if net not in straps:
            sys.exit(f"bump_sources: no {LAYER} straps on {net}")
        points = []
        bumps = 0
        y = first_y
        while y + PAD / 2 <= y1:
            x = first_x
            while x + PAD / 2 <= x1:
                if x - PAD / 2 >= x0 and y - PAD / 2 >= y0:
                    covered = [strap for strap in straps[net] if abs(strap - x) <= PAD / 2]
                    points += [(strap, y + offset) for strap in covered for offset in POINT_OFFSETS]
                    bumps += 1
                x += PITCH
            y += PITCH
        print(f"# {net}: {bumps} bumps, {len(points)} points")
        print(f"sources.{net} = [")
        for row in range(0, len(points), 3):
            print("    " + " ".join(f'["{LAYER}", {px:.2f}, {py:.2f}],' for px, py in points[row:row + 3]))
        print("]")


if __name__ == "__main__":
    main()
