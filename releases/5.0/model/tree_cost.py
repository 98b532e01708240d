#!/usr/bin/env python3
"""Tree cost of BUILD under the SAH depth rule"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bvh_model import INSTANCE_COUNTS, Engine, make_box, tree_cost     # noqa: E402
from bvh_model.formats import SAH_DEPTH, sah_limit                     # noqa: E402

LIMIT = 0xFFFF
CLUSTER_SIZE = 64


def clamp(value):
    return max(0, min(LIMIT, value))


def rules(count):
    return [
        ("fixed depth 4", lambda root: SAH_DEPTH),
        ("depth from the root count", sah_limit),
        ("every level", lambda root: count),
    ]


def workload_corners(count):
    """Cluster corners of the workload, one cluster of 64 instances each."""
    steps = {512: (2000, 57000), 1024: (2000, 20000, 39000, 57000)}[count]
    corners = [(x, y, z) for z in (2000, 57000) for y in (2000, 57000) for x in steps]
    assert len(corners) * CLUSTER_SIZE == count
    return corners


def workload_scene(count=512):
    rng = random.Random(1001)
    corners = workload_corners(count)
    boxes = []
    for index in range(count):
        x, y, z = corners[index % len(corners)]
        low = [rng.randint(x, x + 5000), rng.randint(y, y + 5000), rng.randint(z, z + 5000)]
        size = [rng.randint(50, 600) for _ in range(3)]
        boxes.append(make_box(*low, *[clamp(low[axis] + size[axis]) for axis in range(3)]))
    return boxes


def clustered_scene(seed, count=512):
    rng = random.Random(seed)
    centres = [[rng.randint(8000, LIMIT - 8000) for _ in range(3)] for _ in range(12)]
    boxes = []
    for _ in range(count):
        centre = rng.choice(centres)
        middle = [clamp(round(rng.gauss(centre[axis], 6000))) for axis in range(3)]
        half = [rng.randint(200, 3000) // 2 for _ in range(3)]
        low = [clamp(middle[axis] - half[axis]) for axis in range(3)]
        high = [clamp(middle[axis] + half[axis]) for axis in range(3)]
        boxes.append(make_box(*low, *high))
    rng.shuffle(boxes)
    return boxes


def build_cycles(traces, count):
    """Estimate from the per-node figures of the specification."""
    cycles = 60 + (count + 1) // 2
    for node in traces:
        if node.method == "middle":
            cycles += 20 + (node.count if node.count >= 5 else 0)
        else:
            cycles += 90 + 2 * node.count
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Tree cost of a BUILD over every instance")
    parser.add_argument("--instances", type=int, choices=INSTANCE_COUNTS, default=512)
    count = parser.parse_args().instances

    scenes = [("workload", workload_scene(count))]
    scenes += [(f"clustered {seed}", clustered_scene(seed, count)) for seed in (1, 2, 3)]
    print(f"{'scene':<14}" + "".join(f"{name:>28}" for name, _ in rules(count)))
    for scene, boxes in scenes:
        cells = []
        for _, rule in rules(count):
            engine = Engine(count)
            engine.sah_limit = rule
            for index, box in enumerate(boxes):
                engine.update(index, box)
            outcome = engine.build(count)
            cost = tree_cost(engine, count)
            cells.append(f"{cost:7.2f} ({build_cycles(outcome.traces[0], count):6d} cycles)")
        print(f"{scene:<14}" + "".join(f"{cell:>28}" for cell in cells))


if __name__ == "__main__":
    main()
