"""Word formats"""

COORDINATE_MASK = 0xFFFF
SAH_DEPTH = 4
SAH_BASE_COUNT = 64
BIN_COUNT = 16
INSTANCE_COUNTS = (512, 1024)

COMMAND_BUILD = 1
COMMAND_REFIT = 2

KIND_NODE = 0
KIND_LEAF_ORDER = 1

# part number and revision by instance count, EVALUATOR_COUNT in the low byte
IDENTITY = {512: 0xDB7E4200, 1024: 0xDB7F5200}

NODE_FIRST = 96
LINK_LEFT = 34
LEAF_ENTRY_SHIFT = 16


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


class Layout:
    """Field widths and word layouts of one instance count."""

    def __init__(self, instances=512):
        if instances not in INSTANCE_COUNTS:
            raise ValueError(f"instance count {instances} is not one of {INSTANCE_COUNTS}")
        self.instances = instances
        self.slots = instances - 1
        self.index_bits = (instances - 1).bit_length()
        self.count_bits = self.index_bits + 1
        self.stack_depth = self.index_bits + 1
        self.depth_bits = sah_limit(instances).bit_length()
        self.link_bits = self.index_bits + 2
        self.index_mask = (1 << self.index_bits) - 1
        self.count_mask = (1 << self.count_bits) - 1
        self.link_mask = (1 << self.link_bits) - 1
        self.identity = IDENTITY[instances]

        # node word {valid, count, first, box}, link word {valid, right, left, area}
        self.node_count = NODE_FIRST + self.index_bits
        self.node_valid = self.node_count + self.count_bits
        self.link_right = LINK_LEFT + self.link_bits
        self.link_valid = self.link_right + self.link_bits

        # record links {kind, right, left}
        self.kind_bit = 2 * self.link_bits
        self.links_digits = (self.kind_bit + 4) // 4

    # links
    def make_link(self, leaf, pair, index):
        return (int(leaf) << (self.index_bits + 1)) | (int(pair) << self.index_bits) | (index & self.index_mask)

    def link_fields(self, link):
        return (link >> (self.index_bits + 1)) & 1, (link >> self.index_bits) & 1, link & self.index_mask

    def child_link(self, count, first, slot):
        if count == 1:
            return self.make_link(1, 0, first)
        if count == 2:
            return self.make_link(1, 1, first)
        return self.make_link(0, 0, slot)

    # store words
    def make_node_word(self, count, first, box):
        return (1 << self.node_valid) | (count << self.node_count) | (first << NODE_FIRST) | box

    def node_word_fields(self, word):
        valid = (word >> self.node_valid) & 1
        count = (word >> self.node_count) & self.count_mask
        first = (word >> NODE_FIRST) & self.index_mask
        box = word & ((1 << 96) - 1)
        return valid, count, first, box

    def make_link_word(self, left, right, area):
        return (1 << self.link_valid) | (right << self.link_right) | (left << LINK_LEFT) | area

    def link_word_fields(self, word):
        valid = (word >> self.link_valid) & 1
        right = (word >> self.link_right) & self.link_mask
        left = (word >> LINK_LEFT) & self.link_mask
        area = word & ((1 << LINK_LEFT) - 1)
        return valid, left, right, area

    def make_leaf_word(self, entry0, entry1):
        return (entry1 << LEAF_ENTRY_SHIFT) | entry0

    def leaf_entry(self, word, half):
        return (word >> (LEAF_ENTRY_SHIFT * half)) & self.index_mask

    # records
    def node_record(self, slot, left, right, box):
        return (KIND_NODE, slot, (right << self.link_bits) | left, box)

    def leaf_order_record(self, word_address, leaf_word):
        return (KIND_LEAF_ORDER, word_address, 1 << self.kind_bit, leaf_word)

    def record_line(self, record):
        kind, index, links, box = record
        return f"record {kind} {index:03x} {links:0{self.links_digits}x} {box:024x}"
