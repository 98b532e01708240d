"""Tree quality"""

from .formats import half_area


def tree_cost(engine, count):
    """Surface-area cost of the tree over count instances, relative to the root.

    Every internal node adds its half area and every leaf adds its half area
    times its instance count. Boxes are the unions of the instances' current
    boxes, so the figure holds after a refit as well as after a build.
    """
    root_area = half_area(engine.range_box(0, count))
    if root_area == 0:
        raise ValueError("tree cost: the root box has no area")
    total = 0
    pending = [(0, 0, count)]
    while pending:
        slot, first, size = pending.pop()
        total += half_area(engine.range_box(first, size))
        _, left, right, _ = engine.layout.link_word_fields(engine.link[slot])
        for link in (left, right):
            leaf, pair, index = engine.layout.link_fields(link)
            if leaf:
                leaf_count = 2 if pair else 1
                total += leaf_count * half_area(engine.range_box(index, leaf_count))
            else:
                _, child_count, child_first, _ = engine.layout.node_word_fields(engine.node[index])
                pending.append((index, child_first, child_count))
    return total / root_area
