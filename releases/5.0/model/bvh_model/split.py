"""Binned split choice"""

from .formats import BIN_COUNT, box_extents, box_fields


# reciprocal of the largest extent
def reciprocal(box):
    largest = max(box_extents(box))
    return min(65535, (1 << 24) // (largest + 1))


# quantize one instance box against the node box
def quantize(box, node_box, scale):
    values = box_fields(box)
    node_min = box_fields(node_box)[:3]
    low = [((values[axis] - node_min[axis]) * scale) >> 16 for axis in range(3)]
    high = [min(255, ((values[axis + 3] - node_min[axis]) * scale + 65535) >> 16) for axis in range(3)]
    return tuple(low + high)


def centroid_bin(quantized, axis):
    return (quantized[axis] + quantized[axis + 3]) >> 5


def quantized_area(quantized):
    dx = quantized[3] - quantized[0]
    dy = quantized[4] - quantized[1]
    dz = quantized[5] - quantized[2]
    return dx * dy + dy * dz + dz * dx


def quantized_union(first, second):
    if first is None:
        return second
    return tuple(min(first[axis], second[axis]) for axis in range(3)) + tuple(
        max(first[axis], second[axis]) for axis in range(3, 6)
    )


class Bins:
    """Sixteen bins per axis for one node."""

    def __init__(self):
        self.count = [[0] * BIN_COUNT for _ in range(3)]
        self.box = [[None] * BIN_COUNT for _ in range(3)]

    def accumulate(self, quantized):
        for axis in range(3):
            index = centroid_bin(quantized, axis)
            self.count[axis][index] += 1
            self.box[axis][index] = quantized_union(self.box[axis][index], quantized)

    def side(self, axis, bins):
        count = 0
        box = None
        for index in bins:
            if self.count[axis][index]:
                count += self.count[axis][index]
                box = quantized_union(box, self.box[axis][index])
        return count, box


def evaluate(bins):
    """Lowest-cost split as (cost, axis, split, left_count), or None."""
    best = None
    for axis in range(3):
        for split in range(1, BIN_COUNT):
            left_count, left_box = bins.side(axis, range(split))
            right_count, right_box = bins.side(axis, range(split, BIN_COUNT))
            if left_count == 0 or right_count == 0:
                continue
            cost = quantized_area(left_box) * left_count + quantized_area(right_box) * right_count
            if best is None or cost < best[0]:
                best = (cost, axis, split, left_count)
    return best
