#!/usr/bin/env python3
"""Test case generator"""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bvh_model import INSTANCE_COUNTS, CaseWriter, Engine, make_box     # noqa: E402
from bvh_model.device import ADDRESS_COUNT, ADDRESS_RATIO, ADDRESS_STATUS   # noqa: E402
from bvh_model.formats import COMMAND_BUILD, COMMAND_REFIT, SAH_BASE_COUNT, box_fields, sah_limit   # noqa: E402
from tree_cost import clustered_scene, workload_corners           # noqa: E402

BUILD = COMMAND_BUILD
REFIT = COMMAND_REFIT
LIMIT = 0xFFFF


def clamp(value):
    return max(0, min(LIMIT, value))


def box_at(x, y, z, size=(0, 0, 0)):
    return make_box(x, y, z, clamp(x + size[0]), clamp(y + size[1]), clamp(z + size[2]))


def random_box(rng, low, high, size_low, size_high):
    corner = [rng.randint(low[axis], high[axis]) for axis in range(3)]
    size = [rng.randint(size_low, size_high) for _ in range(3)]
    return box_at(*corner, size)


def moved(box, dx, dy, dz):
    fields = box_fields(box)
    shift = (dx, dy, dz)
    size = [fields[axis + 3] - fields[axis] for axis in range(3)]
    corner = [clamp(fields[axis] + shift[axis]) for axis in range(3)]
    corner = [min(corner[axis], LIMIT - size[axis]) for axis in range(3)]
    return box_at(*corner, size)


def node_slots(device, count):
    """Valid node slots with their words and link words."""
    layout = device.layout
    nodes = []
    for slot in range(count - 1):
        link_word = device.engine.link[slot]
        if link_word and layout.link_word_fields(link_word)[0]:
            nodes.append((slot, layout.node_word_fields(device.engine.node[slot]), layout.link_word_fields(link_word)))
    return nodes


def instances_under(device, first, count):
    return [device.engine.entry(position) for position in range(first, first + count)]


def parent_box(device, count, child_slot):
    for slot, node, links in node_slots(device, count):
        for link in links[1:3]:
            leaf, _, index = device.layout.link_fields(link)
            if not leaf and index == child_slot:
                return node[3]
    return None


def load(case, boxes):
    for index, box in enumerate(boxes):
        case.update(index, box)


def expect(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


def sah_depth(outcome):
    """Deepest node of the operation's rebuilds whose split is not the middle one, or -1."""
    nodes = [node for trace in outcome.traces for node in trace]
    return max((node.depth for node in nodes if node.left_count != node.count >> 1), default=-1)


def tree_depth(outcome):
    return max(node.depth for trace in outcome.traces for node in trace)


# list the shape of the last operation for the bench to check
def shape_figures(case, outcome):
    case.figure(f"stack_peak {outcome.stack_peak}")
    case.figure(f"sah_depth {sah_depth(outcome)}")
    case.figure(f"tree_depth {tree_depth(outcome)}")


def spread_subtree(case, rng, boxes, count, slot, first, size):
    """Scatter a subtree's instances over its parent's box, which keeps every box above the subtree."""
    spread = box_fields(parent_box(case.device, count, slot))
    members = instances_under(case.device, first, size)
    for index in members:
        edge = rng.randint(50, 600)
        high = [spread[axis + 3] - edge for axis in range(3)]
        boxes[index] = random_box(rng, spread[:3], high, edge, edge)
        case.update(index, boxes[index])
    return members


# workload
CLUSTER_WORDS = {8: "eight", 16: "16"}


def workload(count=512):
    rng = random.Random(1001)
    corners = workload_corners(count)
    clusters = len(corners)
    words = CLUSTER_WORDS[clusters]
    case = CaseWriter("workload", f"sustained frames over {count:,} instances in {words} clusters", count)
    case.reset()

    # place one cluster at each corner
    boxes = []
    for index in range(count):
        x, y, z = corners[index % clusters]
        boxes.append(random_box(rng, (x, y, z), (x + 5000, y + 5000, z + 5000), 50, 600))
    case.comment("frame 0: load every instance, BUILD")
    case.write(ADDRESS_COUNT, count)
    case.write(ADDRESS_RATIO, 24)
    load(case, boxes)
    case.command(BUILD)
    case.figure(f"build{count}_cycles")

    # frame 1: jitter, nothing degraded
    jitter = 160 * count // 512
    case.comment(f"frame 1: jitter {jitter} instances, REFIT with nothing degraded")
    for index in rng.sample(range(count), jitter):
        boxes[index] = moved(boxes[index], rng.randint(-12, 12), rng.randint(-12, 12), rng.randint(-12, 12))
        case.update(index, boxes[index])
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "workload frame 1 degraded a node")
    case.figure("refit_cycles")

    # frame 2: spread one 64-instance cluster across its parent's box
    case.comment("frame 2: spread one cluster, REFIT rebuilds exactly one 64-instance subtree")
    subtrees = [(slot, node) for slot, node, _ in node_slots(case.device, count) if node[1] == 64]
    expect(len(subtrees) == clusters, f"workload build did not give {words} 64-instance subtrees")
    slot, node = subtrees[5]
    members = spread_subtree(case, rng, boxes, count, slot, node[2], 64)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(slot, 64)], f"workload frame 2 rebuilt {outcome.rebuilt_roots}")
    case.figure("rebuild64_cycles")

    # frame 3: move single instances far inside their clusters
    case.comment(f"frame 3: move {words} instances inside their clusters, REFIT rebuilds small subtrees")
    for index in range(3, count, 64)[:clusters]:
        x, y, z = corners[index % clusters]
        boxes[index] = random_box(rng, (x, y, z), (x + 5000, y + 5000, z + 5000), 50, 600)
        case.update(index, boxes[index])
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count >= 2, "workload frame 3 rebuilt fewer than two subtrees")

    # frame 4: jitter with repeated updates to one index
    case.comment("frame 4: jitter with repeated updates, the later update wins")
    for index in rng.sample(range(count), 200 * count // 512):
        first = moved(boxes[index], 3000, 3000, 3000)
        case.update(index, first)
        boxes[index] = moved(boxes[index], rng.randint(-8, 8), rng.randint(-8, 8), rng.randint(-8, 8))
        case.update(index, boxes[index])
    case.command(REFIT)

    # frame 5: draw the spread cluster back
    case.comment("frame 5: gather the spread cluster, REFIT")
    x, y, z = 30000, 30000, 30000
    for index in members:
        boxes[index] = random_box(rng, (x, y, z), (x + 3000, y + 3000, z + 3000), 50, 600)
        case.update(index, boxes[index])
    case.command(REFIT)
    return case


# refit order
def refit_order():
    rng = random.Random(2002)
    case = CaseWriter("refit_order", "nodes with an internal left child and a leaf right child")
    case.reset()

    # four instances split 3|1, then a pair and a single
    case.comment("N = 4: slot 1 holds a pair and a single, slot 0 has a single right leaf")
    boxes = [box_at(0, 0, 0, (10, 10, 10)), box_at(100, 40, 40, (10, 10, 10)),
             box_at(2000, 80, 80, (10, 10, 10)), box_at(65000, 120, 120, (10, 10, 10))]
    case.write(ADDRESS_COUNT, 4)
    load(case, boxes)
    outcome = case.command(BUILD)
    shapes = [(trace.slot, trace.left_count) for trace in outcome.traces[0]]
    expect(shapes == [(0, 3), (1, 2)], f"refit_order N = 4 shape {shapes}")
    case.write(ADDRESS_RATIO, 255)
    for step in range(2):
        for index in range(4):
            boxes[index] = moved(boxes[index], 7 * (index + 1), 3 * index, step + index)
            case.update(index, boxes[index])
        case.command(REFIT)

    # left-deep chain: each level splits the sparse end of a geometric row off to the right
    case.comment("N = 8: geometric row, four levels of internal left child and single right leaf")
    count = 8
    boxes = [box_at(round(60000 / 4 ** k), 100, 100, (3, 3, 3)) for k in range(count)]
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    outcome = case.command(BUILD)
    chain = [(trace.slot, trace.left_count) for trace in outcome.traces[0] if trace.depth < 4]
    expect(chain == [(0, 7), (1, 6), (2, 5), (3, 4)], f"refit_order geometric row shape {chain}")
    for step in range(2):
        for index in range(count):
            boxes[index] = moved(boxes[index], rng.randint(-2, 2), rng.randint(-2, 2), rng.randint(-2, 2))
            case.update(index, boxes[index])
        case.command(REFIT)

    # full tree reshaped by many small rebuilds, then walked again
    case.comment("N = 512: REFIT rebuilds reshape subtrees, then a REFIT walks the new shapes")
    count = 512
    boxes = [random_box(rng, (0, 0, 0), (64000, 64000, 64000), 20, 1200) for _ in range(count)]
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    case.command(BUILD)
    case.write(ADDRESS_RATIO, 18)
    for index in rng.sample(range(count), 200):
        boxes[index] = moved(boxes[index], rng.randint(-6000, 6000), rng.randint(-6000, 6000), rng.randint(-6000, 6000))
        case.update(index, boxes[index])
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count >= 4, "refit_order gave too few rebuilds")
    left_deep = 0
    for slot, node, links in node_slots(case.device, count):
        left_leaf = case.layout.link_fields(links[1])[0]
        right_leaf = case.layout.link_fields(links[2])[0]
        left_deep += (not left_leaf) and right_leaf
    case.comment(f"the tree now has {left_deep} nodes with an internal left child and a leaf right child")
    for index in rng.sample(range(count), 200):
        boxes[index] = moved(boxes[index], rng.randint(-20, 20), rng.randint(-20, 20), rng.randint(-20, 20))
        case.update(index, boxes[index])
    case.command(REFIT)
    return case


def hole_slots(device, count):
    return [slot for slot in range(count - 1) if not device.layout.link_word_fields(device.engine.link[slot])[0]]


# holes and build-time areas
def holes():
    case = CaseWriter("holes", "rebuilds over holes, holes written invalid, areas of rebuilt roots")
    case.reset()

    # find a scene whose rebuild moves holes both ways
    case.comment("N = 32: a REFIT rebuild turns holes into nodes and nodes into holes")
    count = 32
    for seed in range(3000, 3100):
        rng = random.Random(seed)
        trial = CaseWriter("trial", "")
        boxes = [random_box(rng, (0, 0, 0), (60000, 60000, 60000), 10, 3000) for _ in range(count)]
        moves = [(index, moved(boxes[index], *[rng.randint(-20000, 20000) for _ in range(3)]))
                 for index in rng.sample(range(count), 12)]
        trial.write(ADDRESS_COUNT, count)
        load(trial, boxes)
        trial.command(BUILD)
        before = hole_slots(trial.device, count)
        for index, box in moves:
            trial.update(index, box)
        trial.write(ADDRESS_RATIO, 20)
        trial.command(REFIT)
        after = hole_slots(trial.device, count)
        if set(before) - set(after) and set(after) - set(before):
            break
    else:
        expect(False, "holes found no scene that moves holes")
    case.comment(f"holes after BUILD {before}")
    case.comment(f"holes after the REFIT {after}")
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    case.command(BUILD)
    for index, box in moves:
        case.update(index, box)
    case.write(ADDRESS_RATIO, 20)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count >= 1, "holes scene rebuilt nothing")

    # rebuilt roots carry their own area, so a still frame rebuilds nothing
    case.comment("still frame: nothing degraded")
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "holes still frame rebuilt a subtree")

    # ratio 0 rebuilds the whole tree over its holes
    case.comment("ratio 0: the root is degraded and the whole tree is rebuilt")
    case.write(ADDRESS_RATIO, 0)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(0, count)], "holes ratio 0 did not rebuild the root")
    case.write(ADDRESS_RATIO, 24)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "holes still frame after ratio 0 rebuilt a subtree")

    # a degraded slot inside a rebuilt subtree becomes a hole
    case.comment("N = 512: a flagged slot inside a rebuilt subtree becomes a hole, the next REFIT skips it")
    count = 512
    rng = random.Random(3333)
    boxes = [random_box(rng, (0, 0, 0), (64000, 64000, 64000), 10, 800) for _ in range(count)]
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    outcome = case.command(BUILD)
    case.comment(f"{len(hole_slots(case.device, count))} holes after BUILD")
    for attempt in range(40):
        trial = copy.deepcopy(case.device)
        moves = [(index, moved(boxes[index], *[rng.randint(-8000, 8000) for _ in range(3)]))
                 for index in rng.sample(range(count), 60)]
        for index, box in moves:
            trial.update(index, box)
        trial.write(ADDRESS_RATIO, 20)
        trial.write(0, REFIT)
        flagged = set(trial.last_outcome.degraded) - {root for root, _ in trial.last_outcome.rebuilt_roots}
        if flagged & set(hole_slots(trial, count)):
            break
    else:
        expect(False, "holes found no flagged slot that becomes a hole")
    for index, box in moves:
        boxes[index] = box
        case.update(index, box)
    case.write(ADDRESS_RATIO, 20)
    case.command(REFIT)
    case.comment(f"flagged slots now holes: {sorted(flagged & set(hole_slots(case.device, count)))}")
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "holes still frame at 512 rebuilt a subtree")

    # a smaller BUILD over the old tree
    case.comment("N = 21 over the old tree: odd count, the last leaf word holds one entry")
    count = 21
    case.write(ADDRESS_COUNT, count)
    for index in range(count):
        boxes[index] = moved(boxes[index], 500, -500, 500)
        case.update(index, boxes[index])
    case.command(BUILD)
    for index in rng.sample(range(count), 6):
        boxes[index] = moved(boxes[index], *[rng.randint(-9000, 9000) for _ in range(3)])
        case.update(index, boxes[index])
    case.command(REFIT)
    case.command(REFIT)
    return case


# bin hits one, two and three instances apart
BIN_PATTERNS = {
    "runs": [5, 5, 5, 5, 9, 9, 9, 2, 2, 2, 2, 2, 12, 12, 5, 5],
    "two apart": [5, 7, 5, 7, 5, 7, 11, 3, 11, 3, 11, 3, 5, 7, 5, 7],
    "three apart": [5, 7, 9, 5, 7, 9, 5, 7, 9, 1, 13, 4, 1, 13, 4, 1],
}


def bins():
    rng = random.Random(4004)
    case = CaseWriter("bins", "consecutive instances in one bin, and two and three apart")
    case.reset()
    count = 64
    names = list(BIN_PATTERNS)
    case.write(ADDRESS_COUNT, count)

    # rotate the patterns over the axes
    for rotation in range(4):
        if rotation < 3:
            axes = [names[(rotation + axis) % 3] for axis in range(3)]
            case.comment(f"x {axes[0]}, y {axes[1]}, z {axes[2]}")
            sequences = [BIN_PATTERNS[name] * 4 for name in axes]
        else:
            case.comment("bins 5 and 6 at random on every axis")
            sequences = [[rng.choice((5, 6)) for _ in range(count)] for _ in range(3)]
        boxes = [make_box(0, 0, 0, LIMIT, LIMIT, LIMIT)]
        for index in range(1, count):
            corner = [4096 * sequences[axis][index] + 2048 + rng.randint(-90, 0) for axis in range(3)]
            boxes.append(box_at(*corner, [rng.randint(0, 90) for _ in range(3)]))
        load(case, boxes)
        case.command(BUILD)

    # rebuild subtrees in their exchanged order
    case.comment("REFIT after moves, rebuilds sweep the exchanged order")
    case.write(ADDRESS_RATIO, 20)
    for index in rng.sample(range(1, count), 20):
        boxes[index] = moved(boxes[index], *[rng.choice((-4096, 0, 4096)) for _ in range(3)])
        case.update(index, boxes[index])
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count >= 1, "bins REFIT rebuilt nothing")
    return case


# refusals
def busy():
    rng = random.Random(5005)
    case = CaseWriter("busy", "refused writes and refused REFIT")
    case.reset()
    count = 20
    boxes = [random_box(rng, (0, 0, 0), (60000, 60000, 60000), 10, 2000) for _ in range(count)]
    load(case, boxes)

    case.comment("REFIT before any BUILD: done and refused")
    case.command(REFIT)
    case.write(ADDRESS_COUNT, count)

    case.comment("COUNT out of range: refused, COUNT keeps 20")
    for value in (0, 1, 2, 513, 0x3FF, 0x400):
        case.write(ADDRESS_COUNT, value)
        case.run()
        case.write(ADDRESS_STATUS, 0x2)

    case.comment("COMMAND values other than BUILD and REFIT: refused, nothing runs")
    for value in (0, 3, 4):
        case.write(0, value)
        case.run()
        case.write(ADDRESS_STATUS, 0x2)

    case.comment("BUILD over 20 instances")
    case.command(BUILD)

    case.comment("REFIT with COUNT changed since the BUILD: refused, the tree stays valid")
    case.write(ADDRESS_COUNT, 19)
    outcome = case.command(REFIT)
    expect(outcome.refused, "busy REFIT with a changed count was accepted")
    case.write(ADDRESS_COUNT, 21)
    case.command(REFIT)
    case.write(ADDRESS_COUNT, count)
    for index in rng.sample(range(count), 5):
        boxes[index] = moved(boxes[index], *[rng.randint(-3000, 3000) for _ in range(3)])
        case.update(index, boxes[index])
    case.command(REFIT)

    case.comment("BUILD over 19, then REFIT at 19 runs and REFIT at 20 is refused")
    case.write(ADDRESS_COUNT, 19)
    case.command(BUILD)
    case.command(REFIT)
    case.write(ADDRESS_COUNT, 20)
    case.command(REFIT)

    case.comment("a reset clears the tree: REFIT refused until the next BUILD")
    case.reset()
    case.write(ADDRESS_COUNT, 19)
    case.command(REFIT)
    case.command(BUILD)
    case.command(REFIT)
    return case


# corner cases
def edges():
    rng = random.Random(6006)
    case = CaseWriter("edges", "smallest and largest N, identical and flat boxes, coordinate limits, ratio limits")
    case.reset()

    case.comment("N = 3")
    boxes = [box_at(100, 200, 300, (50, 60, 70)), box_at(9000, 250, 320, (40, 40, 40)), box_at(600, 8000, 7000, (10, 10, 10))]
    case.write(ADDRESS_COUNT, 3)
    load(case, boxes)
    case.command(BUILD)
    case.update(1, box_at(9500, 260, 330, (40, 40, 40)))
    case.command(REFIT)
    case.write(ADDRESS_RATIO, 0)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(0, 3)], "edges ratio 0 at N = 3")

    case.comment("N = 512, every box identical: no valid split, middle splits throughout")
    count = 512
    case.write(ADDRESS_RATIO, 24)
    case.write(ADDRESS_COUNT, count)
    same = make_box(1000, 2000, 3000, 5000, 6000, 7000)
    load(case, [same] * count)
    outcome = case.command(BUILD)
    expect(all(trace.method != "sah" for trace in outcome.traces[0]), "edges identical boxes found a split")
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "edges identical boxes degraded")

    case.comment("N = 16 at one point: zero extent, reciprocal 65535, areas 0")
    count = 16
    case.write(ADDRESS_COUNT, count)
    load(case, [box_at(30000, 30000, 30000)] * count)
    case.command(BUILD)
    case.comment("ratio 255: any growth of a zero area is degraded")
    case.write(ADDRESS_RATIO, 255)
    case.update(7, box_at(30001, 30001, 30000))
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count >= 1, "edges zero area did not degrade")

    case.comment("N = 40, flat in z: areas are dx * dy")
    count = 40
    case.write(ADDRESS_COUNT, count)
    boxes = [random_box(rng, (0, 0, 12345), (60000, 60000, 12345), 0, 3000) for _ in range(count)]
    boxes = [make_box(*box_fields(box)[:5], 12345) for box in boxes]
    load(case, boxes)
    case.command(BUILD)
    for index in rng.sample(range(count), 10):
        fields = list(box_fields(boxes[index]))
        fields[0] = clamp(fields[0] - 9000)
        fields[4] = clamp(fields[4] + 9000)
        boxes[index] = make_box(*fields)
        case.update(index, boxes[index])
    case.command(REFIT)

    case.comment("N = 24 at the top of the grid: full-range boxes and 0xFFFF corners, the high quantizer clamps")
    count = 24
    case.write(ADDRESS_COUNT, count)
    boxes = [make_box(0, 0, 0, LIMIT, LIMIT, LIMIT), box_at(LIMIT, LIMIT, LIMIT), make_box(LIMIT, 0, LIMIT, LIMIT, LIMIT, LIMIT)]
    while len(boxes) < count:
        boxes.append(make_box(*[rng.randint(60000, LIMIT) for _ in range(3)], LIMIT, LIMIT, LIMIT))
    load(case, boxes)
    case.command(BUILD)
    case.comment("ratio 255: growth under 16 times is never degraded")
    for index in range(3, count, 2):
        boxes[index] = make_box(*[rng.randint(50000, 60000) for _ in range(3)], LIMIT, LIMIT, LIMIT)
        case.update(index, boxes[index])
    outcome = case.command(REFIT)
    case.comment("ratio 0: the root is degraded")
    case.write(ADDRESS_RATIO, 0)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(0, count)], "edges ratio 0 at the grid top")

    # BUILD on each side of every step of the SAH depth limit
    case.write(ADDRESS_RATIO, 24)
    scene = clustered_scene(2)
    for count in (64, 65, 128, 129, 256, 257):
        limit = sah_limit(count)
        case.comment(f"N = {count}, clustered: SAH depth limit {limit}")
        boxes = scene[:count]
        for shift in (-1, 1):
            expect(build_records(boxes, limit + shift) != build_records(boxes, limit),
                   f"edges N = {count} builds the same tree with limit {limit + shift}")
        case.write(ADDRESS_COUNT, count)
        load(case, boxes)
        outcome = case.command(BUILD)
        expect(outcome.large_rebuild == (count > SAH_BASE_COUNT), f"edges N = {count} BUILD large_rebuild")

        # A refused REFIT reports no large rebuild, and STATUS bit 5 is not W1C.
        if count > SAH_BASE_COUNT:
            case.comment("STATUS written with every bit set keeps large_rebuild, a refused REFIT clears it")
            case.write(ADDRESS_STATUS, 0xFFFFFFFF)
            case.run()
            case.write(ADDRESS_COUNT, count - 1)
            outcome = case.command(REFIT)
            expect(outcome.refused, f"edges N = {count} REFIT at N - 1 was accepted")
            case.write(ADDRESS_COUNT, count)

        # rebuild the same root through REFIT, whose limit comes from the root's node word
        case.write(ADDRESS_RATIO, 0)
        for shift in (-1, 1):
            expect(refit_records(boxes, limit + shift) != refit_records(boxes, limit),
                   f"edges N = {count} rebuilds the same tree in REFIT with limit {limit + shift}")
        outcome = case.command(REFIT)
        expect(outcome.rebuilt_roots == [(0, count)], f"edges N = {count} REFIT rebuilt {outcome.rebuilt_roots}")
        case.write(ADDRESS_RATIO, 24)

    return large_subtrees(case, random.Random(6116))


def degrade_alone(case, rng, boxes, count, slot, size):
    """Scatter one subtree over its parent and REFIT, which must rebuild that subtree alone."""
    _, node_count, first, _ = case.layout.node_word_fields(case.device.engine.node[slot])
    expect(node_count == size, f"slot {slot} holds {node_count} instances, not {size}")
    spread_subtree(case, rng, boxes, count, slot, first, size)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(slot, size)], f"scatter of slot {slot} rebuilt {outcome.rebuilt_roots}")
    return outcome


# REFIT rebuilds on each side of the large_rebuild bound, in a tree of more than 64
def large_subtrees(case, rng):
    count = 2 * SAH_BASE_COUNT + 1
    case.comment(f"N = {count}: clusters of 65 instances low and 64 high, the root splits between them")
    boxes = [random_box(rng, (1000, 1000, 1000), (6000, 6000, 6000), 20, 400) for _ in range(SAH_BASE_COUNT + 1)]
    boxes += [random_box(rng, (55000, 55000, 55000), (60000, 60000, 60000), 20, 400) for _ in range(SAH_BASE_COUNT)]
    gathered = list(boxes)
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    outcome = case.command(BUILD)
    expect(outcome.traces[0][0].left_count == SAH_BASE_COUNT + 1, "large subtrees root did not split 65 | 64")
    low_slot = 1
    high_slot = SAH_BASE_COUNT + 1

    case.comment("REFIT: only the 64-instance subtree is degraded, no large rebuild")
    outcome = degrade_alone(case, rng, boxes, count, high_slot, SAH_BASE_COUNT)
    expect(not outcome.large_rebuild, "large subtrees 64-instance REFIT reports a large rebuild")

    case.comment("REFIT: only the 65-instance subtree is degraded, a large rebuild")
    outcome = degrade_alone(case, rng, boxes, count, low_slot, SAH_BASE_COUNT + 1)
    expect(outcome.large_rebuild, "large subtrees 65-instance REFIT reports no large rebuild")

    case.comment("still frame: nothing rebuilt, no large rebuild")
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0 and not outcome.large_rebuild, "large subtrees still frame")

    # the large subtree comes first in slot order, smaller ones follow it
    case.comment("BUILD over the clusters gathered again")
    for index, box in enumerate(gathered):
        boxes[index] = box
        case.update(index, box)
    case.command(BUILD)
    case.comment("REFIT: the 65-instance subtree and then smaller ones, a large rebuild")
    first = case.layout.node_word_fields(case.device.engine.node[low_slot])[2]
    spread_subtree(case, rng, boxes, count, low_slot, first, SAH_BASE_COUNT + 1)
    for index in rng.sample(range(SAH_BASE_COUNT + 1, count), 3):
        boxes[index] = random_box(rng, (30000, 30000, 30000), (60000, 60000, 60000), 20, 400)
        case.update(index, boxes[index])
    outcome = case.command(REFIT)
    roots = outcome.rebuilt_roots
    expect(len(roots) >= 2 and roots[0] == (low_slot, SAH_BASE_COUNT + 1) and all(size <= SAH_BASE_COUNT for _, size in roots[1:]),
           f"large subtrees rebuilt {roots}, not 65 and then smaller subtrees")
    case.comment(f"rebuilt {roots}")
    return case


def refit_records(boxes, limit, instances=512):
    """Records of a REFIT at ratio 0 after a BUILD, with a fixed SAH depth limit in the REFIT alone."""
    engine = Engine(instances)
    for index, box in enumerate(boxes):
        engine.update(index, box)
    engine.build(len(boxes))
    engine.sah_limit = lambda count: limit
    return engine.refit(len(boxes), 0).records


def build_records(boxes, limit, instances=512):
    """Records of a BUILD under a fixed SAH depth limit."""
    engine = Engine(instances)
    engine.sah_limit = lambda count: limit
    for index, box in enumerate(boxes):
        engine.update(index, box)
    return engine.build(len(boxes)).records


# lopsided splits under the depth limit
def lopsided():
    rng = random.Random(7007)
    case = CaseWriter("lopsided", "a geometric row and one point off the row, as a 64-instance subtree and as a BUILD of 512")
    case.reset()
    count = 128

    # build with the row gathered in a small box
    case.comment("BUILD: instances 0 to 63 gathered low in y, 64 to 127 spread high in y")
    boxes = [random_box(rng, (30000, 0, 0), (31000, 1000, 1000), 0, 20) for _ in range(64)]
    others = [make_box(0, 40000, 0, 200, 40200, 200), make_box(LIMIT - 200, LIMIT - 200, LIMIT - 200, LIMIT, LIMIT, LIMIT)]
    while len(others) < 64:
        others.append(random_box(rng, (0, 40000, 0), (65000, 65000, 65000), 0, 500))
    boxes += others
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    outcome = case.command(BUILD)
    expect(outcome.traces[0][0].left_count == 64, "lopsided root did not split 64 | 64")

    # spread the row
    case.comment("REFIT: the row spreads along x, only slot 1 is rebuilt")
    for k in range(63):
        boxes[k] = box_at(round(65535 * (1 - 0.92 ** k)), 500, 500)
        case.update(k, boxes[k])
    boxes[63] = box_at(32768, 20000, 20000)
    case.update(63, boxes[63])
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(1, 64)], f"lopsided rebuilt {outcome.rebuilt_roots}")
    case.figure("rebuild64_cycles")

    # Each SAH level splits a few sparse points off the row, down to the limit
    # of 7. The middle splits below then halve about 500 instances, which
    # fills the stack to 7, the most that 512 instances allow when the smaller
    # child goes first.
    case.comment("BUILD of 512: a geometric row of 511 points and one point off the row")
    count = 512
    boxes = [box_at(round(65535 * (1 - 0.99 ** k)), 500, 500) for k in range(count - 1)]
    expect(len(set(boxes)) == count - 1, "lopsided row points coincide")
    boxes.append(box_at(32768, 20000, 20000))
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    outcome = case.command(BUILD)
    trace = outcome.traces[0]
    limit = sah_limit(count)
    expect(limit == 7, f"lopsided limit {limit}")
    expect(all((node.method == "sah") == (node.depth < limit) for node in trace), "lopsided 512 split methods")
    expect(sah_depth(outcome) == limit - 1, f"lopsided 512 deepest SAH split at depth {sah_depth(outcome)}")
    expect(outcome.stack_peak == 7, f"lopsided 512 stack peak {outcome.stack_peak}")
    expect(tree_depth(outcome) == 14, f"lopsided 512 depth {tree_depth(outcome)}")
    case.figure("build512_cycles")
    shape_figures(case, outcome)
    return case


# BUILD of a clustered scene, then REFIT rebuilds of more than 64 instances
def clustered():
    rng = random.Random(8008)
    case = CaseWriter("clustered", "BUILD of 512 instances around 12 centres, then REFIT rebuilds of more than 64 instances")
    case.reset()
    count = 512

    case.comment("BUILD: boxes of 200 to 3,000 units around 12 random centres, in random index order")
    boxes = clustered_scene(1)
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    outcome = case.command(BUILD)
    expect(sah_depth(outcome) == sah_limit(count) - 1, f"clustered BUILD splits by SAH down to {sah_depth(outcome)}")
    case.figure("build512_cycles")
    shape_figures(case, outcome)

    # rebuild one subtree of each size band above 64
    for low, high in ((129, 255), (65, 128)):
        sizes = [(slot, node) for slot, node, _ in node_slots(case.device, count) if low <= node[1] <= high]

        # take the first subtree whose scatter degrades it and no other
        for slot, node in sizes:
            trial = copy.deepcopy((case, rng, boxes))
            trial[0].comment(f"REFIT: scatter the {node[1]} instances of slot {slot} over its parent, "
                             f"the rebuild splits by SAH at depths 0 to {sah_limit(node[1]) - 1}")
            spread_subtree(trial[0], trial[1], trial[2], count, slot, node[2], node[1])
            outcome = trial[0].command(REFIT)
            if outcome.rebuilt_roots == [(slot, node[1])]:
                case, rng, boxes = trial
                break
        else:
            expect(False, f"clustered tree has no subtree of {low} to {high} instances to degrade alone")
        limit = sah_limit(node[1])
        methods = {(trace.depth, trace.method) for trace in outcome.traces[0]}
        expect((limit - 1, "sah") in methods and all(depth < limit for depth, method in methods if method != "middle"),
               f"clustered rebuild of {node[1]} split methods")
        shape_figures(case, outcome)
    return case


# cases at 1,024 instances
LARGE = 1024


def large_workload():
    return workload(LARGE)


def right_chain(device):
    """Slots of the subtrees that end at the last leaf-order position, root first."""
    layout = device.layout
    chain = [0]
    while True:
        right = layout.link_word_fields(device.engine.link[chain[-1]])[2]
        leaf, _, index = layout.link_fields(right)
        if leaf:
            return chain
        chain.append(index)


def scatter_trial(case, rng, boxes, count, slot, text):
    """Scatter one subtree over its parent in a copy of the case, then REFIT."""
    trial = copy.deepcopy((case, rng, boxes))
    _, size, first, _ = trial[0].layout.node_word_fields(trial[0].device.engine.node[slot])
    trial[0].comment(text)
    spread_subtree(trial[0], trial[1], trial[2], count, slot, first, size)
    outcome = trial[0].command(REFIT)
    return trial, outcome


# holes at the top of the node stores
def large_holes():
    rng = random.Random(3434)
    count = LARGE
    case = CaseWriter("holes", "holes at the top slots, slot 1,021 over leaf position 1,023, holes made by rebuilds", count)
    case.reset()
    layout = case.layout
    top_slots = range(count - 8, count - 1)

    def top_holes(device):
        return {slot for slot in hole_slots(device, count) if slot in top_slots}

    # The last slot is always the hole of a pair, so no record carries index 1,022.
    case.comment("N = 1,024: slot 1,022, the last slot, is the hole of the last pair")
    boxes = [random_box(rng, (0, 0, 0), (64000, 64000, 64000), 10, 800) for _ in range(count)]
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    case.command(BUILD)
    before = top_holes(case.device)
    case.comment(f"holes in slots 1,016 to 1,022 after BUILD: {sorted(before)}")
    expect(count - 2 in before, "large holes: the last slot is no hole")

    # rebuild the last subtree of eight or more until the top holes move both ways
    chain = right_chain(case.device)
    sizes = {slot: layout.node_word_fields(case.device.engine.node[slot])[1] for slot in chain}
    slot = [slot for slot in chain if sizes[slot] >= 8][-1]
    for attempt in range(200):
        rng.random()
        trial, outcome = scatter_trial(case, rng, boxes, count, slot,
                                       f"REFIT: scatter the {sizes[slot]} instances of slot {slot} over its parent, "
                                       "holes at the top become nodes and nodes become holes")
        after = top_holes(trial[0].device)
        if outcome.rebuilt_roots == [(slot, sizes[slot])] and before - after and after - before:
            break
    else:
        expect(False, "large holes found no rebuild that moves the top holes both ways")
    case, rng, boxes = trial
    case.comment(f"holes in slots 1,016 to 1,022 now: {sorted(after)}")

    # rebuild the end until slot 1,021 splits 2 | 1 with its single leaf at position 1,023
    target = layout.make_link(1, 0, count - 1)
    chain = right_chain(case.device)
    sizes = {slot: layout.node_word_fields(case.device.engine.node[slot])[1] for slot in chain}
    slot = [slot for slot in chain if sizes[slot] >= 5][-1]
    for attempt in range(200):
        rng.random()
        trial, outcome = scatter_trial(case, rng, boxes, count, slot,
                                       f"REFIT: scatter the {sizes[slot]} instances of slot {slot}, slot 1,021 takes "
                                       "positions 1,021 to 1,023 and its right link is the single leaf at 1,023")
        valid, _, right, _ = layout.link_word_fields(trial[0].device.engine.link[count - 3])
        if outcome.rebuilt_roots and valid and right == target:
            break
    else:
        expect(False, "large holes found no rebuild with a single leaf at position 1,023")
    case, rng, boxes = trial

    case.comment("still frame: the walk skips slot 1,022 and sends slot 1,021 first")
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "large holes still frame rebuilt a subtree")
    expect(outcome.records[0][1] == count - 3 and outcome.records[0][2] >> layout.link_bits == target,
           "large holes walk did not start with slot 1,021 over position 1,023")

    # a degraded slot inside a rebuilt subtree becomes a hole
    case.comment("a flagged slot inside a rebuilt subtree becomes a hole, the next REFIT skips it")
    for attempt in range(40):
        trial = copy.deepcopy(case.device)
        moves = [(index, moved(boxes[index], *[rng.randint(-8000, 8000) for _ in range(3)]))
                 for index in rng.sample(range(count), 60)]
        for index, box in moves:
            trial.update(index, box)
        trial.write(ADDRESS_RATIO, 20)
        trial.write(0, REFIT)
        flagged = set(trial.last_outcome.degraded) - {root for root, _ in trial.last_outcome.rebuilt_roots}
        if flagged & set(hole_slots(trial, count)) and max(size for _, size in trial.last_outcome.rebuilt_roots) <= 256:
            break
    else:
        expect(False, "large holes found no flagged slot that becomes a hole")
    for index, box in moves:
        boxes[index] = box
        case.update(index, box)
    case.write(ADDRESS_RATIO, 20)
    case.command(REFIT)
    case.comment(f"flagged slots now holes: {sorted(flagged & set(hole_slots(case.device, count)))}")
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "large holes still frame after the moves rebuilt a subtree")

    # an odd count over the old tree
    case.comment("N = 1,023 over the old tree: leaf word 511 holds entry 1,022 alone, the walk starts at slot 1,021")
    count -= 1
    case.write(ADDRESS_RATIO, 24)
    case.write(ADDRESS_COUNT, count)
    for index in rng.sample(range(count), 40):
        boxes[index] = moved(boxes[index], 500, -500, 500)
        case.update(index, boxes[index])
    case.command(BUILD)
    expect(count - 2 in hole_slots(case.device, count), "large holes: slot 1,021 is no hole at N = 1,023")
    for index in rng.sample(range(count), 12):
        boxes[index] = moved(boxes[index], *[rng.randint(-9000, 9000) for _ in range(3)])
        case.update(index, boxes[index])
    case.command(REFIT)
    case.command(REFIT)
    return case


def place_inside(rng, outer):
    """Box of edge 20 to 200 at random inside outer."""
    spread = box_fields(outer)
    edge = rng.randint(20, 200)
    high = [spread[axis + 3] - edge for axis in range(3)]
    return random_box(rng, spread[:3], high, edge, edge)


# REFIT after every kind of update stream
def large_streams():
    rng = random.Random(9009)
    count = LARGE
    case = CaseWriter("streams", "REFIT after no update, one, the highest index, repeated indices and every instance", count)
    case.reset()

    # tight groups of four on an 8 x 8 x 4 grid give a balanced tree
    boxes = []
    for group in range(count // 4):
        base = [1000 + 8000 * (group % 8), 1000 + 8000 * (group // 8 % 8), 1000 + 16000 * (group // 64)]
        boxes += [random_box(rng, base, [value + 300 for value in base], 20, 200) for _ in range(4)]
    rng.shuffle(boxes)
    case.comment("BUILD: 256 tight groups of four on a grid, balanced, holes at slots 1,021 and 1,022")
    case.write(ADDRESS_COUNT, count)
    load(case, boxes)
    outcome = case.command(BUILD)
    shape_figures(case, outcome)
    groups = [slot for slot, node, _ in node_slots(case.device, count) if node[1] == 4]
    expect(len(groups) == count // 4, f"large streams built {len(groups)} groups of four")
    expect(outcome.stack_peak == 8, f"large streams stack peak {outcome.stack_peak}")
    expect([slot for slot in hole_slots(case.device, count) if slot >= count - 4] == [count - 3, count - 2],
           "large streams holes at the top are not slots 1,021 and 1,022")

    # group slot of each instance
    group_of = {}
    for slot in groups:
        first = case.layout.node_word_fields(case.device.engine.node[slot])[2]
        for index in instances_under(case.device, first, 4):
            group_of[index] = slot

    def move_in_group(index):
        boxes[index] = place_inside(rng, parent_box(case.device, count, group_of[index]))
        case.update(index, boxes[index])

    case.comment("no update: REFIT rebuilds nothing")
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "large streams still frame rebuilt a subtree")

    case.comment("one instance moves inside its group's parent: REFIT rebuilds its group")
    move_in_group(517)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(group_of[517], 4)], f"large streams one update rebuilt {outcome.rebuilt_roots}")

    case.comment("the highest index, 1,023, alone: REFIT rebuilds its group")
    move_in_group(count - 1)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(group_of[count - 1], 4)], f"large streams index 1,023 rebuilt {outcome.rebuilt_roots}")

    # The last update to an index wins: 1,023 ends where it was, 2 ends elsewhere.
    case.comment("repeated indices: 1,023 four times ending where it was, 2 three times ending elsewhere")
    kept = boxes[count - 1]
    for _ in range(3):
        case.update(count - 1, box_at(64000, 64000, 64000, (500, 500, 500)))
    case.update(count - 1, kept)
    for _ in range(2):
        case.update(2, box_at(0, 0, 0, (100, 100, 100)))
    move_in_group(2)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(group_of[2], 4)], f"large streams repeated updates rebuilt {outcome.rebuilt_roots}")

    # every group scattered over its parent, whose box stays, sets STATUS bit 24
    case.comment("every instance in index order, each inside its group's parent: more than 255 subtrees rebuilt")
    for index in range(count):
        move_in_group(index)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count > 255, f"large streams every instance rebuilt {outcome.rebuilt_count} subtrees")
    case.comment(f"{outcome.rebuilt_count} subtrees rebuilt")

    case.comment("no update: REFIT rebuilds nothing")
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "large streams last still frame rebuilt a subtree")
    return case


# SAH depth limit 8
def large_build():
    count = LARGE
    case = CaseWriter("build", "BUILD of 512, 513 and 1,024 clustered instances and the REFIT rebuild of each root", count)
    case.reset()
    scene = clustered_scene(1, count)
    loaded = 0
    for size in (512, 513, count):
        limit = sah_limit(size)
        boxes = scene[:size]
        case.comment(f"N = {size:,}, clustered: SAH depth limit {limit}")
        for shift in (-1, 1):
            expect(build_records(boxes, limit + shift, count) != build_records(boxes, limit, count),
                   f"large build N = {size} builds the same tree with limit {limit + shift}")
        case.write(ADDRESS_COUNT, size)
        for index in range(loaded, size):
            case.update(index, scene[index])
        loaded = size
        outcome = case.command(BUILD)
        trace = outcome.traces[0]
        expect(outcome.large_rebuild, f"large build N = {size} reports no large rebuild")
        expect(any(node.method == "sah" and node.depth == limit - 1 for node in trace),
               f"large build N = {size} reaches no SAH split at depth {limit - 1}")
        expect(all(node.method == "middle" for node in trace if node.depth >= limit),
               f"large build N = {size} splits by SAH at depth {limit}")
        if size == count:
            case.figure(f"build{count}_cycles")
        shape_figures(case, outcome)

        # rebuild the root through REFIT, whose limit comes from the root's node word
        case.write(ADDRESS_RATIO, 0)
        for shift in (-1, 1):
            expect(refit_records(boxes, limit + shift, count) != refit_records(boxes, limit, count),
                   f"large build N = {size} rebuilds the same tree in REFIT with limit {limit + shift}")
        outcome = case.command(REFIT)
        expect(outcome.rebuilt_roots == [(0, size)], f"large build N = {size} REFIT rebuilt {outcome.rebuilt_roots}")
        shape_figures(case, outcome)
        case.write(ADDRESS_RATIO, 24)
    return case


# COUNT at its bounds
def large_count():
    rng = random.Random(5115)
    count = LARGE
    case = CaseWriter("count", "COUNT reset 1,024, writes inside and outside 3 to 1,024, REFIT refused after COUNT changes", count)
    case.reset()
    boxes = [random_box(rng, (0, 0, 0), (60000, 60000, 60000), 10, 2000) for _ in range(count)]
    load(case, boxes)

    case.comment("BUILD at the reset value of COUNT: 1,024 instances")
    outcome = case.command(BUILD)
    expect(outcome.rebuilt_roots == [(0, count)], "large count BUILD after reset is not over 1,024")
    case.command(REFIT)

    case.comment("COUNT written at 1,025, 0, 2, 1, 0x7FF and 0x800: refused, REFIT at 1,024 runs")
    for value in (1025, 0, 2, 1, 0x7FF, 0x800):
        case.write(ADDRESS_COUNT, value)
        case.run()
        case.write(ADDRESS_STATUS, 0x2)
    outcome = case.command(REFIT)
    expect(not outcome.refused, "large count REFIT after refused writes was refused")

    case.comment("COUNT written at 1,024 (0x400): taken, REFIT runs")
    case.write(ADDRESS_COUNT, count)
    outcome = case.command(REFIT)
    expect(not outcome.refused, "large count REFIT at 1,024 was refused")

    case.comment("COUNT written at 3, 513 and 1,023: REFIT refused, the tree stays valid")
    for value in (3, 513, count - 1):
        case.write(ADDRESS_COUNT, value)
        outcome = case.command(REFIT)
        expect(outcome.refused, f"large count REFIT at {value} was accepted")

    case.comment("BUILD over 3, REFIT at 3 runs, REFIT at 1,024 refused")
    case.write(ADDRESS_COUNT, 3)
    for index in rng.sample(range(3), 2):
        boxes[index] = moved(boxes[index], *[rng.randint(-3000, 3000) for _ in range(3)])
        case.update(index, boxes[index])
    case.command(BUILD)
    case.update(2, moved(boxes[2], 4000, 0, 0))
    outcome = case.command(REFIT)
    expect(not outcome.refused, "large count REFIT at 3 was refused")
    case.write(ADDRESS_COUNT, count)
    outcome = case.command(REFIT)
    expect(outcome.refused, "large count REFIT at 1,024 over a tree of 3 was accepted")

    case.comment("a reset clears the tree: REFIT refused until the next BUILD")
    case.reset()
    case.command(REFIT)
    case.write(ADDRESS_COUNT, 2)
    case.run()
    case.write(ADDRESS_STATUS, 0x2)
    case.write(ADDRESS_COUNT, 3)
    case.command(BUILD)
    case.command(REFIT)
    return case


LARGE_CASES = [large_workload, large_build, large_holes, large_streams, large_count]


CASES = [workload, refit_order, holes, bins, busy, edges, lopsided, clustered]


def main():
    parser = argparse.ArgumentParser(description="Write the model's test cases")
    parser.add_argument("--instances", type=int, choices=INSTANCE_COUNTS, default=512)
    parser.add_argument("folder")
    arguments = parser.parse_args()
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)
    for generate in CASES if arguments.instances == 512 else LARGE_CASES:
        case = generate()
        path = os.path.join(folder, case.name + ".txt")
        with open(path, "w") as output:
            output.write(case.text())
        print(f"wrote {path}: {case.record_count()} records")


if __name__ == "__main__":
    main()
