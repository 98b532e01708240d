"""Refit and rebuild engine"""

from dataclasses import dataclass, field

from .formats import SAH_BASE_COUNT, Layout, box_union, half_area, sah_limit
from .split import Bins, centroid_bin, evaluate, quantize, reciprocal


class ModelError(Exception):
    pass


@dataclass
class NodeTrace:
    slot: int
    first: int
    count: int
    depth: int
    method: str                 # sah, fallback or middle
    axis: int = -1
    split: int = -1
    left_count: int = 0
    cost: int = -1
    reciprocal: int = 0


@dataclass
class Outcome:
    records: list = field(default_factory=list)
    refused: bool = False
    rebuilt_count: int = 0
    rebuilt_roots: list = field(default_factory=list)      # (slot, count)
    traces: list = field(default_factory=list)             # one list of NodeTrace a subtree
    degraded: list = field(default_factory=list)
    stack_peak: int = 0

    # a rebuilt subtree of more than SAH_BASE_COUNT instances
    @property
    def large_rebuild(self):
        return any(count > SAH_BASE_COUNT for _, count in self.rebuilt_roots)


class Engine:
    """Stores and operations of the clk domain."""

    def __init__(self, instances=512):
        self.layout = Layout(instances)
        self.instance = [None] * instances
        self.node = [None] * instances
        self.link = [None] * instances
        self.leaf = [None] * (instances // 2)
        self.degraded = [False] * self.layout.slots
        self.tree_valid = False
        self.built_count = 0
        self.sah_limit = sah_limit

    # reset leaves the stores as they are
    def reset(self):
        self.tree_valid = False
        self.built_count = 0
        self.degraded = [False] * self.layout.slots

    def update(self, index, box):
        self.instance[index] = box

    # leaf order access
    def entry(self, position):
        word = self.leaf[position >> 1]
        if word is None:
            raise ModelError(f"leaf word {position >> 1} read before it was written")
        return self.layout.leaf_entry(word, position & 1)

    def set_entry(self, position, value):
        word = self.leaf[position >> 1]
        shift = 16 * (position & 1)
        word &= ~(0xFFFF << shift)
        self.leaf[position >> 1] = word | (value << shift)

    def instance_box(self, position):
        index = self.entry(position)
        box = self.instance[index]
        if box is None:
            raise ModelError(f"instance {index} read before it was written")
        return box

    def range_box(self, first, count):
        box = self.instance_box(first)
        for position in range(first + 1, first + count):
            box = box_union(box, self.instance_box(position))
        return box

    # BUILD
    def build(self, count):
        self.tree_valid = False
        self.degraded = [False] * self.layout.slots
        for word in range((count + 1) // 2):
            second = 2 * word + 1
            self.leaf[word] = self.layout.make_leaf_word(2 * word, second if second < count else 0)
        root_box = self.range_box(0, count)
        outcome = Outcome()
        self.rebuild_subtree(0, 0, count, root_box, outcome)
        self.tree_valid = True
        self.built_count = count
        return outcome

    # REFIT
    def refit(self, count, ratio):
        if not self.tree_valid or count != self.built_count:
            return Outcome(refused=True)
        outcome = Outcome()
        self.degraded = [False] * self.layout.slots
        for slot in range(count - 2, -1, -1):
            self.refit_slot(slot, ratio, outcome)
        outcome.degraded = [slot for slot in range(self.layout.slots) if self.degraded[slot]]

        # rebuild topmost degraded subtrees
        cursor = 0
        while True:
            root = next((slot for slot in range(cursor, count - 1) if self.degraded[slot]), None)
            if root is None:
                break
            _, size, first, box = self.layout.node_word_fields(self.node[root])
            self.rebuild_subtree(root, first, size, box, outcome)
            cursor = root + size - 1
        return outcome

    def child_summary(self, link):
        leaf, pair, index = self.layout.link_fields(link)
        if not leaf:
            word = self.node[index]
            if word is None:
                raise ModelError(f"node word {index} read before it was written")
            valid, count, first, box = self.layout.node_word_fields(word)
            if not valid:
                raise ModelError(f"internal link to invalid slot {index}")
            return box, first, count
        if pair:
            return box_union(self.instance_box(index), self.instance_box(index + 1)), index, 2
        return self.instance_box(index), index, 1

    def refit_slot(self, slot, ratio, outcome):
        word = self.link[slot]
        if word is None:
            raise ModelError(f"link word {slot} read before it was written")
        valid, left, right, area = self.layout.link_word_fields(word)
        if not valid:
            return
        left_box, first, left_count = self.child_summary(left)
        right_box, _, right_count = self.child_summary(right)
        box = box_union(left_box, right_box)
        self.node[slot] = self.layout.make_node_word(left_count + right_count, first, box)
        outcome.records.append(self.layout.node_record(slot, left, right, box))
        self.degraded[slot] = 16 * half_area(box) > ratio * area

    # subtree rebuild
    def rebuild_subtree(self, root, first, count, box, outcome):
        outcome.rebuilt_count += 1
        outcome.rebuilt_roots.append((root, count))
        traces = []
        stack = []
        limit = self.sah_limit(count)
        current = (root, first, count, box, 0)
        while current is not None:
            children = self.rebuild_node(*current, limit, outcome, traces)
            internal = [child for child in children if child[2] >= 3]
            if len(internal) == 2:
                left, right = internal
                if right[2] < left[2]:
                    current = right
                    stack.append(left)
                else:
                    current = left
                    stack.append(right)
                outcome.stack_peak = max(outcome.stack_peak, len(stack))
                if len(stack) > self.layout.stack_depth:
                    raise ModelError("rebuild stack overflow")
            elif len(internal) == 1:
                current = internal[0]
            else:
                current = stack.pop() if stack else None
        outcome.traces.append(traces)

        # leaf words of the subtree's range
        for word in range(first >> 1, ((first + count - 1) >> 1) + 1):
            outcome.records.append(self.layout.leaf_order_record(word, self.leaf[word]))

    def choose_split(self, first, count, box):
        scale = reciprocal(box)
        bins = Bins()
        for position in range(first, first + count):
            bins.accumulate(quantize(self.instance_box(position), box, scale))
        return scale, evaluate(bins)

    def exchange(self, first, count, left_count, axis, split, box, scale):
        def goes_left(position):
            return centroid_bin(quantize(self.instance_box(position), box, scale), axis) < split

        wrong_left = [q for q in range(first, first + left_count) if not goes_left(q)]
        wrong_right = [q for q in range(first + count - 1, first + left_count - 1, -1) if goes_left(q)]
        if len(wrong_left) != len(wrong_right):
            raise ModelError("partition counts disagree with the bins")
        for ascending, descending in zip(wrong_left, wrong_right):
            low = self.entry(ascending)
            high = self.entry(descending)
            self.set_entry(ascending, high)
            self.set_entry(descending, low)

    def rebuild_node(self, slot, first, count, box, depth, limit, outcome, traces):
        trace = NodeTrace(slot, first, count, depth, "middle")

        # choose the split
        choice = None
        if depth < limit:
            scale, choice = self.choose_split(first, count, box)
            trace.reciprocal = scale
            trace.method = "fallback"
        if choice is not None:
            cost, axis, split, left_count = choice
            self.exchange(first, count, left_count, axis, split, box, scale)
            trace.method = "sah"
            trace.axis, trace.split, trace.cost = axis, split, cost
        else:
            left_count = count >> 1
        trace.left_count = left_count
        traces.append(trace)

        # children
        right_count = count - left_count
        left_box = self.range_box(first, left_count)
        right_box = self.range_box(first + left_count, right_count)
        children = [
            (slot + 1, first, left_count, left_box, depth + 1),
            (slot + left_count, first + left_count, right_count, right_box, depth + 1),
        ]
        links = []
        for child_slot, child_first, child_count, _, _ in children:
            links.append(self.layout.child_link(child_count, child_first, child_slot))
            if child_count == 2:
                self.node[child_slot] = 0
                self.link[child_slot] = 0

        # node, link and record
        self.node[slot] = self.layout.make_node_word(count, first, box)
        self.link[slot] = self.layout.make_link_word(links[0], links[1], half_area(box))
        outcome.records.append(self.layout.node_record(slot, links[0], links[1], box))
        return children
