#!/usr/bin/env python3
"""Worst-case subtree rebuild cycles from the per-node estimates"""

import argparse
import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bvh_model.formats import INSTANCE_COUNTS, sah_limit        # noqa: E402

SUBTREE_FIXED = 27


def sah_node(count, evaluators):
    return (90 if evaluators == 3 else 170) + 2 * count


def middle_node(count):
    return 20 + (count if count >= 5 else 0)


def worst_case(root_count, evaluators, limit):
    """Highest cycle count over every split that SAH may choose at each node."""

    @functools.lru_cache(maxsize=None)
    def worst(count, depth):
        if count < 3:
            return 0
        if depth >= limit:
            half = count >> 1
            return middle_node(count) + worst(half, depth) + worst(count - half, depth)
        children = max(worst(left, depth + 1) + worst(count - left, depth + 1) for left in range(1, count))
        return sah_node(count, evaluators) + children

    return SUBTREE_FIXED + (root_count + 1) // 2 + 1 + worst(root_count, 0)


def main():
    parser = argparse.ArgumentParser(description="Worst-case rebuild cycles by root count")
    parser.add_argument("--instances", type=int, choices=INSTANCE_COUNTS, default=512)
    instances = parser.parse_args().instances

    # each step of the depth limit up to the instance count
    counts = [64, 65, 128, 129, 256, 257, 512, 513, 1024]
    counts = [count for count in counts if count <= instances]
    print(f"{'root count':>10} {'L':>3} {'3 evaluators':>14} {'1 evaluator':>13} {'L = 4, 3 evaluators':>21}")
    for count in counts:
        limit = sah_limit(count)
        print(f"{count:>10} {limit:>3} {worst_case(count, 3, limit):>14,} {worst_case(count, 1, limit):>13,}"
              f" {worst_case(count, 3, 4):>21,}")


if __name__ == "__main__":
    main()
