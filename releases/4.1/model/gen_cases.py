#!/usr/bin/env python3
"""Test case generator"""

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bvh_model import CaseWriter, Engine, make_box               # noqa: E402
from bvh_model.device import ADDRESS_COUNT, ADDRESS_RATIO, ADDRESS_STATUS   # noqa: E402
from bvh_model.formats import (                                 # noqa: E402
    COMMAND_BUILD, COMMAND_REFIT, SAH_BASE_COUNT, box_fields, link_fields, link_word_fields, node_word_fields, sah_limit,
)
from tree_cost import clustered_scene                             # noqa: E402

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
    nodes = []
    for slot in range(count - 1):
        link_word = device.engine.link[slot]
        if link_word and link_word_fields(link_word)[0]:
            nodes.append((slot, node_word_fields(device.engine.node[slot]), link_word_fields(link_word)))
    return nodes


def instances_under(device, first, count):
    return [device.engine.entry(position) for position in range(first, first + count)]


def parent_box(device, count, child_slot):
    for slot, node, links in node_slots(device, count):
        for link in links[1:3]:
            leaf, _, index = link_fields(link)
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
def workload():
    rng = random.Random(1001)
    case = CaseWriter("workload", "sustained frames over 512 instances in eight clusters")
    case.reset()
    count = 512

    # place eight clusters at the corners of the grid
    corners = [(x, y, z) for z in (2000, 57000) for y in (2000, 57000) for x in (2000, 57000)]
    boxes = []
    for index in range(count):
        x, y, z = corners[index % 8]
        boxes.append(random_box(rng, (x, y, z), (x + 5000, y + 5000, z + 5000), 50, 600))
    case.comment("frame 0: load every instance, BUILD")
    case.write(ADDRESS_COUNT, count)
    case.write(ADDRESS_RATIO, 24)
    load(case, boxes)
    case.command(BUILD)
    case.figure("build512_cycles")

    # frame 1: jitter, nothing degraded
    case.comment("frame 1: jitter 160 instances, REFIT with nothing degraded")
    for index in rng.sample(range(count), 160):
        boxes[index] = moved(boxes[index], rng.randint(-12, 12), rng.randint(-12, 12), rng.randint(-12, 12))
        case.update(index, boxes[index])
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count == 0, "workload frame 1 degraded a node")
    case.figure("refit_cycles")

    # frame 2: spread one 64-instance cluster across its parent's box
    case.comment("frame 2: spread one cluster, REFIT rebuilds exactly one 64-instance subtree")
    clusters = [(slot, node) for slot, node, _ in node_slots(case.device, count) if node[1] == 64]
    expect(len(clusters) == 8, "workload build did not give eight 64-instance subtrees")
    slot, node = clusters[5]
    members = spread_subtree(case, rng, boxes, count, slot, node[2], 64)
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_roots == [(slot, 64)], f"workload frame 2 rebuilt {outcome.rebuilt_roots}")
    case.figure("rebuild64_cycles")

    # frame 3: move single instances far inside their clusters
    case.comment("frame 3: move eight instances inside their clusters, REFIT rebuilds small subtrees")
    for index in range(3, count, 64)[:8]:
        x, y, z = corners[index % 8]
        boxes[index] = random_box(rng, (x, y, z), (x + 5000, y + 5000, z + 5000), 50, 600)
        case.update(index, boxes[index])
    outcome = case.command(REFIT)
    expect(outcome.rebuilt_count >= 2, "workload frame 3 rebuilt fewer than two subtrees")

    # frame 4: jitter with repeated updates to one index
    case.comment("frame 4: jitter with repeated updates, the later update wins")
    for index in rng.sample(range(count), 200):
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
        left_leaf = link_fields(links[1])[0]
        right_leaf = link_fields(links[2])[0]
        left_deep += (not left_leaf) and right_leaf
    case.comment(f"the tree now has {left_deep} nodes with an internal left child and a leaf right child")
    for index in rng.sample(range(count), 200):
        boxes[index] = moved(boxes[index], rng.randint(-20, 20), rng.randint(-20, 20), rng.randint(-20, 20))
        case.update(index, boxes[index])
    case.command(REFIT)
    return case


def hole_slots(device, count):
    return [slot for slot in range(count - 1) if not link_word_fields(device.engine.link[slot])[0]]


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
    _, node_count, first, _ = node_word_fields(case.device.engine.node[slot])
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
    first = node_word_fields(case.device.engine.node[low_slot])[2]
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


def refit_records(boxes, limit):
    """Records of a REFIT at ratio 0 after a BUILD, with a fixed SAH depth limit in the REFIT alone."""
    engine = Engine()
    for index, box in enumerate(boxes):
        engine.update(index, box)
    engine.build(len(boxes))
    engine.sah_limit = lambda count: limit
    return engine.refit(len(boxes), 0).records


def build_records(boxes, limit):
    """Records of a BUILD under a fixed SAH depth limit."""
    engine = Engine()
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


CASES = [workload, refit_order, holes, bins, busy, edges, lopsided, clustered]


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: gen_cases.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for generate in CASES:
        case = generate()
        path = os.path.join(folder, case.name + ".txt")
        with open(path, "w") as output:
            output.write(case.text())
        print(f"wrote {path}: {case.record_count()} records")


if __name__ == "__main__":
    main()
