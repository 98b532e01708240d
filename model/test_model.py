"""Reference model checks"""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases                                                   # noqa: E402
from tree_cost import clustered_scene                              # noqa: E402
from bvh_model import CaseWriter, Device, Engine, Layout, ModelError, box_contains, box_union, half_area, make_box, replay   # noqa: E402
from bvh_model.device import STATUS_DONE, STATUS_LARGE_REBUILD, STATUS_REFUSED, STATUS_TREE_VALID   # noqa: E402
from bvh_model.formats import SAH_DEPTH, sah_limit                 # noqa: E402
from bvh_model.split import Bins, centroid_bin, evaluate, quantize, reciprocal   # noqa: E402


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "release12")
LARGE_CASES = os.path.join(os.path.dirname(CASES), "large")


def random_scene(seed, count, spread=60000, size=2000):
    rng = random.Random(seed)
    boxes = []
    for _ in range(count):
        low = [rng.randint(0, spread) for _ in range(3)]
        boxes.append(make_box(*low, *[min(0xFFFF, value + rng.randint(0, size)) for value in low]))
    return boxes


def built_engine(seed, count, instances=512):
    engine = Engine(instances)
    for index, box in enumerate(random_scene(seed, count)):
        engine.update(index, box)
    outcome = engine.build(count)
    return engine, outcome


def move_some(engine, seed, count, moves, distance):
    rng = random.Random(seed)
    for index in rng.sample(range(count), moves):
        box = random_scene(rng.randint(0, 10 ** 6), 1, spread=65535 - distance, size=distance)[0]
        engine.update(index, box)


def walk(engine, slot):
    """Check a subtree from its node words and links, return (box, first, count)."""
    layout = engine.layout
    valid, count, first, box = layout.node_word_fields(engine.node[slot])
    link_valid, left, right, area = layout.link_word_fields(engine.link[slot])
    assert valid and link_valid
    assert count >= 3
    summaries = []
    position = first
    for link, child_slot in ((left, None), (right, None)):
        leaf, pair, index = layout.link_fields(link)
        if leaf:
            size = 2 if pair else 1
            assert index == position
            child_box = engine.range_box(index, size)
            if pair:
                hole = slot + 1 if link == left else slot + (position - first)
                assert engine.node[hole] == 0 and engine.link[hole] == 0
            summaries.append((child_box, index, size))
        else:
            child = walk(engine, index)
            assert child[1] == position
            summaries.append(child)
        position += summaries[-1][2]
    left_box, right_box = summaries[0][0], summaries[1][0]
    assert box_contains(box, left_box) and box_contains(box, right_box)
    assert box == box_union(left_box, right_box)
    assert count == summaries[0][2] + summaries[1][2]
    return box, first, count


def reserved_slots(engine, slot):
    """Slot reservation: left internal child at slot + 1, right at slot + left count."""
    layout = engine.layout
    _, count, first, _ = layout.node_word_fields(engine.node[slot])
    _, left, right, _ = layout.link_word_fields(engine.link[slot])
    left_leaf, left_pair, left_index = layout.link_fields(left)
    left_count = (2 if left_pair else 1) if left_leaf else layout.node_word_fields(engine.node[left_index])[1]
    if not left_leaf:
        assert left_index == slot + 1
        reserved_slots(engine, left_index)
    right_leaf, _, right_index = layout.link_fields(right)
    if not right_leaf:
        assert right_index == slot + left_count
        reserved_slots(engine, right_index)
    else:
        assert right_index == first + left_count


@pytest.mark.parametrize("count", [3, 4, 5, 17, 64, 200, 512])
def test_build_tree_is_consistent(count):
    engine, outcome = built_engine(count, count)
    assert sorted(engine.entry(position) for position in range(count)) == list(range(count))
    box, first, total = walk(engine, 0)
    assert (first, total) == (0, count)
    reserved_slots(engine, 0)
    assert outcome.stack_peak <= 9


@pytest.mark.parametrize("seed", range(6))
def test_refit_rebuilds_keep_the_tree_consistent(seed):
    count = 256
    engine, _ = built_engine(100 + seed, count)
    for frame in range(3):
        move_some(engine, seed * 10 + frame, count, 40, 3000)
        outcome = engine.refit(count, 20)
        assert sorted(engine.entry(position) for position in range(count)) == list(range(count))
        walk(engine, 0)
        reserved_slots(engine, 0)
        assert outcome.rebuilt_count == len(outcome.rebuilt_roots)


def test_still_frame_rebuilds_nothing():
    count = 300
    engine, _ = built_engine(7, count)
    move_some(engine, 8, count, 80, 5000)
    assert engine.refit(count, 20).rebuilt_count > 0
    assert engine.refit(count, 20).rebuilt_count == 0


def test_holes_are_skipped_by_the_walk():
    count = 128
    engine, _ = built_engine(11, count)
    holes = [slot for slot in range(count - 1) if not engine.layout.link_word_fields(engine.link[slot])[0]]
    assert holes
    outcome = engine.refit(count, 255)
    slots = [record[1] for record in outcome.records]
    assert slots == sorted(set(range(count - 1)) - set(holes), reverse=True)


def test_record_order():
    count = 200
    engine, outcome = built_engine(21, count)
    kinds = [record[0] for record in outcome.records]
    words = (count + 1) // 2
    assert kinds[-words:] == [1] * words and 1 not in kinds[:-words]
    assert [record[1] for record in outcome.records[-words:]] == list(range(words))
    assert outcome.records[0][1] == 0

    move_some(engine, 22, count, 50, 4000)
    outcome = engine.refit(count, 20)
    walk_records = len(outcome.records) - sum(
        len(trace) + ((first + size - 1) >> 1) - (first >> 1) + 1
        for trace, (root, size) in zip(outcome.traces, outcome.rebuilt_roots)
        for first in [engine.layout.node_word_fields(engine.node[root])[2]]
    )
    walk_slots = [record[1] for record in outcome.records[:walk_records]]
    assert walk_slots == sorted(walk_slots, reverse=True)
    roots = [root for root, _ in outcome.rebuilt_roots]
    assert roots == sorted(roots)
    position = walk_records
    for trace, (root, size) in zip(outcome.traces, outcome.rebuilt_roots):
        assert outcome.records[position][0] == 0 and outcome.records[position][1] == root
        position += len(trace)
        while position < len(outcome.records) and outcome.records[position][0] == 1:
            position += 1
    assert position == len(outcome.records)


def test_only_topmost_degraded_subtrees_are_rebuilt():
    count = 256
    engine, _ = built_engine(31, count)
    move_some(engine, 32, count, 60, 6000)
    outcome = engine.refit(count, 20)
    covered = []
    for root, size in outcome.rebuilt_roots:
        assert all(not (low <= root < high) for low, high in covered)
        covered.append((root, root + size - 1))
    for slot in outcome.degraded:
        assert any(low <= slot < high for low, high in covered)


def test_degraded_threshold_is_strict():
    engine = Engine()
    for index in range(3):
        engine.update(index, make_box(0, 0, 0, 4, 4, 4))
    engine.build(3)
    engine.update(0, make_box(0, 0, 0, 4, 4, 7))
    assert 16 * half_area(make_box(0, 0, 0, 4, 4, 7)) == 24 * half_area(make_box(0, 0, 0, 4, 4, 4))
    assert engine.refit(3, 24).rebuilt_count == 0
    assert engine.refit(3, 23).rebuilt_count == 1
    assert engine.refit(3, 23).rebuilt_count == 0


def test_reciprocal_values():
    assert reciprocal(make_box(5, 5, 5, 5, 5, 5)) == 65535
    assert reciprocal(make_box(0, 0, 0, 255, 0, 0)) == 65535
    assert reciprocal(make_box(0, 0, 0, 0, 256, 0)) == 65280
    assert reciprocal(make_box(0, 0, 0, 0, 0, 65535)) == 256
    assert reciprocal(make_box(0, 0, 0, 100, 1000, 10)) == (1 << 24) // 1001


@pytest.mark.parametrize("seed", range(20))
def test_quantizer_bounds(seed):
    rng = random.Random(seed)
    node_low = [rng.randint(0, 30000) for _ in range(3)]
    node_high = [rng.randint(low, 0xFFFF) for low in node_low]
    node = make_box(*node_low, *node_high)
    scale = reciprocal(node)
    for _ in range(200):
        low = [rng.randint(node_low[axis], node_high[axis]) for axis in range(3)]
        high = [rng.randint(low[axis], node_high[axis]) for axis in range(3)]
        quantized = quantize(make_box(*low, *high), node, scale)
        for axis in range(3):
            assert 0 <= quantized[axis] <= quantized[axis + 3] <= 255
            assert 0 <= centroid_bin(quantized, axis) <= 15


def test_quantizer_clamps_the_top():
    node = make_box(0, 0, 0, 0xFFFF, 0xFFFF, 0xFFFF)
    scale = reciprocal(node)
    assert quantize(node, node, scale) == (0, 0, 0, 255, 255, 255)
    assert (0xFFFF * scale + 65535) >> 16 == 256


def test_ties_go_to_the_lowest_axis_then_split():
    bins = Bins()
    for value in (16, 200):
        bins.accumulate((value, value, value, value, value, value))
    cost, axis, split, left_count = evaluate(bins)
    assert (cost, axis, left_count) == (0, 0, 1)
    assert split == centroid_bin((16,) * 6, 0) + 1


def test_no_valid_split_takes_the_middle():
    engine = Engine()
    for index in range(9):
        engine.update(index, make_box(100, 100, 100, 900, 900, 900))
    outcome = engine.build(9)
    assert outcome.traces[0][0].method == "fallback"
    assert outcome.traces[0][0].left_count == 4


def test_lopsided_tree_shape():
    case = gen_cases.lopsided()
    rebuild = next(outcome for outcome in case.operations if outcome.rebuilt_roots == [(1, 64)])
    trace = rebuild.traces[0]
    assert all((node.method == "middle") == (node.depth >= SAH_DEPTH) for node in trace)
    assert sum(node.method == "sah" for node in trace) <= 2 ** SAH_DEPTH - 1
    assert max(node.depth for node in trace) <= SAH_DEPTH + 6
    for node in trace:
        if node.method == "middle":
            assert node.left_count == node.count >> 1


@pytest.mark.parametrize("count, limit", [(3, 4), (64, 4), (65, 5), (128, 5), (129, 6), (256, 6), (257, 7), (512, 7)])
def test_sah_limit_follows_the_root_count(count, limit):
    assert sah_limit(count) == limit


@pytest.mark.parametrize("count", [64, 65])
def test_limit_steps_past_64_instances(count):
    _, outcome = built_engine(40, count)
    trace = outcome.traces[0]
    limit = sah_limit(count)
    assert all((node.method == "middle") == (node.depth >= limit) for node in trace)
    assert any(node.depth == limit - 1 and node.method == "sah" for node in trace)


def test_rebuilds_of_64_keep_depth_4():
    rebuilds = 0
    for case in (gen_cases.workload(), gen_cases.lopsided()):
        for outcome in case.operations:
            for trace, (_, size) in zip(outcome.traces, outcome.rebuilt_roots):
                if size == 64:
                    rebuilds += 1
                    assert all((node.method == "middle") == (node.depth >= SAH_DEPTH) for node in trace)
                    assert any(node.method == "sah" and node.depth == SAH_DEPTH - 1 for node in trace)
    assert rebuilds == 2


# A limit taken from each node's own count would stop SAH near depth 3.
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_build_of_512_splits_by_sah_down_to_depth_6(seed):
    engine = Engine()
    for index, box in enumerate(clustered_scene(seed)):
        engine.update(index, box)
    trace = engine.build(512).traces[0]
    assert max(node.depth for node in trace if node.method == "sah") == 6
    assert all(node.method == "middle" for node in trace if node.depth >= 7)


def test_every_rebuild_keeps_the_limit_of_its_root():
    limits = set()
    for case in (gen_cases.clustered(), gen_cases.lopsided(), gen_cases.refit_order()):
        for outcome in case.operations:
            for trace, (_, size) in zip(outcome.traces, outcome.rebuilt_roots):
                limit = sah_limit(size)
                limits.add(limit)
                assert all((node.method == "middle") == (node.depth >= limit) for node in trace)
    assert limits == {4, 5, 6, 7}


def test_lopsided_build_of_512_fills_the_stack():
    case = gen_cases.lopsided()
    build = case.operations[-1]
    assert build.rebuilt_roots == [(0, 512)]
    assert build.stack_peak == 7
    assert max(node.depth for node in build.traces[0]) == 14


def test_register_refusals():
    device = Device()
    device.write(0x00, 2)
    value, _ = device.status()
    assert value & (STATUS_DONE | STATUS_REFUSED) == STATUS_DONE | STATUS_REFUSED
    device.write(0x0C, 0x6)
    for value in (0, 3):
        device.write(0x00, value)
        assert device.status()[0] & (STATUS_DONE | STATUS_REFUSED) == STATUS_REFUSED
        device.write(0x0C, 0x2)
    device.write(0x08, 2)
    assert device.count == 512
    device.write(0x08, 513)
    assert device.count == 512
    device.write(0x08, 5)
    for index in range(5):
        device.update(index, make_box(index, 0, 0, index + 1, 1, 1))
    device.write(0x00, 1)
    assert device.status()[0] & STATUS_TREE_VALID
    device.write(0x0C, 0x6)
    device.write(0x08, 6)
    device.write(0x00, 2)
    assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
    assert device.read(0x10) == 0xDB7E4203


# The committed cases are the generator's output, byte for byte.
def test_cases_are_current_and_replay():
    for generate in gen_cases.CASES:
        case = generate()
        text = case.text()
        with open(os.path.join(CASES, case.name + ".txt")) as case_file:
            assert case_file.read() == text
        assert text.startswith("# generated by model/gen_cases.py")
        assert replay(text) == []


def forward_youngest_only(self, quantized):
    """Bin merge that forwards only the previous result (the first review's R4 fault)."""
    from bvh_model.split import quantized_union
    history = getattr(self, "history", [])
    for axis in range(3):
        index = centroid_bin(quantized, axis)
        written = [entry for entry in history[:-2] if entry[axis][0] == index]
        previous = history[-1][axis] if history else None
        if previous and previous[0] == index:
            count, box = previous[1], previous[2]
        elif written:
            count, box = written[-1][axis][1], written[-1][axis][2]
        else:
            count, box = 0, None
        self.count[axis][index] = count + 1
        self.box[axis][index] = quantized_union(box, quantized)
    history.append([(centroid_bin(quantized, axis), self.count[axis][centroid_bin(quantized, axis)],
                     self.box[axis][centroid_bin(quantized, axis)]) for axis in range(3)])
    self.history = history


def test_bins_case_catches_single_result_forwarding(monkeypatch):
    good = gen_cases.bins().device.records
    monkeypatch.setattr(Bins, "accumulate", forward_youngest_only)
    # Lost counts show as a partition that disagrees with the bins, or as other records.
    try:
        bad = gen_cases.bins().device.records
    except ModelError:
        return
    assert bad != good


def test_one_sided_resets():
    device = Device()
    device.write(0x08, 6)
    for index in range(6):
        device.update(index, make_box(10 * index, 0, 0, 10 * index + 5, 5, 5))
    device.write(0x00, 1)
    device.write(0x0C, 0x6)

    # hresetn alone: COUNT returns to 512, the engine keeps its tree
    device.reset_registers()
    assert device.status()[0] == 0
    device.write(0x00, 2)
    assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
    device.write(0x0C, 0x6)
    device.write(0x08, 6)
    device.write(0x00, 2)
    assert device.status()[0] & 0xF == STATUS_DONE | STATUS_TREE_VALID

    # rst_n alone: the tree is lost and engine_reset is set
    device.reset_engine()
    assert device.status()[0] & 0x1F == STATUS_DONE | 0x10
    device.write(0x0C, 0x16)
    device.write(0x00, 2)
    assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED


@pytest.mark.parametrize("taken", [False, True])
def test_hresetn_across_a_command(taken):
    device = built_device(8)
    device.write(0x0C, 0x6)
    device.write(0x08, 5)
    device.write(0x04, 40)

    # hresetn alone either drops the BUILD or lets it run unseen
    if taken:
        device.write(0x00, 1)
    device.reset_registers()
    assert [device.read(address) for address in (0x00, 0x04, 0x08)] == [0, 24, 512]
    assert device.status()[0] == 0

    # a REFIT in the release tail runs at COUNT 512, which the engine refuses
    device.write(0x00, 2)
    assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
    assert device.last_outcome.records == []
    device.write(0x0C, 0x6)

    # the engine keeps the tree of the last BUILD that ran
    device.write(0x08, 8)
    device.write(0x00, 2)
    assert device.status()[0] & STATUS_REFUSED == (STATUS_REFUSED if taken else 0)


def large_bit(device):
    return bool(device.status()[0] & STATUS_LARGE_REBUILD)


def built_device(count, seed=50):
    device = Device()
    device.write(0x08, count)
    for index, box in enumerate(random_scene(seed, count)):
        device.update(index, box)
    device.write(0x00, 1)
    return device


@pytest.mark.parametrize("count, large", [(3, False), (64, False), (65, True), (512, True)])
def test_large_rebuild_after_build(count, large):
    device = built_device(count)
    assert large_bit(device) == large
    assert device.last_outcome.rebuilt_roots == [(0, count)]


def test_large_rebuild_in_refit_follows_the_topmost_subtrees():
    case = gen_cases.large_subtrees(CaseWriter("large", ""), random.Random(6116))
    outcomes = case.operations
    roots = [outcome.rebuilt_roots for outcome in outcomes]
    assert roots[1:4] == [[(65, 64)], [(1, 65)], []]
    assert roots[5][0] == (1, 65) and all(size <= 64 for _, size in roots[5][1:]) and len(roots[5]) > 1
    assert [outcome.large_rebuild for outcome in outcomes] == [True, False, True, False, True, True]


def test_large_rebuild_is_read_only_and_cleared_by_refusals_and_resets():
    device = built_device(65)
    device.write(0x0C, 0xFFFFFFFF)
    assert device.status()[0] & 0x3F == STATUS_TREE_VALID | STATUS_LARGE_REBUILD

    # a refused REFIT completes with the bit clear
    device.write(0x08, 64)
    device.write(0x00, 2)
    assert device.status()[0] & 0x3F == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
    device.write(0x08, 65)
    device.write(0x04, 0)
    device.write(0x00, 2)
    assert device.last_outcome.rebuilt_roots == [(0, 65)]
    assert large_bit(device)

    # each reset clears it, and the engine keeps its tree after hresetn alone
    device.reset_registers()
    assert not large_bit(device)
    device.write(0x08, 65)
    device.write(0x04, 0)
    device.write(0x00, 2)
    assert large_bit(device)
    device.reset_engine()
    assert not large_bit(device)
    device.write(0x00, 1)
    assert large_bit(device)
    device.reset()
    assert device.status()[0] == 0


# 1,024 instances


@pytest.mark.parametrize("instances, fields", [
    (512, dict(index_bits=9, count_bits=10, link_bits=11, stack_depth=10, depth_bits=3, slots=511,
               node_count=105, node_valid=115, link_right=45, link_valid=56, kind_bit=22, identity=0xDB7E4200)),
    (1024, dict(index_bits=10, count_bits=11, link_bits=12, stack_depth=11, depth_bits=4, slots=1023,
                node_count=106, node_valid=117, link_right=46, link_valid=58, kind_bit=24, identity=0xDB7F5200)),
])
def test_layout_follows_the_instance_count(instances, fields):
    layout = Layout(instances)
    assert {name: getattr(layout, name) for name in fields} == fields
    assert 96 + layout.kind_bit + 1 + layout.index_bits == {512: 128, 1024: 131}[instances]


def test_layout_refuses_other_counts():
    for instances in (256, 768, 2048):
        with pytest.raises(ValueError):
            Layout(instances)


def test_words_at_1024():
    layout = Layout(1024)
    box = make_box(1, 2, 3, 4, 5, 6)
    node = layout.make_node_word(1024, 1023, box)
    assert node == (1 << 117) | (1024 << 106) | (1023 << 96) | box
    assert layout.node_word_fields(node) == (1, 1024, 1023, box)
    left = layout.make_link(1, 0, 1023)
    right = layout.make_link(0, 0, 1021)
    assert (left, right) == (0xBFF, 0x3FD)
    link = layout.make_link_word(left, right, (1 << 34) - 1)
    assert link == (1 << 58) | (right << 46) | (left << 34) | ((1 << 34) - 1)
    assert layout.link_word_fields(link) == (1, left, right, (1 << 34) - 1)
    word = layout.make_leaf_word(1022, 1023)
    assert word == 0x03FF03FE and [layout.leaf_entry(word, half) for half in (0, 1)] == [1022, 1023]
    assert layout.record_line(layout.node_record(1021, left, right, box)) == f"record 0 3fd 03fdbff {box:024x}"
    assert layout.record_line(layout.leaf_order_record(511, word)) == "record 1 1ff 1000000 0000000000000000" + "03ff03fe"


def test_count_register_at_1024():
    device = Device(instances=1024)
    assert device.read(0x08) == 1024
    assert device.read(0x10) == 0xDB7F5203
    for value in (1025, 0, 2, 0x7FF, 0x800):
        device.write(0x08, value)
        assert device.read(0x08) == 1024 and device.status()[0] & STATUS_REFUSED
        device.write(0x0C, 0x2)
    for value in (3, 513, 1024):
        device.write(0x08, value)
        assert device.read(0x08) == value and not device.status()[0] & STATUS_REFUSED

    # 0x400 is outside 3 to 512 at the smaller size
    device = Device()
    device.write(0x08, 0x400)
    assert device.read(0x08) == 512 and device.status()[0] & STATUS_REFUSED


# The last slot of a tree always holds the hole of the last pair.
@pytest.mark.parametrize("count", [3, 4, 513, 1024])
def test_build_at_1024_is_consistent(count):
    engine, outcome = built_engine(count, count, 1024)
    for frame in range(2):
        assert sorted(engine.entry(position) for position in range(count)) == list(range(count))
        box, first, total = walk(engine, 0)
        assert (first, total) == (0, count)
        reserved_slots(engine, 0)
        assert engine.link[count - 2] == 0 and engine.node[count - 2] == 0
        move_some(engine, count + 1, count, min(count, 30), 2000)
        engine.refit(count, 20)


@pytest.mark.parametrize("count, limit", [(512, 7), (513, 8), (1024, 8)])
def test_build_at_1024_splits_by_sah_down_to_the_limit(count, limit):
    engine = Engine(1024)
    for index, box in enumerate(clustered_scene(1, 1024)[:count]):
        engine.update(index, box)
    trace = engine.build(count).traces[0]
    assert sah_limit(count) == limit < 2 ** engine.layout.depth_bits
    assert any(node.method == "sah" and node.depth == limit - 1 for node in trace)
    assert all(node.method == "middle" for node in trace if node.depth >= limit)


def test_balanced_build_of_1024_fills_the_stack_to_8():
    engine = Engine(1024)
    for index in range(1024):
        engine.update(index, make_box(100, 200, 300, 400, 500, 600))
    outcome = engine.build(1024)
    assert outcome.stack_peak == 8 < engine.layout.stack_depth
    assert max(node.depth for node in outcome.traces[0]) == 8


def test_rebuilt_count_above_255_reaches_status_bit_24():
    with open(os.path.join(LARGE_CASES, "streams.txt")) as case_file:
        rebuilt = [int(line.split()[1], 16) >> 16 & 0x1FF for line in case_file if line.startswith("status")]
    assert max(rebuilt) == 256


@pytest.mark.parametrize("name", ["workload", "build", "holes", "streams", "count"])
def test_large_cases_replay(name):
    with open(os.path.join(LARGE_CASES, name + ".txt")) as case_file:
        text = case_file.read()
    assert text.startswith("# generated by model/gen_cases.py --instances 1024")
    assert replay(text, 1024) == []

    # Fields fit the record, and no record names slot 1,022.
    for line in text.splitlines():
        if line.startswith("record"):
            kind, index, links = (int(word, 16) for word in line.split()[1:4])
            assert links >> 24 == kind and index < (512 if kind else 1022)


def test_large_case_file_fails_at_512():
    with open(os.path.join(LARGE_CASES, "count.txt")) as case_file:
        errors = replay(case_file.read(), 512)
    assert errors and errors[0].endswith("beyond 512 instances")
