"""Word formats"""

COORDINATE_MASK = 0xFFFF
SAH_DEPTH = 4
SAH_BASE_COUNT = 64
STACK_DEPTH = 10
BIN_COUNT = 16
MAX_INSTANCES = 512
MAX_SLOTS = 511

COMMAND_BUILD = 1
COMMAND_REFIT = 2

KIND_NODE = 0
KIND_LEAF_ORDER = 1


# split method
def sah_limit(root_count):
    """Depth below which a subtree rebuilt from a root of root_count instances splits by SAH."""
    extra = max(0, (root_count - 1).bit_length() - (SAH_BASE_COUNT - 1).bit_length())
    return SAH_DEPTH + extra


# boxes
def make_box(xmin, ymin, zmin, xmax, ymax, zmax):
    fields = (xmin, ymin, zmin, xmax, ymax, zmax)
    box = 0
    for position, value in enumerate(fields):
        if not 0 <= value <= COORDINATE_MASK:
            raise ValueError(f"coordinate {value} out of range")
        box |= value << (16 * position)
    return box


def box_fields(box):
    return tuple((box >> (16 * position)) & COORDINATE_MASK for position in range(6))


def box_union(first, second):
    a = box_fields(first)
    b = box_fields(second)
    lower = [min(a[axis], b[axis]) for axis in range(3)]
    upper = [max(a[axis + 3], b[axis + 3]) for axis in range(3)]
    return make_box(*lower, *upper)


def box_contains(outer, inner):
    a = box_fields(outer)
    b = box_fields(inner)
    return all(a[axis] <= b[axis] and b[axis + 3] <= a[axis + 3] for axis in range(3))


def box_extents(box):
    fields = box_fields(box)
    return tuple((fields[axis + 3] - fields[axis]) & COORDINATE_MASK for axis in range(3))


def half_area(box):
    dx, dy, dz = box_extents(box)
    return dx * dy + dy * dz + dz * dx


# links
def make_link(leaf, pair, index):
    return (int(leaf) << 10) | (int(pair) << 9) | (index & 0x1FF)


def link_fields(link):
    return (link >> 10) & 1, (link >> 9) & 1, link & 0x1FF


def child_link(count, first, slot):
    if count == 1:
        return make_link(1, 0, first)
    if count == 2:
        return make_link(1, 1, first)
    return make_link(0, 0, slot)


# store words
def make_node_word(count, first, box):
    return (1 << 115) | (count << 105) | (first << 96) | box


def node_word_fields(word):
    valid = (word >> 115) & 1
    count = (word >> 105) & 0x3FF
    first = (word >> 96) & 0x1FF
    box = word & ((1 << 96) - 1)
    return valid, count, first, box


def make_link_word(left, right, area):
    return (1 << 56) | (right << 45) | (left << 34) | area


def link_word_fields(word):
    valid = (word >> 56) & 1
    right = (word >> 45) & 0x7FF
    left = (word >> 34) & 0x7FF
    area = word & ((1 << 34) - 1)
    return valid, left, right, area


def make_leaf_word(entry0, entry1):
    return (entry1 << 16) | entry0


# records
def node_record(slot, left, right, box):
    return (KIND_NODE, slot, (right << 11) | left, box)


def leaf_order_record(word_address, leaf_word):
    return (KIND_LEAF_ORDER, word_address, 1 << 22, leaf_word)


def record_line(record):
    kind, index, links, box = record
    return f"record {kind} {index:03x} {links:06x} {box:024x}"
