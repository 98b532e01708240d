=========================
Daleth-BVH specification
=========================

Design
======

Daleth-BVH keeps the top-level bounding volume hierarchy of one ray-tracing
cluster over up to 512 moving instances. Instance boxes stream in on the north
edge, one per cycle, and are stored as they arrive. On a command from the
AHB-Lite slave the block either builds the whole tree (BUILD) or refits it
(REFIT). A refit walks the tree bottom-up, unions the child boxes, computes
each node's exact half surface area and flags the nodes whose area has grown
past a programmable ratio. Every topmost flagged subtree is then rebuilt in
place with a binned surface-area heuristic (SAH). Every node written leaves on
the north edge as a 128-bit record toward the traversal unit's top-node store.

The block is hardened flat on ASAP7 at 1.1 GHz in the SS corner (0.63 V,
100 C) as one level, ``daleth_bvh``. It holds ten SRAM macros and about 43,000
cells before scan. The parameter ``EVALUATOR_COUNT`` (1 to 3, default 3) sets
the number of cost evaluators. Releases 1.0 to 1.2 are the 1.0 GHz grade of
the block, and release 2.0 is the 1.1 GHz grade of release 1.2's function in
the same outline and pins (section Release 2.0, the 1.1 GHz grade). Release
2.1 gates the SRAM clocks for power, and release 2.2 is release 2.1 with a
metal-only change that keeps the command fields out of reach of ``hresetn``
while the clk side can take them (section Release 2.2, the command fields
under hresetn). Release 5.0 is the large-scene derivative ``daleth_bvh_large``,
the same RTL built for up to 1,024 instances with seventeen macros (section
Release 5.0, the large-scene derivative).

Data flow
---------

The figure below shows the main paths. Box updates go to the instance store
only. The refit engine reads the link, leaf-order and instance stores, writes
the node store and sets the degraded vector. The rebuild scheduler reads the
vector and rebuilds. Its SAH core sweeps instances into the bins and picks the
split, and its partitioner reorders the leaf order and writes nodes, links and
holes. Records from both engines leave through one FIFO, the node stream.
Engine control sequences the phases and talks to the AHB slave through the
two crossings.

::

   update port --> instance store ----------+----------------------+
                                            |                      |
                                            v                      v
   link store, leaf-order store -----> refit engine --------> rebuild scheduler
                                            |     degraded         |  SAH core, bins,
                                            |     vector           |  partitioner
                                            v                      v
                                  node store, node stream <--------+
                                            |
                                            v
                                         node-out

   AHB slave <--> command and completion crossings <--> engine control

Tree storage
============

The tree lives in node slots 0 to 510, one internal node a slot, with slot 0
the root. Leaves are not slots. A leaf is a run of one or two consecutive
entries of the leaf order, a permutation of the instance indices in positions
0 to N-1.

Slots are reserved in pre-order. A subtree over n instances owns exactly n-1
consecutive slots starting at its root and exactly the leaf-order positions
[first, first + n). Its left child, if internal, sits at root + 1 and its right
child, if internal, at root + n_left. A leaf of two instances keeps its one
reserved slot as a hole, which holds an invalid node word and an invalid link
word. A subtree therefore covers the same slots and positions whatever shape a
rebuild gives it, and a rebuild reuses them without an allocator. Every child
has a higher slot than its parent, so a walk from the highest slot down is
bottom-up.

As an example, take N = 4 with a root split of 3 and 1. Slot 0 is the root,
slot 1 is its left child over positions 0 to 2, slot 2 is the hole of the pair
at positions 0 and 1 under slot 1, and the root's right link names the single
leaf at position 3.

Word formats
============

The tables give the words at 512 instances. Each module that uses a word declares
its SystemVerilog type from ``INSTANCES`` (section Release 5.0, the large-scene
derivative, gives the widths at 1,024). Unused bits are written 0.

.. table:: Box (96 bits), six unsigned 16-bit scene-grid coordinates

   ========  =====  ========  =====
   Bits      Field  Bits      Field
   ========  =====  ========  =====
   [15:0]    xmin   [63:48]   xmax
   [31:16]   ymin   [79:64]   ymax
   [47:32]   zmin   [95:80]   zmax
   ========  =====  ========  =====

The half surface area of a box is hsa = dx*dy + dy*dz + dz*dx with
d = max - min on each axis, exact in 34 bits. Boxes are expected to have
min <= max on every axis. The results for any other box are not specified.

.. table:: Child link (11 bits)

   ======  =====  ==========================================================
   Bits    Field  Meaning
   ======  =====  ==========================================================
   [8:0]   index  leaf = 0: slot of the internal child. leaf = 1: leaf-order
                  position of the leaf's first entry
   [9]     pair   leaf = 1: the leaf holds positions index and index + 1
   [10]    leaf   the child is a leaf
   ======  =====  ==========================================================

.. table:: Store words

   ===============  =========  ======================================================
   Word             Bits       Fields
   ===============  =========  ======================================================
   instance         [95:0]     box, [127:96] zero
   node (128)       [95:0]     box
   \                [104:96]   first leaf-order position
   \                [114:105]  instance count, 1 to 512
   \                [115]      valid, [127:116] zero
   link (64)        [33:0]     build-time area
   \                [44:34]    left link
   \                [55:45]    right link
   \                [56]       valid, [63:57] zero
   leaf order (32)  [8:0]      entry at position 2w, [15:9] zero
   \                [24:16]    entry at position 2w+1, [31:25] zero
   bin (64)         [47:0]     quantized box, six 8-bit values in box order
   \                [57:48]    instance count, [63:58] zero
   ===============  =========  ======================================================

.. table:: Stores

   ==============  =========================  =========================================
   Store           Macros                     Word placement
   ==============  =========================  =========================================
   instance        2 x fakeram_256x128        instance i in bank i[0], address i[8:1]
   node            2 x fakeram_256x128        slot s in bank s[0], address s[8:1]
   link            2 x fakeram_256x64         slot s in bank s[0], address s[8:1]
   leaf order      1 x fakeram7_256x32        word w at address w
   bins            3 x fakeregfile_64x64      one macro an axis (0 x, 1 y, 2 z),
                                              address {set[1:0], bin[3:0]}
   ==============  =========================  =========================================

Each bin macro holds four bin sets of 16 bins. A bin's valid bit lives in
flops, 16 per set per axis. A set's valid bits are cleared when the set is
taken for a node, and sets are taken round robin, one for each swept node, so
bins are never cleared by writes.

Node-out records
================

A record is ``node_box[95:0]``, ``node_links[22:0]`` and ``node_index[8:0]``,
with ``node_links`` = {kind, right link, left link}.

.. table:: Record kinds

   ====  ================  =====================  ========================  ==========================
   kind  Meaning           node_index             node_links[21:0]          node_box
   ====  ================  =====================  ========================  ==========================
   0     node record       slot                   {right link, left link}   the node's box
   1     leaf-order words  leaf word address w,   zero                      [31:0] leaf word w,
                           bit 8 is 0                                       [95:32] zero
   ====  ================  =====================  ========================  ==========================

Registers
=========

The AHB-Lite slave in the hclk domain holds five word registers. The
document *Daleth-BVH interface*, section Registers, gives their fields and
access rules.

.. table:: Register map

   =======  =======  ===========================================================
   Address  Name     Purpose
   =======  =======  ===========================================================
   0x00     COMMAND  starts BUILD (1) or REFIT (2), reads the last accepted one
   0x04     RATIO    degrade ratio in sixteenths, reset 24
   0x08     COUNT    instance count N, 3 to 512, reset 512
   0x0C     STATUS   busy, sticky flags, tree_valid, large_rebuild, subtrees rebuilt
   0x10     ID       part number, revision and ``EVALUATOR_COUNT``
   =======  =======  ===========================================================

The revision field of ID comes from eight tie cells in ``ahb_registers``, one
a bit, which synthesis and layout keep. The layout places them beside the AHB
read mux, each with a spare tie cell of the other value next to it, so that a
metal-only ECO changes the revision by moving a bit's connection from its tie
cell to that spare.

Operations
==========

Update
------

While the engine is idle and out of reset, ``update_ready`` is high and one
update a cycle is written to the instance store. Two updates to one index
leave the later one. ``update_ready`` is low from shortly after a command
write until the operation ends, and every update taken while it is still
high is written before the operation's first instance read. *Daleth-BVH interface*,
section Update port, gives the cycle counts.

BUILD
-----

BUILD captures N from COUNT, clears tree_valid and the degraded vector, and
writes the identity leaf order over N. Word w, for w in 0 to ceil(N/2)-1,
holds entry 2w and entry 2w+1, with the second entry 0 when 2w+1 is not below
N. The root box is the union of instance boxes 0 to N-1. Slot 0 is then
rebuilt as a subtree with first position 0, count N and depth 0. At the end
tree_valid is set and built_count takes N. A BUILD reports one rebuilt
subtree.

REFIT
-----

The engine refuses a REFIT while tree_valid is 0 (no BUILD since ``rst_n``) or
while COUNT differs from built_count. A refused REFIT changes no store and
completes at once with the refused bit set and a rebuilt count of 0.

An accepted REFIT clears the degraded vector and walks slots N-2 down to 0.
A slot whose link word is invalid is a hole and is skipped: nothing is
written, no record leaves and no flag is set. For every other slot the child
boxes come from the link word's two links:

* An internal child gives the box, first position and count of its node word,
  which the walk has already refit because the child has a higher slot.
* A single leaf gives the instance box of its leaf-order entry, its position
  and a count of 1.
* A pair gives the union of the instance boxes of its two entries, its
  position and a count of 2.

The node box is the union of the two child boxes, its first position is the
left child's and its count is the sum of both. The walk writes the node word
{valid 1, count, first, box}, sends a kind-0 record {box, links, slot} and
sets ``degraded[s]`` exactly when 16 * hsa(box) > ratio * area, with the
build-time area of the link word.

Leaves are not met in position order, because a node takes its right leaf only
after its whole left subtree. A link reader therefore reads up to eight link
words ahead of the walk, which is safe because links are never written during
the walk. For each slot that is not a hole it issues the leaf-order and
instance reads of all the slot's leaf children, pairs included, in walk order,
and unites those instances into one box for the slot. A hole issues no reads.

The walk keeps the last node it wrote. An internal child of slot s at s+1, or
at s+2 behind the hole of a left pair, is always that node, and because its
write is still in flight its box is forwarded, not read. Every other internal
child is read from the node store.

Rebuild phase
-------------

After the walk a cursor starts at slot 0. The scheduler finds the lowest slot
r at or above the cursor, and at most N-2, with ``degraded[r]`` set. It reads
node word r for its first position p, count n and box B, rebuilds the subtree
(r, p, n, depth 0, B), adds 1 to the rebuilt count and moves the cursor to
r + n - 1, past the subtree's reserved slots. The phase ends when no flagged
slot is left. Only topmost degraded subtrees are rebuilt, because a flagged
slot inside a rebuilt subtree is skipped with it.

Subtree rebuild
---------------

A subtree rebuild processes one node at a time. It starts with the root. When
a node finishes with two internal children it continues with the one of fewer
instances (the left one on a tie) and pushes the other onto a stack. With one
internal child it continues with that child, and with none it pops the stack.
The subtree is done when the stack is empty. Because the smaller child is
taken first, the node that pushes the k-th entry continues with a child of
at most n0 / 2^k instances, and that child is internal, so it holds at least
three. A subtree of n0 instances therefore never holds more than
floor(log2(n0 / 3)) entries, 7 at 512 instances and 8 at 1,024. The stack
has ``STACK_DEPTH`` = ``INDEX_BITS`` + 1 entries, 10 at 512 and 11 at 1,024.
An entry holds a slot and a depth of ``DEPTH_BITS`` bits. The first
position, count and box of a pushed child come from its node word, which is
written when its parent finishes.

When the last node is done, the subtree sends kind-1 records for leaf words
p >> 1 to (p+n-1) >> 1 in ascending order, read back from the leaf store. The
first and last words can hold an entry of a neighbouring subtree.

Every node of a subtree rebuild, the root included, writes its build-time area
from its own box. An unchanged subtree is therefore never flagged again, and a
root rebuilt by BUILD has its area as well.

Split choice
------------

A node at slot s with first position p, count n (at least 3), box B and depth
d chooses its split by SAH binning when d < L and by the middle split
otherwise. L is the SAH depth limit of the subtree, fixed from the count n0
of its root when the subtree starts and kept for every node of it:

  L = ``SAH_DEPTH`` + max(0, ceil(log2 n0) - 6), with ``SAH_DEPTH`` = 4

.. table:: SAH depth limit

   ================  ==========================
   Root count n0     L
   ================  ==========================
   3 to 64           4
   65 to 128         5
   129 to 256        6
   257 to 512        7
   513 to 1,024      8, at 1,024 instances only
   ================  ==========================

A subtree of 64 instances or fewer keeps the limit that sets its cycle bound,
while a balanced BUILD of 512 splits by SAH down to ranges of about four
instances. The depth is counted in ``DEPTH_BITS`` bits and stops at L, so it
never wraps. ``SAH_DEPTH`` is fixed at 4, so L is at most 7 at 512 instances
and 8 at 1,024, which 3 and 4 bits hold, and a larger ``SAH_DEPTH`` would
need a wider depth in the scheduler and its stack entries. Note that
ceil(log2 n0) is the bit length of n0 - 1, so n0 = 64 gives L = 4.

*Reciprocal.* E is the largest of dx, dy and dz of B, and
R = min(65535, floor(2^24 / (E + 1))). One reciprocal serves all three axes,
so the quantized boxes keep the true aspect ratio and the areas that the
evaluator compares are true areas in one scale.

*Quantizer.* The sweep visits positions p to p+n-1 in ascending order. For
instance i = leaf[q] with box b, and for each coordinate v of b with the node
minimum m on its axis, d = v - m. A minimum gives qlo = (d * R) >> 16 and a
maximum gives qhi = min(255, (d * R + 65535) >> 16). The minimum rounds down
and the maximum up, so the quantized box contains the instance. Because
d <= E, qlo never exceeds 255. The clamp on qhi acts when d * R exceeds
255 * 65536, as for the maximum of a full-range box (E = 65535, R = 256).

*Bins.* The centroid bin on axis a is (qlo_a + qhi_a) >> 5, from 0 to 15. On
each axis, the bin of that axis in the node's set adds 1 to its count and
takes the union of the instance's whole quantized box (the minimum of the
minima and the maximum of the maxima of all three axes). The bin merge reads
the bin, merges and writes it back, one instance a cycle. The macro is written
two edges after it was read for the same instance, so a read misses the
results of the two instances before it. The merge forwards those two results,
youngest first, matched on set and bin, in place of the macro word. Instances
one, two or three apart that hit one bin accumulate exactly as they would one
after another.

*Costs.* For each axis a and split k from 1 to 15, the left side is bins 0 to
k-1 and the right side bins k to 15 of that axis. Empty bins contribute
nothing. A split is valid when both sides hold at least one instance. With
area8 = dx*dy + dy*dz + dz*dx of the 8-bit quantized union of a side,
cost = area8(left) * count(left) + area8(right) * count(right), exact in 29
bits.

*Tie rules.* The lowest cost wins. A tie goes to the lowest axis, then to the
lowest k.

*Middle split.* With no valid split on any axis, or at depth L and below, the
node takes the middle split. It sets n_left = n >> 1 and moves no entry. At
depth L and below it runs no sweep and no evaluation.

Partition
---------

An SAH split on axis a at k has n_left = count(left). Instance i belongs left
exactly when its centroid bin on axis a, recomputed with the same quantizer,
is below k. The partition is a Hoare exchange: the j-th position in ascending
order in [p, p+n_left) whose instance belongs right exchanges its entry with
the j-th position in descending order in [p+n_left, p+n) whose instance
belongs left. No other entry moves. Both lists have the same length because
the bins counted the same instances.

The child boxes are exact 16-bit unions of the instance boxes in [p, p+n_left)
and [p+n_left, p+n) after the exchange.

Finish
------

The left child has slot s+1, first p and count n_left. The right child has
slot s+n_left, first p+n_left and count n-n_left. A child of count 1 gets link
{leaf 1, pair 0, first}. A child of count 2 gets link {1, 1, first}, and its
slot becomes a hole, with node word 0 and link word 0 written. A child of 3 or
more gets link {0, 0, slot}, its node word {1, count, first, box} is written,
and it is processed later at depth d+1.

The node then writes its node word {1, n, p, B} and its link word
{1, right, left, hsa(B)} and sends the kind-0 record {B, {0, right, left}, s}.
A hole never sends a record.

Record order
------------

A REFIT sends its walk records in walk order (descending slot, holes
skipped). Then, for each rebuilt subtree in ascending root slot, it sends the
subtree's node records in processing order followed by its kind-1 records.
BUILD sends the node records of the subtree at slot 0 and then kind-1 records
for words 0 to ceil(N/2)-1.

An operation ends when its last record has been taken at the port. Only then
does ``update_ready`` rise and the completion cross to hclk.

Cycle budgets
=============

Both figures are measured by the testbench with ``node_ready`` held high. A run
that stalls ``node_ready`` prints neither.

.. table:: Throughput figures

   ====================  ===========================================================  =====================
   Figure                Interval                                                     Bound
   ====================  ===========================================================  =====================
   ``refit_cycles``      clk cycles from the hclk edge that ends the REFIT write's    1,100
                         data phase to the first clk edge on which ``update_ready``
                         is sampled high again, in a frame where no node is
                         degraded
   ``rebuild64_cycles``  clk cycles from the edge on which the root's (slot 0)        4,000 (7,000 at
                         refit record is taken at the port to the first edge with     EVALUATOR_COUNT = 1)
                         ``update_ready`` high, in a frame where exactly one
                         64-instance subtree is degraded
   ====================  ===========================================================  =====================

Refit walk
----------

The walk takes two cycles a slot, holes included, and node box reads and
writes use fixed alternate cycles. For N = 512 the walk is 1,022 cycles. The
pipeline adds at most 30, the command crossing and start about 6, and the
search of an empty degraded vector and the drain of the last record about 10.
The estimate is about 1,070 cycles against 1,100, and the bench run
``test=workload`` measures ``refit_cycles`` at 1,056.

Subtree rebuild and SAH_DEPTH
-----------------------------

The per-node costs below are the estimates that fixed the depth limit. The
bench measures ``rebuild64_cycles`` at 2,007 in the run ``test=workload`` and
at 1,468 in the run ``test=lopsided``, which holds the lopsided scene of the
second review and a lopsided BUILD of 512.

.. table:: Per-node cycle estimates

   =========================  ====================================================================
   Node                       Estimate
   =========================  ====================================================================
   SAH node over n            90 + 2n: reciprocal 20, sweep n + 12, evaluation 40, partition
                              n + 18. At EVALUATOR_COUNT = 1 the evaluation takes 120, so 170 + 2n
   middle-split node over n   20 + n: one box pass over the range for the child boxes
   per subtree                about 60: vector search, root read, ceil(n/2) + 1 leaf records
                              for n = 64 (33), and the drain
   =========================  ====================================================================

For a 64-instance subtree and depth limit D, a worst-case bound follows from
the shape of the tree. There are at most 2^D - 1 SAH nodes, and the nodes at
one depth share at most 64 instances, so the SAH nodes sweep at most 64 x D
instances in all. The middle-split nodes below them span at most six more
levels (64, 32, 16, 8, 4, then pairs), so they pass at most 6 x 64 instances.
There are at most 63 nodes in all.

.. table:: Bound for a 64-instance subtree

   ==  ==========  ======================  ======================  ============  ======
   D   SAH fixed   SAH per instance        middle fixed            middle pass   total
   ==  ==========  ======================  ======================  ============  ======
   3   7 x 90      2 x 64 x 3 = 384        56 x 20 = 1,120         384           2,578
   4   15 x 90     2 x 64 x 4 = 512        48 x 20 = 960           384           3,266
   5   31 x 90     2 x 64 x 5 = 640        32 x 20 = 640           384           4,514
   ==  ==========  ======================  ======================  ============  ======

Each total includes the 60 cycles a subtree. D = 4 is the deepest limit under
4,000, which fixes ``SAH_DEPTH`` = 4. At EVALUATOR_COUNT = 1 the bound at
D = 4 is 4,466 against 7,000. Without a limit, the geometric row of 63 points
and one point off the row gives 62 SAH nodes over 2,077 instances in all,
about 9,800 cycles.

Larger subtrees and BUILD
-------------------------

A fixed limit of 4 would leave the lower levels of a large subtree to the
middle split, which groups instances by leaf position. After a BUILD, whose
leaf order is the index order, those levels group instances by index and not
by place. The limit L therefore grows by one level for each doubling of the
root count past 64 (see Split choice). A subtree of 64 instances or fewer
keeps L = 4, so the bound above holds unchanged. The sheet sets no cycle bound
for BUILD or for a rebuild of more than 64 instances.

The tree cost is the sum of the half areas of all internal nodes and of every
leaf's half area times its instance count, divided by the root's half area.
The reference model gives it with ``model/tree_cost.py`` for the BUILD of the
workload's 512 instances (eight clusters) and of three scenes of 512 boxes of
200 to 3,000 units drawn around 12 random centres (sigma 6,000) in random
index order. The cycle column is the estimate from the per-node figures above.

.. table:: Tree cost of a BUILD of 512 instances (reference model)

   ===========  ========================  ========================  ========================
   Scene        L = 4 at every root       L from the root count     SAH at every level
   ===========  ========================  ========================  ========================
   workload     3.16 (12,823 cycles)      2.53 (22,620 cycles)      2.48 (36,038 cycles)
   clustered 1  26.92 (13,422 cycles)     14.26 (22,090 cycles)     12.73 (36,480 cycles)
   clustered 2  27.16 (13,138 cycles)     14.34 (22,262 cycles)     12.87 (36,624 cycles)
   clustered 3  21.84 (13,346 cycles)     12.03 (22,621 cycles)     10.96 (36,714 cycles)
   ===========  ========================  ========================  ========================

The bench measures a BUILD of 512 (``build512_cycles``, counted like
``refit_cycles``) at 20,120 cycles in ``test=workload``, 19,726 for the first
clustered scene in ``test=figures`` and 16,071 for the lopsided scene below in
``test=lopsided``. The workload's BUILD took about 10,840 cycles under the
fixed limit.

The derived limit brings the clustered scenes to at most 12.1% above a tree
split by SAH at every level, for about 1.7 times the BUILD time of the fixed
limit and 0.6 times that of SAH at every level.

A lopsided scene reaches the limit early. With a geometric row of 511 points
and one point off the row, SAH peels about one instance a level at depths 0
to 6, and the middle split then orders the remaining 505 instances by leaf
position. Small nodes gain little from the deeper levels as well. With a node
extent below 256 the reciprocal stops at 65,535, the quantized coordinates
equal the offsets from the node minimum, and a node whose extent is 16 or less
puts every centroid in bin 0. Such a node spends its sweep and evaluation and
then takes the middle split.

The worst case of a larger rebuild follows from the per-node estimates, taking
at every SAH node the split that costs most and 27 cycles plus the leaf
records for each subtree. ``model/rebuild_bound.py`` computes it. The sheet
bounds only the 64-instance rebuild, and ``update_ready`` stays low for the
whole of a larger one, so the chip must allow for these stalls.

.. table:: Worst-case rebuild cycles by root count (estimate)

   ==========  =  ============  ===========  ===================
   Root count  L  3 evaluators  1 evaluator  L = 4, 3 evaluators
   ==========  =  ============  ===========  ===================
   64          4  2,604         3,804        2,604
   65          5  3,827         6,307        2,633
   128         5  5,586         8,066        4,392
   129         6  7,957         12,997       4,407
   256         6  11,850        16,890       7,962
   257         7  16,471        26,631       7,995
   512         7  25,034        35,194       15,470
   ==========  =  ============  ===========  ===================

The exact worst case of a 64-instance rebuild, 2,604 cycles, lies under the
bound of 3,266 derived above, which counts six middle levels where five are
enough.

Each bin macro has one read and one write port. Only the merge writes. The
read port serves the sweep and then the evaluators, whose reads start in the
cycle after the sweep's last read. They pass through the merge with an empty
box and no count, so they see the sweep's last results by forwarding while
those are still on their way to the macro. Nodes are processed one at a time,
so no two requests ever meet on a port.

Clocks, resets and modes
========================

.. table:: Clocks

   ======  ===============================  =========================  =======================
   Clock   Period (func)                    Period (shift)             Domain
   ======  ===============================  =========================  =======================
   clk     0.833 ns (1.2 GHz)               10 ns                      everything but the AHB
                                                                       slave
   hclk    3.333 ns (300 MHz),              10 ns, in phase with clk   ``ahb_registers`` and
           asynchronous to clk                                         the hclk ends of the
                                                                       crossings
   ======  ===============================  =========================  =======================

These are release 4.0's periods. Releases 2.0 to 3.0 ran clk at 0.909 ns and
hclk at 3.636 ns, and releases 1.0 to 1.2 at 1.0 ns and 4.0 ns.

Setup uncertainty is 30 ps on clk and 120 ps on hclk, and hold uncertainty is
8 ps. Setup is checked at SS with OCV and hold at SS and FF.

Crossings
---------

Four kinds of signal cross between the domains. Control bits pass two-flop
synchronizers behind ``sync_bit`` or ``reset_sync``, and data is held stable
while its toggle crosses. Every crossing path, the held data included, is
bounded by ``set_max_delay`` of one clk period, 0.833 ns, in functional mode.
The paths from the reset pins take the same bound in both modes. The bound
stays under one hclk period, so the idle level and the completion toggle
reach their first synchronizer stages at most one hclk edge apart, which the
idle fix below relies on.

* Command: a toggle from hclk to clk. COMMAND, RATIO and COUNT stay stable in
  hclk while pending is set, because writes to them are refused while busy.
  From release 2.2 they are cleared by the delayed register reset alone, two
  hclk edges after the clk side is held off, and the clk side loads them on
  every toggle edge outside ``rst_n`` while the engine is idle. Only
  ``command_valid`` is gated by the clk copy of ``hresetn``.
* Completion: a toggle from clk to hclk with {refused, tree_valid,
  large_rebuild, rebuilt count}, held stable until the next command.
* Engine idle: the clk-domain idle level to hclk. The idle flop in clk is
  cleared by ``rst_n``, and the flop that takes the synchronized level in hclk
  is cleared by either reset, so busy reads 1 after either reset until idle is
  seen anew. From release 1.2 the idle level rises on the edge that flips the
  completion toggle, and it passes one more hclk flop after its
  synchronizer, so it always reaches the registers after that completion.
  After ``hresetn`` alone, release 1.1 could see the engine idle one hclk edge
  before the completion of the operation that was still running, and a
  COMMAND written in that edge was accepted and then took the old completion
  as its own (finding M2 of *Daleth-BVH design review*).
* Resets: each reset is also synchronized into the other domain. Each toggle
  is reset in its own domain only, and the receiver ignores its toggle while
  either reset, or its copy, is asserted there. Clearing the hclk toggle on
  the copy of ``rst_n`` instead would race the clk domain's synchronous
  reset chain and could replay a command.

Clock bounds of the command crossing
------------------------------------

The accepting hclk edge flips ``request_toggle`` and loads COMMAND, and RATIO
and COUNT were loaded before it. The first synchronizer stage takes the toggle
on the first clk edge after it arrives and the second stage on the next, and
the third edge, the take edge, loads ``command_valid`` and the clk copies of
the fields together. The take edge therefore comes two to three clk periods
after the accepting edge, plus the toggle's path to the first stage (1.84 to
2.64 ns at SS in release 4.0, 2.05 to 2.92 ns in release 3.0). Writes are refused while busy, so until the
command completes nothing in hclk changes the fields but the delayed register
reset. Release 2.1 cleared them on the first hclk edge under ``hresetn`` and
relied on no hclk edge falling between accept and take. From release 2.2 they
clear two edges later, and an hclk edge between accept and take changes
nothing. The order then rests on three conditions, and none of them ties one
clock to the other. Th and Tc are the hclk and clk periods.

.. table:: Conditions of the command crossing's order

   ========================================  ======================  ===============  ===============  ===============
   Order                                     Condition               Release 4.1, SS  Release 4.1, FF  Release 4.0, SS
   ========================================  ======================  ===============  ===============  ===============
   the fields clear after ``command_valid``  2 * Th > Dv + sv + hf   Th > 160 ps      Th > 82 ps       Th > 105 ps
   decides
   the held fields reach the clk side        2 * Tc > qf + wf + sf   Tc > 249 ps      Tc > 116 ps      Tc > 249 ps
   before the take edge
   no toggle edge that ``hresetn`` makes     Tc > Dv + sv            Tc > 312 ps      Tc > 157 ps      Tc > 203 ps
   is loaded on the edge after a take
   ========================================  ======================  ===============  ===============  ===============

Dv is the delay from the ``hresetn`` pin through the clear of its clk copy to
``command_valid``'s input, sv the setup time of ``command_valid`` and hf the
hold time of the clk field registers. qf + wf is the clock-to-output of an hclk
field register and its path to the clk field input, where sf is the setup
time. Each condition leaves out delays that only help it (the hclk fields'
clock-to-output and paths in the first, the toggle's path in the other two),
and these are longer than the clock skews between the registers concerned.

- Under ``hresetn`` the fields clear on the third hclk edge after the fall, at
  least two hclk periods after it (section Release 2.2). A command starts only
  if ``command_valid``'s input is still open at the take edge, so ``hresetn``
  fell less than Dv + sv before that edge. The first condition then keeps the
  written fields at the clk inputs through the take edge's hold time. At the
  functional periods its margin is 6.3 ns at SS in release 4.1 (6.5 ns in
  release 4.0).
- COMMAND and the toggle change on the accepting edge, and the take edge comes
  at least two clk periods after the toggle reaches the first stage. The
  constraints bound both paths to one clk period, 0.833 ns, which meets the
  second condition at the functional clk period in any layout; releases 4.0
  and 4.1 meet it with 1.17 ns to spare at SS.
- When ``hresetn`` clears the toggle, the clk side sees a second edge, which
  loads nothing while the engine runs. On the clk edge right after a take
  ``engine_idle`` still reads 1, and that edge would load the fields again if
  the cleared toggle had reached the first stage a clk period before the take.
  ``hresetn`` would then have fallen more than Tc before the take, and the
  third condition makes sure that ``command_valid``'s input was closed by then.
  Release 4.1 meets it with 521 ps to spare at SS (release 4.0 with 630 ps).
  Its ECO moved ``command_valid`` beside the engine control, so the clk copy
  of ``hresetn`` reaches its input 87 ps later.

There is therefore no slowest clk, and no ratio of the two clocks is needed.
A slower clk lengthens only the minimum reset lengths, which count clk edges
(*Daleth-BVH interface*, section Resets). The fastest hclk that the command
crossing allows lies far beyond the constraints' own limit. The idle fix
needs the one-clk-period bound on the crossing paths, 0.833 ns in release
4.0, to stay under one hclk period (section Crossings), so hclk must stay
slower than clk, at most 1.2 GHz. Where ``hresetn`` falls inside
``command_valid``'s setup and hold window (about 32 ps at SS in release 4.1's
race check, 21 ps in release 4.0's), the register
may go metastable. Its next stages must then leave it the settling time of
section Synchronizer settling time (489.9 ps at SS in release 4.1, 279.6 ps in
release 4.0 and 459.6 ps in release 3.0; ``make report-settle``).

.. table:: Routed figures of the conditions, in ps, from the race check's timer rows

   ===================================  ===============  ===============  ===============  ===============
   Figure                               Release 3.0, SS  Release 4.0, SS  Release 4.1, SS  Release 4.1, FF
   ===================================  ===============  ===============  ===============  ===============
   Dv                                   313.7            177.3            264.2            135.4
   sv                                   28.0             26.1             47.2             21.1
   hf                                   6.8              7.2              8.5              7.0
   qf + wf + sf                         596.3            497.7            497.7            238.4
   accept to take, functional clk       2,046 to 2,917   1,842 to 2,640   1,842 to 2,640   1,772 to 2,570
   ===================================  ===============  ===============  ===============  ===============

The release 4.1 figures come from the race check on release 4.1's final
layout (run ``release41_signoff``). Release 2.2's, from run
``release22_race``, were Dv 401.9, sv 28.6, hf 5.7 and qf + wf + sf 478.9 at
SS. Those of release 3.0 from run ``release30_race`` on the final layout of
commit 94956a2 (release 3.0, FF: Dv 152.7, sv 12.5, hf 6.8, qf + wf + sf
268.7), and those of release 4.0 from run ``release40_race`` on release 4.0's
final layout, with clk at 0.909 ns for releases 2.2 and 3.0 and at 0.833 ns
for release 4.0. Run ``release30_race`` also slowed clk to 1.212 ns, where an
hclk edge falls between accept and take at 5 of the 24 phases at SS and 2 at
FF, and to 1.818 ns, where it falls there at every phase. Every command
started with its written fields at both periods and both corners.
Run ``release40_race`` slowed clk to 1.111 ns, where an hclk edge falls
between accept and take at 4 of the 24 phases at SS and 2 at FF, and to
1.666 ns, where it falls there at every phase, and again every command
started with its written fields.

Synchronizer settling time
--------------------------

Forty registers take an input that can change at any time against their
clock: the first stage of each of the four reset synchronizers, of the two
toggle synchronizers and of the idle synchronizer, ``command_valid``, whose
input the clk copy of ``hresetn`` closes, and from release 5.1 on 32 hclk
registers that an asynchronously asserted reset copy reaches through logic
(section Resets). Each can go metastable, and the time that its next stages
leave it to settle sets its failure rate. The chip holds four copies of the
block, and their registers together must reach an MTBF of at least 1,000
years at SS, with ``hresetn`` and ``rst_n`` each falling 1,000 times a second
and a command every 1,056 clk cycles. The 32 hclk registers are counted at
2,000 events a second, as if the fall of either reset reached each of them. These
rates are pessimistic, since a reset that falls outside the one clk cycle in
which it can reach ``command_valid`` makes no event there.

A first stage fails when its input changes within a window around its clock
edge and has not resolved when the settling time t has passed. The failure
rate is fc * fd * W(t), where fc is the stage's clock rate and fd its input's
event rate, and W(t) is the sum of T0 * exp(-t / tau) over the capture and
hold sides of the balance point. ``make report-mtbf`` fits tau and T0 for each
side from the kit's transistor netlists at SS and TT, to a settled output
within 10 % of the rail with an INVx1 and 1 fF as load.

.. table:: Resolution constants at SS, from ``make report-mtbf`` on release 4.0

   ============  =====  ===============  ===============  ===============  ===============
   Master        Edge   tau capture, ps  T0 capture, ps   tau hold, ps     T0 hold, ps
   ============  =====  ===============  ===============  ===============  ===============
   SDFHx1        fall   12.47            2.051            15.17            0.0448
   DFFHQNx1      rise   12.28            1.194            14.54            0.0442
   DFFHQNx1      fall   12.24            1.792            15.32            0.0341
   DFFASRHQNx1   rise   10.00            9.654            18.81            0.615
   ============  =====  ===============  ===============  ===============  ===============

The goal gives each block a failure budget of one in 4,000 years, and each of
the eight first stages one eighth of it, an MTBF of 32,000 years. The
settling time that meets that share is the nominal minimum. Three times the
stage's longer tau is added to it, a factor of e^3, about 20, on its MTBF, and
the sum is rounded up to 10 ps. This margin covers what the fit leaves out.
FF is not characterized, because one master's fit is not logarithmic there,
but tau falls with faster devices (about 7.5 ps at TT against 12.3 at SS) and
the FF settling times are longer than the SS ones, so SS bounds FF. The load
on the output changes the output stage's delay, which the timing path already
counts, and not the latch's own tau. Supply noise, the grid's drop (0.54 % of
VDD) and device mismatch lengthen tau. With every first stage exactly at its
minimum, the four copies reach 32,100 years, and the goal still holds with
every tau up to 12 % above the fit or every T0 32 times larger. The fit takes
a 20 ps input ramp, and ``command_valid``'s data input now arrives with a
173 ps fall at SS. The characterization rerun with that ramp for the release
4.1 review (*Daleth-BVH design review*, finding L8) gave a T0 1.3 to 1.7 times
larger, well inside the margin. A loop of REFITs that the engine refuses can
issue commands about 33 times faster than the rate above, and with every
stage at its minimum the four copies then still reach 2,900 years (finding
L6). Scan shift takes no
asynchronous input, and the scan inputs are left out.

.. table:: Minimum settling time of each first stage at SS

   ===================================================  ======  ===========  =========  =======  =======
   First stage                                          Clock   Events / s   Nominal,   Minimum  Bound,
                                                                             ps         ps       ps
   ===================================================  ======  ===========  =========  =======  =======
   ``u_command_crossing.command_valid``                 clk     1,000        377.9      430      403
   ``u_command_crossing.u_toggle_sync.first_stage``     clk     1,136,000    475.5      530      303
   ``u_update_reset.stage[0]``                          clk     2,000        380.9      430      403
   ``u_clk_bus_reset.stage[0]``                         clk     1,000        514.3      580      253
   ``u_hclk_engine_reset.stage[0]``                     hclk    1,000        488.2      550      833
   ``u_hclk_bus_reset.stage[0]``                        hclk    1,000        488.2      550      833
   ``u_completion_crossing.u_toggle_sync.first_stage``  hclk    1,136,000    454.7      510      833
   ``u_idle_sync.first_stage``                          hclk    2,272,000    465.1      520      833
   ``u_hclk_reset.stage[0]``                            hclk    1,000        381.1      550      833
   31 AHB, request and completion registers behind      hclk    2,000        396.9      550      833
   the hclk reset copies
   ``hrdata[31:0]`` and ``hreadyout``, at their ports   hclk    2,000        396.9      550      port,
                                                                                                  2,750
   ===================================================  ======  ===========  =========  =======  =======

The last three rows were added in release 5.1. Their nominal minima come from
the SDFHx1 fits of ``make report-mtbf`` with a fortieth of the block's budget,
and the registers take the 550 ps of the hclk reset stages. With every one of
the forty registers at its minimum, the four copies reach 32,065 years, against
32,100 for the first eight alone.

The functional mode holds each minimum in every layout by a ``set_max_delay``
from the stage of the clock period less the minimum, the bound in the table
(``constraints/settle.sdc``). No bound of the functional mode exceeds one clk
period, so the hclk stages take 833 ps, far tighter than their minimum needs.
The timer takes the setup uncertainty from the bound as well, so a met bound
leaves the minimum plus 30 ps on clk, and over 2.3 ns on hclk. ``make report-settle`` reads the minima from the same file and fails
where a stage has less, and ``make report-mtbf`` fails where the four copies
miss the goal at SS. Release 4.0's layout fails both, with 279.6 ps for
``command_valid`` and 8.07 years.

A bound covers the functional paths from its register in the register's own
clock and no others. It ends at that clock, because a bound from a register
outranks the crossing bounds, which are set from a clock. The paths of
``command[1:0]`` and ``request_toggle`` into clk are therefore held by the
hclk to clk crossing bound, as are all 23 paths of that crossing. Where a
register also drives the next scan flop's SI, a lockup latch or an output
port, its bound runs through its functional loads alone. Functional mode holds
``scan_en`` low, so the scan path never takes the register's value, and shift
mode times it. Until release 5.0 the bound of ``command_valid`` also held its
path to the SI pin of ``u_engine_control.rebuild_tail[1]`` to 403 ps.

The registers that drive ``hreadyout`` and ``hrdata[31:0]`` get their settling
time at the ports. The maximum output delay of these ports is the bus master's
2.2 ns plus the hclk minimum of 550 ps, so the master's capture leaves each
register 550 ps or more to settle (985.6 ps or more at SS on release 5.1's
layout). ``make report-settle`` shows for each register and corner that the
bound sets the capture edge of every functional path in its clock and of no
scan path, that no path into the other clock is taken from the crossing bound,
and that every port path has the raised budget, and it fails otherwise. The 33
port registers count at 2,000 events a second like the other hclk registers
behind the copies, and with all 72 registers at their minimum the four copies
reach about 32,030 years.

Resets
------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Both are
active low and asynchronous at the pins, and clocks run during reset. Apart
from the three synchronizers that assert asynchronously (``hresetn`` in hclk
and each reset's copy in the other domain), every flop has a synchronous
reset or none, because the ASAP7 scan flop has no asynchronous reset.

The fall of each of those three copies (``hclk_bus_reset_n``, and with it
``hrst_n``, ``hclk_engine_reset_n`` and ``clk_bus_reset_n``) therefore
reaches the data inputs of the registers that it resets, and of some that take
it through logic, at any time against their clock. ``make check-reset-copies``
lists every such register from the final netlist and fails unless each is
covered in one of the ways below (70 registers in release 5.1).

.. table:: Registers behind an asynchronously asserted reset copy

   =====================  ======================================  ===================================================
   Class                  Registers                               Why it cannot fail
   =====================  ======================================  ===================================================
   cleared with the copy  the three copies' second stages         the same fall clears them asynchronously
   held in reset          ``done``                                its input is its reset value while ``hresetn`` is
                                                                  low, and every load ignores it until the reset
                                                                  ends
   kept in reset          ``hrdata[31:0]``                        the load enable is closed while ``hresetn`` is low,
                                                                  and its only load is the ``hrdata`` port, whose
                                                                  output delay leaves it the minimum settling time
   bounded                ``command_valid``,                      its next stages leave it the minimum settling time
                          ``u_update_reset.stage[0]`` and the 32  of section Synchronizer settling time
                          hclk registers of that section
   =====================  ======================================  ===================================================

A master outside ``hresetn`` can present a transfer while ``hresetn`` is low
and sample ``hreadyout`` and ``hrdata``. The fall of ``hresetn`` can meet the
first hclk edge after it, so ``hreadyout`` can rise on that edge or on the
next, and a read whose data phase is in its wait state can then return a value
that is neither the old nor the new read data. Both registers have the minimum
settling time before the master's capture edge, so the value that the master
samples is settled, and they count in the failure rate. ``hresp`` is tied low.
The bus stays live under ``rst_n`` alone, so the registers that the hclk copy
of ``rst_n`` resets and that the bus can read are bounded, not argued away.

``rst_n`` passes through two synchronizers in series whose assertion is
synchronous as well. The first resets the ``update_ready`` flop and the second,
two clk edges later, the rest of the clk domain, so an update taken on the last
edge with ``update_ready`` high is still written.

``hresetn`` asserts asynchronously and releases through a two-stage
``reset_sync`` in hclk, which gives the AHB slave's bus reset. It releases on
the second hclk edge after ``hresetn`` rises. A second two-stage
``reset_sync``, which asserts and releases on hclk edges, delays the bus reset
by two more edges. ``hrst_n``, which the registers and the hclk ends of the
crossings take, is the AND of the two, so it asserts at once with ``hresetn``
and releases on the fourth edge. From release 2.2 the command fields take the
delayed reset alone, so they clear on the third hclk edge after ``hresetn``
falls (section Release 2.2, the command fields under hresetn).

The slave records address phases under the bus reset and holds a data phase
sampled in the release tail with ``hreadyout`` low until the registers are out
of reset, so the transfer is stalled, not lost. It keeps a transfer sampled
under the bus reset for one more edge, which covers the first edge after
``hresetn`` rises. A transfer offered while ``hresetn`` is low, where a master
reset by it drives IDLE, is dropped within two edges. Because ``hrst_n``
follows the bus reset at a fixed distance, the slave knows one edge ahead
which edge releases the registers, so a held write ends on the first edge out
of reset and a held read one edge later. *Daleth-BVH interface*, section
Resets, gives the edges at the ports and the minimum length.

The minimum length comes from the toggles, and every part of it is a count of
clock edges, which is why the interface states it in edges as well as in
nanoseconds. ``rst_n`` clears the completion toggle on the fifth clk edge
after it falls, and hclk must still hold its copy of ``rst_n`` when that
change leaves the synchronizer. The copy is released two hclk edges after
``rst_n`` rises, so ``rst_n`` must outlast the hclk edge that first samples
the change. When the first synchronizer flop resolves late, that is the
second hclk edge after the fifth clk edge, which gives five clk edges and then
two hclk edges (10.8 ns at release 4.0's functional periods, 11.8 ns at
release 3.0's). ``hresetn`` clears the
command toggle on the first hclk edge after it falls, and the clk copy of
``hresetn`` is released two clk edges after ``hresetn`` rises, so ``hresetn``
must outlast the second clk edge after that hclk edge, one hclk and two clk
edges (5.0 ns; 5.5 ns at release 3.0's). The slave's address phase and the delay stages of ``hrst_n``
are cleared on hclk edges alone, so each needs two hclk edges with
``hresetn`` low (6.7 ns; 7.3 ns), and the address phase an idle bus as well. At the
functional periods the minimum of 16 ns covers all three with margin and
gives four hclk edges. With both clocks at 10 ns in phase, 16 ns gives only
one or two edges, and the edges decide:
``rst_n`` needs seven and ``hresetn`` three. The RTL's assertions are judged
only after a reset that long, and the simulator log reports for each module
whether its checks came on.

*rst_n alone* resets the engine, the stores' control, the node stream and the
update port, and abandons an operation in progress without a completion. The
SRAM contents are kept, but tree_valid is cleared, so a REFIT is refused
until the next BUILD. In hclk, pending, tree_valid, large_rebuild and the
rebuilt count are cleared and STATUS.engine_reset is set. Command writes are refused until the
clk domain is out of reset and seen idle.
The registers sample the hclk copy of ``rst_n`` on every hclk edge, the
register reset included, and set engine_reset on an edge out of reset on which
the copy is asserted and was not on the edge before. The bench test
``engine_reset_edges``, in the run ``test=reset_clk,engine_reset_edges``,
sweeps the fall of ``rst_n`` across the release of ``hresetn`` in half hclk
periods.

*hresetn alone* resets the registers (RATIO 24, COUNT 512, COMMAND 0, flags
and pending 0). Busy reads 1 until engine idle is seen. RATIO, COUNT and
COMMAND keep their values for the first two hclk edges of the reset and read
their reset values once it ends. An operation in
progress in clk runs to its end and its records leave as usual, but its
completion is ignored because pending is 0.

Modes
-----

The modes are ``func`` and ``shift``. In shift, clk and hclk both run at
100 MHz from the tester, in phase. Eight balanced chains are stitched by
location across both domains, with a lockup latch wherever a chain passes from
one clock to the other. ``scan_en`` selects shift and opens the refit and rebuild clock gates
through the ICG test enable. The SRAM clock gates keep their test enables low
(section Release 2.1). ``scan_mode`` holds both synchronized resets
inactive. ``scan_in`` is unused in the RTL and ``scan_out`` is driven 0. Both
are connected when the chains are stitched in the layout. In functional mode
(``scan_en`` and ``scan_mode`` low) each ``scan_out[k]`` of the stitched layout
follows the last flop of chain k, which need not be reset. ``scan_out`` is
therefore a test output and has no meaning in functional mode.

RTL structure
=============

One module a file. SRAMs, clock gates, tie cells and synchronizers sit behind
wrappers. In the clk domain every unit takes the synchronized, active-low
``rst_n`` as a synchronous reset, and in hclk it takes ``hrst_n``. Only the AHB
slave's address phase and ``hreadyout`` take the bus reset, which releases two
hclk edges earlier.

.. table:: Units

   ===========================================  ================================================
   Files                                        Contents
   ===========================================  ================================================
   ``daleth_pkg``                               types, constants, pure functions
   ``daleth_bvh``                               top, instances, phase multiplexers
   ``reset_sync``, ``sync_bit``,                synchronizer, clock gate, tie cell and macro
   ``clock_gate``, ``tie_cell``, ``sram_*``     wrappers
   ``ahb_registers``, ``command_crossing``,     hclk side and the crossings
   ``completion_crossing``
   ``engine_control``                           operation sequencer, tree_valid, built_count,
                                                idle, large_rebuild
   ``update_port``                              update registers, instance writes
   ``instance_store``, ``node_store``,          bank select, client OR, registered reads
   ``link_store``, ``leaf_store``
   ``node_stream``                              record FIFO and node-out port
   ``refit_engine``, ``refit_link_reader``,     the walk
   ``refit_leaf_fetch``, ``area_unit``
   ``rebuild_scheduler``, ``partitioner``,      rebuild control, BUILD set-up, partition,
   ``box_pass``                                 middle-split and root box passes, leaf
                                                records, degraded vector
   ``reciprocal``, ``sah_core``,                split choice
   ``bin_sweep``, ``quantizer``,
   ``bin_merge``, ``cost_evaluator``
   ===========================================  ================================================

Every store port has a read latency of three cycles (``READ_LATENCY``). A
request is valid in cycle t, registered beside the macro and presented to it
in cycle t+1, and the data leaves the macro after edge t+2 and is registered
at edge t+3. Store clients are exclusive by phase. Each store ORs its client
ports and asserts that no two are active in one cycle.

The node stream is a FIFO of four records (``DEPTH`` = 4 at the top level)
in front of the port register. Its ``record_ready`` is a registered "room for
two more", so a producer may send in the cycle it sees it
high, and a producer in mid-pipeline stalls its pipeline on it.

The refit engine and the rebuild side each run on a gated clock. The gate's
enable is its phase, and its test enable is ``scan_en``. Each gate stays open
for a tail of three clk cycles after its phase and while ``rst_n`` is
asserted, so the gated flops see clock edges for their synchronous reset and
the unit's last pulses settle. Both gates are closed once the engine has been
idle for those three cycles, and the top's assertions check that a gated edge
comes only with its enable.

Floorplan and clocking
======================

Outline
-------

The core is a 3:2 rectangle with the long edge north, sized for 54 %
starting utilization measured after the scan flop swap, with tap cells and
the planned hold buffers counted. The floorplan script computes it from the
synthesized netlist, and the outline is frozen at RTL freeze.

The first synthesis at full size gave 43,347 cells (9,883 flops) with
``EVALUATOR_COUNT`` = 3, 40,206 with 2 and 36,997 with 1. Three evaluators
come nearest the planned 50,000 cells, so the parameter stays at 3, and the
planned size of the block is corrected to about 43,000 cells before scan. The
table gives the figures that the floorplan script measured on that netlist.

.. table:: Area at the first synthesis (EVALUATOR_COUNT = 3)

   =================================================  ==========
   Item                                               um2
   =================================================  ==========
   macros (4 x 16.72 x 84, 2 x 16.72 x 42,            8,076
   1 x 8.36 x 42, 3 x 8.36 x 28)
   cells after the scan swap, 9,865 scan flops        7,109
   hold buffers, 856 SRAM inputs x 4 buffers          250
   tap cells                                          about 120
   =================================================  ==========

On that netlist the core came to 207.36 x 138.24 um at 54.3 %. The RTL
changes up to the freeze (port buffers, a scan enable tree and the AHB reset
fix) moved it to its frozen size, 208.17 x 138.78 um (28,890 um2), exactly
3:2 on the row and site grid, with a 2.16 um margin on each side for a die of
212.49 x 143.10 um. The starting utilization of the frozen layout is 54.0 %.
The 856 registered SRAM inputs are the macro
inputs that a flop drives, the bin write masks being tied high. Sizing from the
cell area before the swap and without the buffers would have started near
58 % once they were added.

Macros
------

Seven macros stand in one row along the south core edge, R0 or MY only,
flush with the edge, in pin-facing pairs around logic channels. From the west
they are the two instance banks, the leaf-order macro, the two node banks, and
the two link banks stacked in one column. The link banks stand 2.16 um apart,
because the lowest pin of the upper bank sits 0.048 um above its edge and M4
needs 0.072 um beside the lower bank's wide shapes. The row is 92 um wide and
86 um tall, which leaves about 116 um of channels and a 52 um band above it.

The three bin macros (8.36 x 28 um) stand in that band under the update pins,
at the north end of six bit-sliced columns (xmin to zmax in pin order) that
carry instance data north from the instance banks through the quantizer to the
bin merge. Script-placed slice registers sit within 2 um of their slots after
detailed placement. The port registers fill the top of the band under their
pins. The refit datapath, evaluators and node stream sit under the node-out
pins. A trial placement decides the final arrangement.

The fakeram views ask 50 ps of hold on every input. Every SRAM input is
registered beside its macro and budgeted four hold buffers, or the macros are
clocked early where read setup allows.

Pins
----

The north edge carries 237 pins, west to east: ``update_valid``,
``update_ready``, ``update_box[0]`` to ``[95]``, ``update_index[0]`` to
``[8]``, ``node_box[0]`` to ``[95]``, ``node_links[0]`` to ``[22]``,
``node_index[0]`` to ``[8]``, ``node_valid``, ``node_ready``. Across the 208.17 um
core that is a pitch of about 0.88 um on the M5 track grid. The west edge carries the 82 AHB-Lite pins, the
two clocks and two resets, and the 18 scan pins, 104 in all across 138.78 um.

.. table:: Port budgets (func)

   ================================  ===================================  ========================
   Ports                             Budget                               Note
   ================================  ===================================  ========================
   ``update_*``, ``node_*``          0.4 ns input and output delay        of 0.833 ns
   AHB-Lite                          2.2 ns input and output delay        of 3.333 ns
   scan, resets, other               40 % of the clk period, 333.2 ps     resets enter
                                                                          synchronizers only
   ================================  ===================================  ========================

With 0.4 ns outside, each side of a north port has 0.433 ns, less the 30 ps
uncertainty, for its wire, logic and flop. Every input of the update port goes
straight into a flop, and every output of both north ports comes straight from
a flop. ``node_ready`` is the one north input that does not. It passes about
0.35 ns of logic, the FIFO's pop and fill, into the ``record_ready`` flop and
the load enables of the node port's registers, so this path must fit in the
block's 403 ps at 0.833 ns (479 ps at 0.909 ns; finding G2 of *Daleth-BVH
design review*).

Clock trees
-----------

``clk`` and ``hclk`` enter on the west edge. The ``clk`` tree drives about
10,000 flops and the ten macros, and branches to the refit engine and the
rebuild side through their clock gates, which are placed at the root of each
region so that a gated branch costs no extra levels. The port registers under
the north pins form one group, because their 0.4 ns budgets leave no room for
skew between neighbours, and the tree builder's skew is bounded rather than
spent on timing. The macro clocks may be taken early where read setup allows,
which eases their hold. The ``hclk`` tree is small and stays near the west
edge with ``ahb_registers``. In shift both trees carry the tester's 10 ns
clock, and the lockup latches absorb the skew between them.

Power and layers
----------------

Signals route on M1 to M7. M8 and M9 carry only power, and the block's supply
pins are its M9 straps. The M1 and M2 rails are strapped on M5 and M6 every
2.7 um and on M7 every 10.8 um. M8 and M9 carry 2 um straps every 6.48 um for
each rail, fed from bumps on a 50 um grid for each rail. The static IR drop
must stay within 2 % per rail, 12.6 mV at 0.63 V, for VDD and VSS each. The
block is flat, so the whole budget is its own. At 1.1 GHz the macros are
taken at 2.2 mW for each 256x128 and 1.1 mW for each other macro, 15.4 mW in
all.

The grid follows from the three bin macros, where the drop is worst. In the
1.0 GHz grade, with the macros at 2 mW and 1 mW, the sign-off power analysis
of the bench run ``test=workload`` in the layout run ``third_signoff`` gave
61.4 mW at the typical corner, 46.2 mW of it in the macros, an estimate
because their views are typical only. The bin macros drew about 12 mW within
40 x 30 um, and the first grid, with 1.6 um straps every 21.6 um on M8 and
M9, dropped 3.5 % there. With the M8 and M9 straps above, run
``third_signoff`` measured 1.36 % on VDD and 1.54 % on VSS, and the released
layouts of the 1.0 GHz grade, with M5 and M6 every 5.4 um, signed off at
1.48 % and 1.66 % (run ``release11_signoff``). Release 2.0 halves the M5 and M6 pitch for the
faster clock, as its section below explains.

SLVT cells are at most 32 % of all cells, and LVT is free. The fakeram Liberty
views are typical only, so every figure that depends on them (macro timing,
macro power, the IR drop) is an estimate and carries a 10 % derate.

Spare cells
-----------

The block carries spare cells, so that a later functional change can be made
in metal alone, without moving or adding a base cell. They are fixed in place
and counted in the starting utilization. Every spare input is tied low by a
tie cell of the spare's own cluster, every spare output is left unconnected,
and every spare is named ``spare_*``, so synthesis, equivalence and sign-off
read the spares as unused logic. The kit has no MUX2 cell, so an AO22 with one
of the spare inverters on its select serves as the spare multiplexer.

.. table:: Spare clusters

   ==========  =====  =====================================================  ==========
   Cluster     Count  Cells                                                  Flop clock
   ==========  =====  =====================================================  ==========
   base        47     2 INVx1, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1,        clk
                      AO22x1, XOR2x1, BUFx2, one DFFHQNx1 and the tie cell
   control     6      twice the gates and flops of a base cluster            clk
   AHB         3      twice the gates and flops of a base cluster            hclk
   revision    8      one tie cell of the other value than its bit's         none
   ==========  =====  =====================================================  ==========

Every spare is LVT, the block's main flavour. The base clusters stand on a
grid of 26 x 23 um, six rows of eight points over the core, and each point is
moved to the nearest free spot within 13 um off the macros, their halos and
the band of the slice rows. Open standard-cell area then lies within about
17 um of a spare flop. The control clusters are placed after global placement
at the centers of the narrow clk registers (buses of at most 12 bits, which
are the states, counts, slots and flags), and the AHB clusters at the centers
of the AHB slave's registers. A change of about ten flops and sixty gates in
the control or AHB logic then finds enough spares within 25 um of those
registers, and a change of a few gates anywhere in the datapath finds a base
cluster nearby.

Spare flops are clocked and stay off the scan chains. A metal-only ECO can't
build a clock tree, so each spare flop hangs on the clk or hclk tree with its
D tied low. A flop on a chain drives the next flop's scan input, which an
unloaded spare must not do, so the chains keep their lengths and an ECO
that uses a spare flop leaves that flop out of scan. The hand-off's spare map
lists each spare cell with its master, place and nearest register.

.. table:: Spares in the layout of run ``release11_signoff``

   ===============================================  ==========================
   Figure                                           Value
   ===============================================  ==========================
   spare cells                                      844, 90.0 um2
   of which flops (clk, hclk)                       65 (59, 6)
   share of the synthesized cell area               1.26 %
   starting utilization with the spares             54.24 %
   farthest register from a spare flop              19.6 um
   farthest hclk register from an hclk spare flop   24.1 um
   spare flops and gates within 25 um of the        32 and 361
   AHB slave and engine control registers
   ===============================================  ==========================

The spares take about one point in eighty of the cell area, and the starting
utilization stays within half a point of 54 %.

Decoupling fill
---------------

After the last repair before detailed routing, the free row space is filled
with the kit's decap cells, DECAPx10 down to DECAPx1 (22 to 4 sites), widest
first, and the gaps narrower than four sites with plain fillers. Decap cells
carry M1 shapes, so they go in while the router can still keep clear of them.
The post-route ECO puts each decap cell back where its edits left room and
fills the gaps it opened before it routes. The kit's Liberty views hold no
decap cell, so the power analysis leaves them out and their leakage is
estimated from the kit's extracted cell netlists (``checks/decap_fill.py``).
In the layout of run ``release11_signoff`` 53,153 decap cells cover
11,086 um2, 94.1 % of the free row space, and leak an estimated 0.78 uW at TT
and 0.90 uW at SS, about 0.06 % of the block's 1.38 mW of leakage at TT.

Post-route hold ECO
-------------------

Hold repair in the routing stage works on global-route estimates. Detailed
routes move FF hold by up to a picosecond, which left release 1.0 at +9.3 ps
against the flow's 10 ps margin on a scan stitch between two leaf-fetch
registers, whose capture clock arrives 8 ps after the launch once the common
path is removed. The ECO stage after routing extracts the routed block,
repairs hold once more with the same delay cells and margin, legalizes only
the new cells and routes their nets. Uncertainty, derates and the margin are
those of the routing stage. The same stage resizes cells on the few setup
endpoints under 40 ps, since the spares moved the logic that the routing
stage had repaired.

In release 1.1 every hold repair also padded endpoints a few picoseconds above
the margin, so the post-route pass lifted most of the paths that lay between
10 and 15 ps. From release 2.0 every hold repair, after the clock trees, at
routing and after routing, pads only the endpoints under the 10 ps margin (the
repair's missed-only mode) and leaves those above it alone (finding E9 of
*Daleth-BVH design review*, which also gives the hold cell counts). The 10 ps
margin itself covers the 4 to 6 ps by which flat timing at the chip top can
read hold worse than the block alone.

.. table:: Hold at FF, sign-off figures

   ====================================  ================  ================
   Figure                                Release 1.0       Release 1.1
   ====================================  ================  ================
   worst hold, func and shift            +8.9 ps           +11.3 ps
   endpoints under 15 ps (flow timing)   1,393             245
   endpoints under 10 ps (flow timing)   2                 0
   hold buffers added after routing      none              1,642
   ====================================  ================  ================

Release 1.2 metal-only ECO
--------------------------

Release 1.2 adds STATUS[5] (large_rebuild), keeps the engine's idle level in
step with the completion (finding M2 of *Daleth-BVH design review*), and reads
revision 0x12. The change is made in metal on the release 1.1 layout, as a
fix after tape-out would be, so every base cell keeps its master and place.

*Sources.* The frozen sources in ``rtl/``, ``tb/`` and ``model/`` stay as
release 1.1 left them, and ``make base`` rebuilds the release 1.1 layout from
them and checks its DEF against the checksum of run ``release11_signoff``.
The release 1.2 changes to the RTL, the bench and the model are one patch,
``eco/release12.patch``, which ``make sources`` applies to a copy under
``build/release12/sources``. The ECO's change list names nets of the release
1.1 netlist, which only the frozen sources rebuild, so those sources can't
change in place. The patch keeps the functional change in one place that
review, the bench and equivalence all read, and it needs nothing beyond the
main branch of the repository. New test inputs go into ``tests/cases/``
beside the frozen ones, since the bench reads them from there.

*Logic.* The rebuild scheduler flags the subtree it builds when its depth
limit is above ``SAH_DEPTH``, which the limit is exactly when the subtree's
root holds more than 64 instances, in the states from SAH to LEAF_RECORDS.
Outside those states the limit can still hold the value that a REFIT's start
loads for N. ``engine_control`` ORs the flag into a sticky bit that the IDLE
state clears, the completion crossing holds it with the bundle, and the AHB
slave takes it with tree_valid and reads it as STATUS[5]. The engine's idle
flop takes (state is IDLE) AND (next state is IDLE), so it rises on the edge
that flips the completion toggle, and the idle level passes one more hclk
flop after its synchronizer.

*Netlist change.* ``eco/release12_changes.txt`` lists every spare that the
change uses, with its function and the nets on its pins, and every load pin
that moves. ``make eco`` applies it to the release 1.1 final database with
``flow/metal_eco.tcl``. The script refuses a spare of another master, a pin
left open and a net with two drivers, and it checks that no cell was added,
moved, resized or replaced. It removes the wires of the nets whose pins
changed, routes those nets again on the unchanged placement, and times the
result. The engine flag's inverse runs about 75 um from the scheduler to the
completion crossing, so a spare buffer halves that wire, and a second spare
buffer pads the hold of the idle stage.

*Test.* The four new state bits (the engine flag, the bundle bit, STATUS[5]
and the idle stage) sit in spare flops, which are off the scan chains, and
the chains keep their 8 x 1,234 flops. A scan test must treat those four
flops as unknown. Capture through the read mux then masks ``hrdata[5]`` when
STATUS is addressed, and the faults of the new gates are seen only through
flops that scan can't load or unload, so they are left to the functional
bench. The ``engine_idle`` flop is on a chain, so its new input gates are
tested by scan.

Release 2.0, the 1.1 GHz grade
------------------------------

Release 2.0 raises the cluster's functional clocks by a tenth. It lays release
1.2's function out anew on all layers and drops into release 1.2's outline
and pins, so that a chip can place either grade in the same spot. Releases
1.1 and 1.2 are built by ``make base`` and ``make release12`` from the frozen
tree ``releases/1.2/``, which holds the sources, patch and change list that
the section above names.

.. table:: Sheet of the 1.1 GHz grade

   ================================  ==============================================================
   Item                              Figure
   ================================  ==============================================================
   clk                               1.1 GHz (0.909 ns)
   hclk                              275 MHz (3.636 ns), four clk periods, asynchronous to clk
   scan shift                        100 MHz on 8 balanced chains
   corners                           setup at SS (0.63 V, 100 C) with 5 % OCV, hold at SS and FF
   uncertainty                       setup 30 ps on clk and 120 ps on hclk, hold 8 ps
   crossings, asynchronous inputs    bounded by one clk period, 0.909 ns
   north-edge ports                  400 ps input and output delay
   AHB-Lite ports                    2.2 ns input and output delay
   other ports (scan)                40 % of the period (363.6 ps)
   full refit                        within 1,100 cycles
   64-instance rebuild               within 4,000 cycles
   SLVT                              at most 32 % of cells
   static IR drop                    2 % per rail, with 2.2 mW for each 256x128 macro and
                                     1.1 mW for each other one
   outline                           the 1.0 GHz grade's die, 212.49 x 143.10 um, with every pin
                                     in the same place and in the sheet's order
   free to change                    macro placement, power grid, rows
   utilization                       given, not a target: 54.01 % of the core at the floorplan,
                                     54.43 % with the planned hold buffers
   layers                            signals on M1 to M7, supplies up to M9
   test and clocking                 full scan and clock gating
   slice registers                   within 2 um of their slots
   ID                                0xDB7E_1203, with the revision bits from tie cells that a
                                     metal-only ECO can rewire
   ECO readiness                     as release 1.1: spare clusters within reach of every
                                     register, decap fill, post-route ECO stage
   ================================  ==============================================================

*RTL.* The RTL is release 1.2's and is not changed for the grade. Refit and
rebuild take the cycles of release 1.2, and the bench figures in section Cycle
budgets hold for both grades.

*Power grid.* The M5 and M6 straps stand every 2.7 um instead of 5.4 um. The
pitch was decided at placement from a drop estimate
(``flow/grid_estimate.tcl``), because the routed drop is measured only at
sign-off. Scaled to the 1.0 GHz grade's sign-off drop, the placed estimate
gave 1.85 % on VSS at the bin macros with the old grid, too close to the 2 %
limit for an estimate, and 1.29 % with the new one. The denser straps cost
about two more tracks in every 5.4 um on M5 and M6.

*Hold repair.* Hold repair pads only the endpoints under the flow's 10 ps
margin, in every stage of the flow, and adds no cells to endpoints that
already meet it (section Post-route hold ECO).

*Synchronizer placement.* After global placement each synchronizer's first
stage is moved onto its second stage's spot, and detailed placement sets the
two side by side. The placer had pulled first stages toward their sources in
the other clock, which takes resolution time from the synchronizer, and it had
placed the idle synchronizer's first stage 41 um from the nearest hclk spare
flop.

*Scan.* A data synchronizer keeps its two stages off the chains. A flop behind
its second stage, such as the idle level's extra hclk stage and the two toggle
edge detectors, is ordinary state and is on the chains. The four state bits
that release 1.2 left in spare flops (the engine flag, the bundle bit,
STATUS[5] and the idle stage) are scan flops now, so a scan test no longer
treats them as unknown. The block has 9,878 scan flops on 8 chains of 1,234 to
1,235.

*Reset check.* The four-state reset check (``make check-reset``) runs on the
RTL, the synthesized netlist and the final netlist. ``scan_out`` is judged on
the RTL and the synthesized netlist, where it is driven 0. On the final
netlist it follows the last flop of each chain (section Modes), so the check
reports it there but does not judge it. Every other control output is judged
on all three views.

*Idle fix simulation.* ``checks/idle_late_sync.py`` (``make check-idle``)
asserts ``hresetn`` alone during a BUILD of N = 65 and then writes one REFIT,
timed around the end of the BUILD, over four clk phases of hclk, in 24 trials.
In every trial the completion toggle's first synchronizer flop resolves one
hclk edge late, because that is the order that exposes the hazard of finding
M2 of *Daleth-BVH design review*. A late idle synchronizer only delays busy, which is safe, and with it the
bench can't tell a copy without either half of the fix from the RTL. With the
toggle late, the RTL passes, and a copy with either half of the fix removed
fails, reading STATUS 0x0001002C where 0x0000000E is expected.

Release 2.1, the 1.1 GHz grade at lower power
---------------------------------------------

Release 2.1 takes the power of the 1.1 GHz grade down with no change to its
function, clocks, outline or pins. Every item of the sheet above holds, and
the release adds one: power at the typical corner on the whole bench run
``test=workload`` of at most 56 mW, a fifth below release 2.0. The layout is
built anew on all layers in release 2.0's outline and pins. Release 2.0 is
built by ``make release20`` from the frozen tree ``releases/2.0/``.

*Where the power goes.* The sign-off power analysis of run
``release20_signoff`` (TT, 37,148 ns of workload, decaps not counted) gave
69.9 mW. ``flow/power_breakdown.py`` splits the run's per-instance table into
the groups below, and they add up to the run's own figures (clock 4.81 mW,
sequential 10.55 mW, combinational 2.41 mW, macros 52.12 mW).

.. table:: Power of release 2.0 on the workload, run ``release20_signoff``

   ==========================================  ========  ====================================
   Group                                       mW        Note
   ==========================================  ========  ====================================
   SRAM macros, the sheet's figure              15.40    2.2 mW per 256x128, 1.1 mW per other
   SRAM macros, their views                     36.72    35.40 internal, 1.29 leakage
   registers                                    10.55    9,962 flops and latches
   clock buffers and gates                       4.81    3.29 of it wire switching
   other logic                                   2.41
   leakage of all standard cells                 0.09    included in the rows above
   ==========================================  ========  ====================================

The macros' views charge 1.345 pJ on each rising and each falling edge of
every clock pin, whatever the enable, which is 2.96 mW for a pin clocked in
every cycle at 1.1 GHz. An enable or address pin costs 0.013 pJ an edge. In
release 2.0 the seven stores run on the free ``clk``, and the three bin
register files run on the rebuild clock, which is open in 82.7 % of the
cycles, so almost all of the views' power is clock power that buys no access.
``flow/macro_duty.py`` (``make report-duty``) runs the workload on the RTL with
a probe at every macro clock pin and counts the clock edges and the edges with
the pin's enable high.

.. table:: Access duty of each macro clock pin on the workload, 40,861 clk cycles

   =========================  =====  ===========  ===========  =================
   Macro                      Pin    Accesses     Duty         Release 2.0 clock
   =========================  =====  ===========  ===========  =================
   instance store, bank 0     clk    7,308        17.9 %       100 %
   instance store, bank 1     clk    8,460        20.7 %       100 %
   leaf store                 clk    10,923       26.7 %       100 %
   link store, bank 0         clk    2,488        6.1 %        100 %
   link store, bank 1         clk    2,452        6.0 %        100 %
   node store, bank 0         clk    1,765        4.3 %        100 %
   node store, bank 1         clk    1,703        4.2 %        100 %
   bins, each axis            rclk   12,394       30.3 %       82.7 %
   bins, each axis            wclk   5,584        13.7 %       82.7 %
   =========================  =====  ===========  ===========  =================

*Measures.* Each measure was judged from these figures. Only the macro clock
gates are taken, because they alone bring the block well under the limit, and
each of the others would save under 1 mW for new enable paths and checks.

.. table:: Measures of release 2.1

   ===============================  ===========  ==============================================  ========
   Measure                          Saving       Cost                                            Taken
   ===============================  ===========  ==============================================  ========
   a clock gate on each macro       28.9 mW      13 ICG cells. The gate's delay in each macro    yes
   clock pin, enabled by that       (estimate)   clock path, which the clock-tree stage takes
   pin's access                                  back where the tree allows, and hold cells
                                                 where it does not. One assertion a gate. A
                                                 mutant that only leaves a gate open survives
                                                 the bench.
   enables, addresses and write     under        the stores already load them only for an        no
   data held still without an       0.1 mW       access. New enables on the 210 address and
   access                                        data registers of the three bin merges, whose
                                                 nets switch under 0.03 mW
   register banks with load         under        gates and enable paths in the SAH core, which   no
   enables behind clock gates       1 mW         holds the worst setup path; the 842 macro
                                                 input registers draw 1.1 mW with their clocks
   clock trees after gating         none         each gate drives a buffer at its macro pin,     no
                                                 as release 2.0's macro clock buffer did, and
                                                 the trees are built as in release 2.0
   SLVT cells with slack returned   under        a Vt pass after routing                         no
   to LVT                           0.05 mW
   ===============================  ===========  ==============================================  ========

The macro gates' saving is the views' clock power less the power of the
accesses that stay, 35.40 mW less 6.45 mW at the duties above. It rests on the
views' energy per edge. A compiled SRAM that gates its own clock inside with
its enable would draw less without the gates and save less with them, so the
saving, like every macro figure, is an estimate. With it the block is expected
at about 41 mW, and the sign-off run ``release21_signoff`` measured 41.1 mW,
7.8 mW of it in the macros' views.

*Macro clock gates.* Each SRAM wrapper gates its macro's clock with the
project's clock-gate wrapper, enabled by the macro's enable (``ce_in``), and
each bin register file has one gate for its write clock, enabled by
``wen_in``, and one for its read clock, enabled by ``ren_in``. Every enable is
a register beside the macro (section RTL structure), so a gate passes exactly
the edges at which the macro takes an access, and the macro's function is
unchanged, since its model ignores an edge with its enable low. The bins' gates
sit behind the rebuild clock gate. The gates' test enables are tied low. The
macros hold no scan state, so in shift their clocks follow the shifted enable
registers, as their enables did in release 2.0. The synchronized reset clears
the enable registers at the fifth clk edge after ``rst_n`` falls, and the gates
stay closed from then until the reset ends. An access registered before that
edge is still taken, as in release 2.0. The first access after
the reset ends sets its enable register at edge t, and the gate passes edge
t+1, at which the macro takes it, as in release 2.0. ``hresetn`` alone does
not reach the clk side. Each wrapper asserts that its gate is open in every
cycle in which the macro is accessed.

*Clock trees.* The clock-tree stage takes each gate, not the macro pin, off
the tree and builds the trees. It then places each gate beside its macro pin
with a BUFx12 between them, because an ICGx1 alone would drive the pin's
25 fF with an edge of about 300 ps at SS. It hangs the gate on the branch
above the nearest leaf and climbs that branch until the macro clock leads the
registers' mean by 40 ps at SS, as release 2.0 did with its buffer alone. The
gate adds about 25 ps to each macro clock path. The climb takes it back where
a higher driver lies within the 80 um reach. It can't for the bins, whose
feed already starts at the first branch under the rebuild clock gate, nor for
the instance store banks. The hold repair pads the macro inputs that miss
their margin. The stage stops if any clock-pin edge is slower than 60 ps at
SS. The gate's enable comes from a register, so its path into the gate has
most of the period.

Release 2.2, the command fields under hresetn
---------------------------------------------

Release 2.2 removes the race of finding G3 of *Daleth-BVH design review*
with a metal-only change to release 2.1, and reads revision 0x22 (ID
0xDB7E_2203). Every item of release 2.1's sheet holds, power included, and the
footprint, pins, timing budgets and power are release 2.1's.

*The race.* Up to release 2.1 the command fields cleared on ``hrst_n``, which
asserts with the bus reset's asynchronous clear, on the first hclk edge after
``hresetn`` falls. The clk side is held off by the clk copy of ``hresetn``,
whose clear also asserts at once, and its field registers and
``command_valid`` share one load enable that this clear closes. Finding G3 of
*Daleth-BVH design review* held that the fields could clear before the clk
side was held off. ``make check-race`` drops ``hresetn`` alone at every offset
of a command's transfer, over 24 phases of hclk against clk, on the final
netlist with the routed delays of each corner, and release 2.1 passes it at SS
and FF. G3 can't happen at the functional periods, because the clk edge that
takes a command comes at most 2.88 ns after the hclk edge that accepts it, so
no hclk edge can clear the fields in between. Two orders still decide the
outcome, and both rest on paths that no timing check covers: the timer does
not time a clear pin through to the flop's output, so the 909 ps bound of the
reset pins ends at the synchronizers' clear pins (``make report-eco`` finds
the path from ``hresetn`` to ``command_valid`` untimed in every scene).

.. table:: Orders of release 2.1 under hresetn, run ``release22_race``

   =====================================================  ===============  ===============
   Order                                                  SS               FF
   =====================================================  ===============  ===============
   every clk field's enable closes after                  157 ps (97 ps    60 ps (42 ps
   ``command_valid``'s input                              early vs late)   early vs late)
   a field cleared by hclk reaches the clk side after     315 ps (129 ps)  91 ps (73 ps)
   ``command_valid``'s input closes, where an hclk edge
   falls between accept and take (a slower clk)
   =====================================================  ===============  ===============

Where the first order breaks, ``command_valid`` and the fields resolve apart
and a command starts with some fields of the one before. The check's bad input
is release 2.1 with the hold-off of ``command_valid`` 300 ps later (692 ps from
the pin at SS, which no check would flag), and it starts commands with old and
unknown fields at every phase at both corners. With the clk period doubled and the clk side's clear
400 ps later, the second order breaks too and commands start with reset fields,
which is G3 itself. Release 2.2 removes both orders.

*The fix.* Two rules remove both orders.

- COMMAND, RATIO and COUNT in hclk are cleared by the delayed register reset
  alone (``hclk_reset_delayed_n``, the second stage behind the bus reset).
  The bus reset reads low at the first hclk edge e1 after ``hresetn`` falls,
  the delayed reset at e2, and the fields clear at e3. The clk side is held
  off within 0.4 ns after ``hresetn`` falls at the pin (0.25 ns at the reset
  flop and 0.39 ns at the input of ``command_valid`` at SS, in the routed
  release 2.1), so the fields change at least
  two hclk periods, 7.27 ns or eight clk periods, after it, and two clk
  periods with both clocks at 10 ns. The clk side is still held off when the
  fields clear, because its copy of ``hresetn`` releases two clk edges after
  ``hresetn`` rises, and the minimum length keeps ``hresetn`` low through e3:
  16 ns reaches past e3, which comes at most three hclk periods (10.9 ns)
  after ``hresetn`` falls, and with both clocks at 10 ns the three edges that
  ``hresetn`` needs are e1 to e3.
- In clk, the field registers load on every toggle edge outside ``rst_n``
  while the engine is idle, and the clk copy of ``hresetn`` gates
  ``command_valid`` alone. Every command is accepted while the engine is idle,
  so it loads its fields, whether it is then started or dropped. The clear's
  timing decides only the single bit ``command_valid``: the command is either
  started with the fields written or dropped. The engine reads the fields
  while it runs, and the edge that ``hresetn`` makes when it clears the
  toggle during an operation loads nothing. Without the idle term that edge
  would load the fields under a running engine. It reaches the clk side at
  most three clk periods after the toggle clears, and the fields clear two
  hclk edges after the delayed reset's first stage takes the bus reset. With
  both clocks at 10 ns in phase that is after the fields clear, so it would
  load the reset values. At the functional periods the toggle and the first
  stage can also take the reset on different hclk edges when ``hresetn``
  falls up to about 0.3 ns before one, which leaves only about 0.8 ns, so
  the idle term, not a margin, keeps the running engine's fields.

The delayed reset is the review's suggestion. Clearing the fields on a
synchronized copy of the clk side's hold-off was weighed and not taken: it
needs a new synchronizer, where the delayed reset already exists and gives
more margin. A write whose data phase ends on e1 is taken into the fields but
starts nothing, because the command toggle and pending clear on that edge,
and the fields clear two edges later, so at the ports it is dropped, as
*Daleth-BVH interface*, section Resets, gives. The fields can't be read while
``hresetn`` holds, since the slave holds a read until the registers are out
of reset, and they read their reset values from then on. In shift,
``scan_mode`` holds both resets inactive, as before.

*The change in metal.* The release 2.1 layout is rebuilt from its committed
files and shown to be the signed-off one by its DEF and GDS checksums
(``make release21``). The change list ``eco/release22_changes.txt`` names each
spare cell used and each pin moved, and ``flow/metal_eco.tcl`` applies it on
the routed database, routes the changed nets alone, extracts and times them.
The RTL, bench and model changes are ``eco/release22.patch``, which ``make
sources`` applies to a copy of the root's sources, and the copy synthesized is
the reference that sign-off proves the changed layout equal to. No base cell
is added, removed, moved or resized. The spare flops stay unused, so the scan
chains are release 2.1's.

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 is release 2.2's function laid out anew on all layers for a
derivative of the ray-tracing cluster, which gives the block a smaller
partition: an outline with the long edge north and at most 25,000 um2 of
die, 3:2 in the sheet.
Every other item of release 2.2 holds. The clocks, modes, port budgets, OCV,
uncertainties, the power limit of 56 mW at TT on the whole workload, SLVT
share, IR drop, slice slots, the edge assignments and the north order, spare
cells, the metal-programmable revision, decap fill, ID 0xDB7E_2203,
``EVALUATOR_COUNT`` = 3 and the cycle budgets are unchanged. The RTL, bench
and model are release 2.2's, applied at the root, and the RTL is not changed
again. Releases 2.1 and 2.2 build from the frozen tree ``releases/2.2/``.

*Area budget.* The figures below are those that the floorplan script measured
on release 2.2's netlist after the scan swap (layout run ``release30_signoff``).

.. table:: Area budget of release 3.0

   ==============================================  ==========  =========================================
   Item                                            um2         Note
   ==============================================  ==========  =========================================
   macros                                          8,076       4 x 16.72 x 84, 2 x 16.72 x 42,
                                                               1 x 8.36 x 42, 3 x 8.36 x 28
   standard cells after the scan swap              7,205       44,366 cells, 9,878 scan flops
   planned hold buffers                            250         4 x 856 registered SRAM inputs
   taps and end caps                               116         3,991 cells
   spare cells                                     91          857 cells
   halos, 1.08 um round each macro                 948         kept free of cells
   ==============================================  ==========  =========================================

The die area bound sets the outline. The core is the tallest 3:2 core on the
0.54 um height grid whose die, with a margin of 2.16 um on each side, stays
within 25,000 um2: 187.92 x 125.28 um (23,543 um2) in a die of 192.24 x
129.60 um (24,914 um2, 82 % of release 2.2's 30,407 um2), which the margin
makes 1.483 wide for 1 high rather than the sheet's 3:2. The next core up,
188.73 x 125.82 um, needs a die of 25,124 um2. The starting utilization is
66.9 % with taps, spares and the planned hold buffers, against 54.4 % in
release 2.2. Outside the macros and their halos 14,519 um2 are left for
7,663 um2 of cells, a standard-cell density of 53 % at the start, against
38 % in release 2.2.

*Macros.* At 125.28 um of core height an 84 um store, the slice rows, a 28 um
bin macro and the 12.96 um port band above it no longer stack in one column.
Under the update pins, which end 79.9 um from the die's west edge, only a
42 um macro fits. So the south row starts with the leaf-order macro under the
east end of the update pins, and its first 84 um store starts just east of
them. The link column stands on the east core edge, because a strip of a few
um behind it would take logic whose paths then reach round the macros.

.. table:: South row of release 3.0, west to east

   ==================  ==========  ==========  =================================
   Macro               x (um)      Pins face   Next to it
   ==================  ==========  ==========  =================================
   leaf order          65.08       east        8.64 um channel
   instance bank 0     82.08       west        back to back with bank 1
   instance bank 1     98.80       east        10.8 um channel
   node bank 0         126.32      west        back to back with bank 1
   node bank 1         143.04      east        13.6 um channel
   link banks 0 and 1  173.36      west        stacked, on the east core edge
   ==================  ==========  ==========  =================================

The leaf-order reads address the instance banks across the channel between
them. The instance data runs west from the banks into the six slice columns
under the update pins and north through the quantizer to the bin merge. The
bins stay at the north end of the columns under their coordinates' pins
(x 24.9 to 58.6 um), below the port band. The node banks stand under the
node-out pins, and the link banks beside them, both read by the refit engine
in the channels and the band above the row. The west third, 63 um wide and
free of macros, holds the sweep, the evaluators, the partitioner and, in the
south-west, the AHB slave. The slice registers' rows are packed under the
bins, three rows apart, so that the 12 register rows take 9.7 um and leave the rest
of the span to logic and spare cells.

Release 2.2's routing congestion ran 70 to 100 % over the bins and the
instance stores in the north-west and 40 to 60 % in the east third. In release
3.0 it runs 80 to 100 % under the bins, over the slice rows and in the channel
between the leaf-order macro and the instance banks, and 40 to 80 % elsewhere.
Global routing left no overflow. Its first pass filled 15 gcell edges into
the detailed router's reserve, and after the repair's incremental routing 10
remained, 7 of them in that channel and at the instance banks' pins and 3
between the bins.

*Pins.* The 237 north pins keep their order at a pitch of 0.793 um (0.878 um
in release 2.2) on the M5 track grid. The 104 west pins keep their order and
stand together in the south-west at 0.48 um, from 3.24 um to 53.2 um above the
die's south edge, so that the AHB registers, the clock roots and the reset
synchronizers follow them there, clear of the slice columns. ``clk`` enters at
12.6 um, ``hclk`` at 13.5 um, ``rst_n`` at 12.1 um and ``hresetn`` at 13.1 um. The hand-off's pin table gives every pin's place
beside release 2.2's.

*Clock trees.* The trees are built as in release 2.2. The smaller span brings
a higher driver within the climb's 80 um reach for every macro clock gate,
so every macro clock pin leads the registers' mean by 29 to 87 ps at SS
(release 2.2: the instance store banks 16.6 ps, finding H2). The scan chains
are stitched in one loop for each clock branch (the free clock, the refit
gate's and the rebuild gate's), after the hclk flops. Chains that hopped
between branches at every few flops took 1,120 hold cells on those hops in
shift, because the tree balances a gated branch against the free one only to
some 35 ps at FF. Hold repair then placed 723 cells in all, against release
2.0's 1,718 and release 2.2's 1,968.

*Power grid.* The straps are release 2.2's. The bumps stand on the same
50 um grid from the block's origin, and one counts only where its whole
16 um pad lies on the die, which leaves 12 for VDD and 6 for VSS. The
placed-layout estimate with one flat activity (``make grid-estimate``) read
0.230 % for VDD and 0.497 % for VSS against release 2.1's 0.267 % and 0.311 %.
The sign-off run ``release30_signoff`` measured 0.56 % on VDD and 0.71 % on
VSS on the routed layout, against release 2.2's 0.50 % and 0.60 %.

*Trials.* Each arrangement was judged at placement, with scan flops, clock
gates, OCV and uncertainty in and ideal clocks, and the better ones through
routing. Trials A to C ran on release 2.1's netlist, which differs from
release 2.2's by the ECO's RTL change only (214 cells).

.. table:: Floorplan trials of release 3.0

   =====  =================================================  =========  =======================  =====
   Trial  Arrangement                                        Placed     Routed setup, hold SS,   Hold
                                                             WNS (ps)   hold FF (ps)             cells
   =====  =================================================  =========  =======================  =====
   A      links and leaf under the update pins, the 84 um    -42.0      not routed
          stores east of them
   B      leaf under the update pins, every other store      -41.9      not routed
          east of them, link column 2.8 um off the east
          edge
   C      B with the link column on the east core edge       -35.5      +40.1, +24.6, +10.1      1,604
   C2     C on release 2.2's netlist                         +3.4       +41.1, +20.3, +10.1      2,168
   D      C2 with the slice rows packed, the west pins in    +8.0       +40.4, +17.4, +10.1      1,903
          the south-west and the spare grid scaled
   E      D with the scan chains by clock branch             +11.4      +40.9, +25.2, +10.0      723
   =====  =================================================  =========  =======================  =====

Trial A's worst path ran 100 um from the rebuild scheduler to the node area
unit, pulled west by the link banks' write data. Trial B drew the refit area
unit into the strip east of the link column. Trial C's refit area path crossed
the three channels. The review of the plan (*Daleth-BVH design review*,
section Release 3.0) found the spare reach broken in trial C, which trial D
mends. Trial E is the release.

*Older releases.* Releases 2.1 and 2.2 build from the frozen tree
``releases/2.2/``, as releases 1.1 and 1.2 do from ``releases/1.2/``. The
file names that the sections of releases 1.2 and 2.2 give (the patches, the
change lists, ``flow/metal_eco.tcl`` and the targets ``make sources``,
``make eco`` and ``make report-eco``) are those of their trees.


Release 4.0, the 1.2 GHz grade
------------------------------

Release 4.0 is release 3.0's function, outline and pins with clk at 1.2 GHz
(0.833 ns) and hclk at 300 MHz (3.333 ns), so that the chip can place either
release in the same footprint. Every crossing path and asynchronous input is
bounded to 0.833 ns, and the scan budgets are 40 % of it, 333.2 ps. Every
other item of release 3.0 holds: shift at 100 MHz on eight chains, the north
400 ps and AHB 2.2 ns budgets, 5 % OCV, the 30 ps and 120 ps setup and 8 ps
hold uncertainties, the power limit of 56 mW at TT, SLVT share, IR drop with
the macros' power scaled to 1.2 GHz, slice slots, cycle budgets, spare cells,
the metal-programmable revision, decap fill, ``EVALUATOR_COUNT`` = 3 and ID
0xDB7E_2203. Release 3.0 builds from the frozen tree ``releases/3.0/``.

*RTL.* Release 3.0's netlist placed at the new periods in release 3.0's
floorplan missed by 29.7 ps at placement, before any repair, in three units:
an evaluator's product register driving 13 loads, the refit area unit's final
adder in LVT, and the refit engine's child select ending on a slow wire. Each
is a drive or threshold-voltage question for the layout, not logic depth, so
the RTL is release 3.0's and every latency and cycle count is unchanged:
refit 1,056 cycles, rebuild64 2,007, build512 20,120, and 12 cycles from the
leaf-order read to the bin write. The trials are in the run record *Release
4.0 trials*.

*Synthesis and layout.* Synthesis runs at 0.833 ns and gives 44,766 cells,
10.9 % SLVT, against 44,376 and 6.3 % at 0.909 ns. The floorplan, pins,
power grid, spare grid, slice rows, scan stitching, clock trees and repairs are
release 3.0's scripts unchanged. Placement with ideal clocks misses by 165 ps
in the refit area unit before the tree stage's repair, which takes the design
to +10 ps; global routing reads +2.5 ps with no overflow and 5 gcell edges
into the detailed router's reserve, 3 of them left after the repair's
incremental routing, all between the bin macros. The sign-off run
``release40_record`` reads setup +42.9 ps at SS, hold +14.9 ps at SS and
+8.9 ps at FF, 716 hold cells (release 3.0: 723), 11.0 % SLVT (8.6 %), clk
skew 38.0 ps (50.8 ps) and a mean register insertion of 292 ps at SS and
170 ps at FF (306 and 178).

*Timing models.* From release 4.0 the models are written with each input of a
gate timed alone, as flat timing and sign-off time them (*Daleth-BVH
integration notes*, section Timing models against flat timing).

*Crossing.* The command crossing keeps its three conditions (section Clock
bounds of the command crossing), and the race check now takes both periods
from the layout's constraints.


Release 4.1, the settling bound
-------------------------------

Release 4.1 is release 4.0's function, clocks, outline and pins, with
``command_valid`` given the settling time of section Synchronizer settling
time. It is an ECO on release 4.0's routed database, so that release 4.0's
RTL, scripts and layout stay as they were signed off and ``make release40``
rebuilds them byte for byte. The ECO moves ``command_valid`` and its two
output inverters beside the engine control gates that it feeds, clocks it
from those gates' registers' leaf, buffers its scan output to the next chain
flop, and then repairs on the extracted routes. A new layout in the same
outline would have met the bound too, but it would have moved every cell of
a signed-off layout to change one register's place. The settling bounds are
read after the functional constraints from release 4.1 on, so that every
later layout holds them.

The ID stays 0xDB7E_2203. Its revision marks a change of function, and the
register map, the command timing and every cycle count are release 4.0's.
Software tells releases 4.0 and 4.1 apart by the hand-off's manifest, not by
the register.

Release 5.0, the large-scene derivative
---------------------------------------

Release 5.0 is release 4.1's function for scenes of up to 1,024 instances,
for a larger GPU of the same family whose ray-tracing clusters keep that
many. The instance, node and link stores grow to four banks each and the leaf
order to two, and the block is laid out anew in an outline of at most
42,000 um2 of die, whose core is 3:2. The hardened top and its hand-off views are named
``daleth_bvh_large``, so that a chip can't take one block's views for the
other's. Every item of release 4.1 that the table below does not change
still holds: the clocks and modes, scan shift at 100 MHz on eight balanced
chains, full scan and clock gating, the uncertainties and OCV, hold at SS and
FF, the north 400 ps and AHB 2.2 ns budgets, SLVT at most 32 %, static IR
drop of 2 % per rail with the sheet's macro powers scaled to 1.2 GHz, slice
registers within 2 um of their slots, the edges and the north order, signals
on M1 to M7, ``EVALUATOR_COUNT`` = 3, spare cells, the metal-programmable
revision, decap fill, the reset rules and minimum lengths, and the settling
minimums of section Synchronizer settling time. Release 4.1 and release 4.0
build from the frozen tree ``releases/4.1/``.

.. table:: Sheet of the large-scene derivative

   =====================  =====================  ===========================  ================================================
   Item                   Release 4.1            Release 5.0                  Reason
   =====================  =====================  ===========================  ================================================
   instances N, COUNT     3 to 512, reset 512    3 to 1,024, reset 1,024      the larger GPU keeps up to 1,024 instances a
                                                                              cluster, and COUNT resets to the full size as
                                                                              before
   node slots             0 to 510               0 to 1,022                   N - 1 slots of the pre-order reservation
   SAH depth limit L      4 to 7, depth and      4 to 8, depth and stack      the rule of section Split choice gives 8 for root
                          stack entries 3 bits   entries 4 bits               counts 513 to 1,024, which 3 bits can't count
   stack                  10 entries             11 entries                   eight suffice at 1,024 (section Subtree
                                                                              rebuild), and ``INDEX_BITS`` + 1 keeps the 512
                                                                              configuration's ten
   degraded vector        511 flags              1,023 flags                  one flag a slot
   instance boxes         2 x fakeram_256x128    4 x fakeram_256x128          one instance a word
   node boxes             2 x fakeram_256x128    4 x fakeram_256x128          one node a word
   node links             2 x fakeram_256x64     4 x fakeram_256x64           one node a word, build-time area kept
   leaf order             1 x fakeram7_256x32    2 x fakeram7_256x32          512 words of two entries
   bins                   3 x fakeregfile_64x64  the same, count 11 bits      a node holds up to 1,024 instances, and the
                                                                              59-bit word still fits the 64-bit macro
   ``update_index``       9 bits                 10 bits                      instance index 0 to 1,023
   child link             11 bits                12 bits                      {leaf, pair, 10-bit index}
   node-out record        128 bits               131 bits, same field order   a 10-bit index and two 12-bit links with the
                                                                              kind bit need 131 bits, which the derivative's
                                                                              traversal unit takes
   north pins             237                    241, in the sheet's order    one more bit each of ``update_index`` and
                                                                              ``node_index`` and two of ``node_links``
   full refit             1,100 cycles (1,056)   2,200 cycles (estimate       the walk doubles and its overhead stays
                                                 2,080, bench 2,086)          release 4.1's
   rebuild64, sweep       4,000 and 12 cycles    the same                     neither a 64-instance subtree nor a sweep
                                                                              depends on N
   die                    at most 25,000 um2;    at most 42,000 um2;          holds the seventeen macros and the budget below
                          192.24 x 129.60 um,    249.75 x 167.94 um, 1.487    at 60.8 % starting utilization. The core is
                          1.483 wide for 1 high  wide for 1 high, long edge   3:2 and the die adds a 2.16 um margin, so it
                                                 north                        misses the sheet's 3:2
   starting utilization   67.0 %                 60.8 % (60.82 % placed)      follows from the area budget in the outline,
                                                                              and misses the sheet's 54 %, which needs a die
                                                                              of about 47,248 um2
   power, workload, TT    56 mW                  69 mW                        56 mW and the sheet's 13.2 mW for the seven
                                                                              added macros at 1.2 GHz, rounded down
   ID                     0xDB7E_2203            0xDB7F_5003                  another part number and revision 5.0
   =====================  =====================  ===========================  ================================================

The power figure counts every macro at the sheet's fixed power, scaled to
1.2 GHz, on top of the power of its library view, as in every release since
2.0 (section Release 2.1, table Power of release 2.0 on the workload). Release
4.1's 25.2 mW of macro power is 16.8 mW from the sheet (4 x 2.4 + 6 x 1.2)
and about 8.4 mW from the views. The workload at 1,024 instances takes the
same accesses a cycle (one update, one slot every two cycles, one swept
instance), and every macro clock passes only the edges of an access, so the
views' dynamic power stays near release 4.1's. The sheet's figures, though,
grow with the macro count to 30.0 mW (section Outline). The limit is release
4.1's 56 mW plus the 13.2 mW of the seven added macros, rounded down, for this
reason.

.. table:: Power on the workload at TT, release 5.0 (estimate)

   =============================================  ========  ==========================================
   Item                                           mW        Basis
   =============================================  ========  ==========================================
   release 4.1                                    44.22     sign-off power analysis, 25.18 of it in
                                                            the macros
   sheet's figures of the seven added macros      13.2      4 x 2.4 + 3 x 1.2 at 1.2 GHz
   leakage of the added macros' views             0.9       about 0.13 mW a macro
   more flops, clock tree and longer wires        about 5   about 1,400 flops (section Area budget)
   release 5.0                                    about 63  against the limit of 69 mW
   =============================================  ========  ==========================================

The derivative is therefore expected near 63 mW, about 6 mW (9 %) under the
limit, an estimate until the sign-off power analysis of ``test=workload`` at
1,024 instances.

Parameter
~~~~~~~~~

There is one RTL, one model and one bench. Every module whose widths depend
on the instance count takes the parameter ``INSTANCES`` (512 or 1,024,
default 512) and derives its widths, bank counts and bounds from it, as the
table gives. ``daleth_bvh`` keeps its name and ports at 512. The derivative's
top, ``daleth_bvh_large``, instantiates it as ``u_bvh`` with ``INSTANCES`` =
1,024 and the wider ports, so every flattened name of the derivative starts
with ``u_bvh.``, and its constraints and layout scripts read those names. The
bench overrides no parameter and reaches either top through its defines.
Items that do not depend on the size (the box and area types, the command
codes, ``BIN_COUNT``, ``BIN_SETS``, ``SAH_DEPTH``, ``SAH_BASE_COUNT`` and
``READ_LATENCY``) stay in ``daleth_pkg``. The store words, the child link and
the record are declared in each module that uses them, from ``INSTANCES``.

.. table:: Values derived from INSTANCES

   ===============  ======================  =====  =====  =====================================
   Name             Rule                    512    1,024  Use
   ===============  ======================  =====  =====  =====================================
   ``INDEX_BITS``   clog2(``INSTANCES``)    9      10     instance index, slot, leaf position
   ``COUNT_BITS``   ``INDEX_BITS`` + 1      10     11     counts 1 to N
   ``SLOTS``        ``INSTANCES`` - 1       511    1,023  node slots, degraded flags
   ``BANKS``        ``INSTANCES`` / 256     2      4      instance, node and link banks
   ``BANK_BITS``    clog2(``BANKS``)        1      2      bank select
   ``LEAF_BANKS``   ``INSTANCES`` / 512     1      2      leaf-order banks
   ``DEPTH_BITS``   bit length of L         3      4      depth and stack entries
   ``STACK_DEPTH``  ``INDEX_BITS`` + 1      10     11     pending slots of a subtree rebuild
   ===============  ======================  =====  =====  =====================================

At 512 the design must stay release 4.1's function cycle for cycle, since
the equivalence checker proves the 512 configuration equal to release 4.1's
netlist. No behaviour at 512 may change for the derivative.

Memories and bank order
~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Stores at 512 and 1,024 instances

   ==========  ===================================  ==========================================
   Store       512 (release 4.1)                    1,024 (release 5.0)
   ==========  ===================================  ==========================================
   instance    2 x fakeram_256x128, instance i in   4 x fakeram_256x128, instance i in bank
               bank i[0], address i[8:1]            i[1:0], address i[9:2]
   node        2 x fakeram_256x128, slot s in bank  4 x fakeram_256x128, slot s in bank s[1:0],
               s[0], address s[8:1]                 address s[9:2]
   link        2 x fakeram_256x64, slot s in bank   4 x fakeram_256x64, slot s in bank s[1:0],
               s[0], address s[8:1]                 address s[9:2]
   leaf order  1 x fakeram7_256x32, word w at       2 x fakeram7_256x32, word w (0 to 511) in
               address w                            bank w[0], address w[8:1]
   bins        3 x fakeregfile_64x64                the same
   ==========  ===================================  ==========================================

The low bits of an index choose its bank at both sizes. With ``BANK_BITS`` =
1 and ``LEAF_BANKS`` = 1 that is release 4.1's own order, so the 512
configuration keeps every address and the proof holds. It also spreads any
run of consecutive slots or instances over all four banks, so a walk or a
sweep shares its accesses, and with them the macros' clock power, evenly
between the banks. High bits would put slots 0 to 255 in one bank and change
the 512 configuration's addresses. Each store still serves at most one
access a cycle, whichever bank it goes to, so the banks add capacity and not
ports, and no cycle count depends on the bank order.

Each bank's request is registered beside its macro, as in release 4.1, and
the store's read register takes the addressed bank's word through a 4:1
multiplexer (2:1 for the leaf order) in the same cycle. The read latency
stays three cycles (``READ_LATENCY``), so the sweep keeps its 12 cycles from
leaf-order read to bin write. The macro's output delay (218 ps in its typical
view, 240 ps with the 10 % derate), the multiplexer and the wire from the
farthest bank must fit in the 0.833 ns cycle, which leaves about 0.49 ns
for that wire. The floorplan below keeps it to about 100 um.

Word formats and records
~~~~~~~~~~~~~~~~~~~~~~~~

The box (96 bits), the instance word and the half area (34 bits) are
unchanged. Unused bits are written 0.

.. table:: Word fields at 512 and 1,024 instances

   ================  ===================  =====================  =====================
   Word              Field                512                    1,024
   ================  ===================  =====================  =====================
   child link        index                [8:0]                  [9:0]
   \                 pair, leaf           [9], [10]              [10], [11]
   node (128)        box                  [95:0]                 [95:0]
   \                 first position       [104:96]               [105:96]
   \                 instance count       [114:105], 1 to 512    [116:106], 1 to 1,024
   \                 valid                [115]                  [117]
   link (64)         build-time area      [33:0]                 [33:0]
   \                 left link            [44:34]                [45:34]
   \                 right link           [55:45]                [57:46]
   \                 valid                [56]                   [58]
   leaf order (32)   entry 2w             [8:0]                  [9:0]
   \                 entry 2w+1           [24:16]                [25:16]
   bin (64)          quantized box        [47:0]                 [47:0]
   \                 instance count       [57:48]                [58:48]
   ================  ===================  =====================  =====================

.. table:: Node-out record at 512 and 1,024 instances

   ===================  ======================  ======================
   Field                512 (128 bits)          1,024 (131 bits)
   ===================  ======================  ======================
   ``node_box``         [95:0]                  [95:0]
   left link            ``node_links[10:0]``    ``node_links[11:0]``
   right link           ``node_links[21:11]``   ``node_links[23:12]``
   kind                 ``node_links[22]``      ``node_links[24]``
   ``node_index``       [8:0]                   [9:0]
   zero in kind 1       ``node_links[21:0]``,   ``node_links[23:0]``,
                        ``node_box[95:32]``     ``node_box[95:32]``
   ===================  ======================  ======================

The record keeps its field order, {kind, right link, left link} in
``node_links``, and only the index and link fields widen, so the traversal
unit reads both sizes the same way. A kind-0 record carries the slot in
``node_index``. Slot N - 2, the last slot that a tree reserves, is always the
hole of its last pair, so a kind-0 record carries slot 0 to N - 3, at most
1,021. A kind-1 record carries the leaf word address w, 0 to 511, with bit 9
zero, and leaf word w in ``node_box[31:0]``, and its ``node_links[23:0]``
and ``node_box[95:32]`` read 0. After a BUILD of 1,024 the kind-1 records
run from word 0 to word 511.

The SAH cost stays exact in 29 bits. Each side's quantized area is at most
3 x 255 x 255 = 195,075 and the two counts add up to at most 1,024, so the
cost is at most 199,756,800, below 2^28.

Registers and ID
~~~~~~~~~~~~~~~~

The register map, the access rules and the command timing are release
4.1's. COUNT widens and the ID changes. *Daleth-BVH interface*, section
Registers, gives both sizes side by side.

.. table:: Registers that differ

   ================  ===========================  ========================================
   Field             512                          1,024
   ================  ===========================  ========================================
   COUNT             [9:0], 3 to 512, reset 512   [10:0], 3 to 1,024, reset 1,024
   COUNT refused     [9:0] outside 3 to 512       [10:0] outside 3 to 1,024 (0 to 2 and
                                                  1,025 to 2,047)
   STATUS.rebuilt    [24:16], at most 170         [24:16], at most 341
   ID                0xDB7E_2203                  0xDB7F_5003
   ================  ===========================  ========================================

STATUS.rebuilt keeps its nine bits. Every flagged slot is a valid node of at
least three instances, and the topmost degraded subtrees share no instance,
so an operation rebuilds at most floor(1,024 / 3) = 341 subtrees.

The ID's part number is 0xDB7F. A revision counts changes of one part, and
release 4.1 kept 0x22 for a change that left the interface as it was. The
derivative differs at the interface itself (the COUNT range and reset, the
record's width and its link fields), so software must tell the two blocks
apart before it writes COUNT or sizes the top-node store, and a part number
is what tells parts apart. The revision is 0x50 (major 5, minor 0) for
release 5.0 and still comes from the eight tie cells with their spares, so a
metal-only ECO can change it. ``EVALUATOR_COUNT`` reads 3. At 512 the ID
stays 0xDB7E_2203.

Refit over four banks
~~~~~~~~~~~~~~~~~~~~~

The refit schedule is release 4.1's. The walk takes two cycles a slot, holes
included, and node box reads and writes use fixed alternate cycles. At most
one child of a slot is read from the node store, since the child at s+1, or
at s+2 behind a left pair's hole, is forwarded from the pipeline and a leaf
comes from the instance store. Its read takes the slot's read cycle and the
node's write the other cycle, each store takes one access a cycle whatever
the bank, and so two children in one bank never meet. The link reader stays
up to eight slots ahead, and a subtree of m instances still spans 2(m - 1)
walk cycles with m instance reads and at most m leaf-order words, so the
leaf fetch keeps pace at one access a cycle on each store.

``update_ready`` is low from shortly after the command write until the
operation ends, and every update taken before then is written before the
first instance read. An update therefore never meets a refit read on any
bank.

.. table:: Refit estimate at N = 1,024

   ========  ======  ==============================================================
   Part      Cycles  Basis
   ========  ======  ==============================================================
   walk      2,046   slots 1,022 down to 0, 1,023 slots at two cycles a slot
   overhead  34      pipeline, command crossing and start, search of the empty
                     degraded vector and the drain of the last record
   total     2,080
   ========  ======  ==============================================================

The overhead is release 4.1's measured 1,056 less its walk of 1,022
cycles. None of its parts grows with N: the pipeline and the crossing are
unchanged, and the search of the degraded vector takes its three or four
cycles at either size, because its 32-slot groups (16 or 32 of them) are
searched in one cycle. The estimate leaves 120 cycles, 5.5 %, under the
bound of 2,200. The bench's ``test=workload`` at 1,024 instances measures
``refit_cycles`` at 2,086.

SAH depth limit at 1,024
~~~~~~~~~~~~~~~~~~~~~~~~

The rule of section Split choice is unchanged, and root counts 513 to 1,024
reach L = 8. ``DEPTH_BITS`` = 4 at 1,024, and the depth stops at L, so it
never wraps. A subtree of 64 instances or fewer keeps L = 4, so the 64-instance
rebuild keeps its bound and its cycles.

.. table:: SAH depth limit at both sizes

   ================  ===  =====================
   Root count n0     L    Configuration
   ================  ===  =====================
   3 to 64           4    both
   65 to 128         5    both
   129 to 256        6    both
   257 to 512        7    both
   513 to 1,024      8    1,024 only
   ================  ===  =====================

``model/tree_cost.py --instances 1024`` gives the tree cost of a BUILD of
1,024 for the workload's 1,024 instances (16 clusters of 64) and for three
scenes of 1,024 boxes of 200 to 3,000 units drawn round 12 random centres
(sigma 6,000) in random index order, defined as in section Larger subtrees
and BUILD. The cycle figures are the estimates from the per-node figures of
section Subtree rebuild and SAH_DEPTH. Without the option the script prints
the 512 table of section Larger subtrees and BUILD unchanged.

.. table:: Tree cost of a BUILD of 1,024 instances (reference model)

   ===========  ========================  ========================  ========================
   Scene        L = 4 at every root       L from the root count     SAH at every level
   ===========  ========================  ========================  ========================
   workload     5.41 (24,130 cycles)      3.25 (47,223 cycles)      3.15 (74,168 cycles)
   clustered 1  53.40 (27,123 cycles)     20.69 (47,197 cycles)     18.75 (75,616 cycles)
   clustered 2  53.69 (26,328 cycles)     20.18 (46,204 cycles)     18.25 (75,002 cycles)
   clustered 3  41.20 (26,275 cycles)     17.30 (46,999 cycles)     15.84 (75,922 cycles)
   ===========  ========================  ========================  ========================

With L = 8 the clustered scenes come to at most 10.6 % above a tree split by
SAH at every level (12.1 % at 512 with L = 7), for about 1.75 times the BUILD
time of the fixed limit and 0.62 times that of SAH at every level. The fixed
limit would leave their cost 2.6 to 2.9 times that of SAH at every level, so
the rule's eighth level is kept. A BUILD of 1,024 therefore holds
``update_ready`` low for about 47,000 cycles, 39 us at 1.2 GHz, and reads
STATUS.large_rebuild 1.

``model/rebuild_bound.py --instances 1024`` gives the worst case of a
rebuild by root count, on the rules of section Larger subtrees and BUILD. Its
rows up to 512 are those of that section's table, unchanged.

.. table:: Worst-case rebuild cycles at 1,024 instances (estimate)

   ==========  =  ============  ===========  ===================
   Root count  L  3 evaluators  1 evaluator  L = 4, 3 evaluators
   ==========  =  ============  ===========  ===================
   512         7  25,034        35,194       15,470
   513         8  34,009        54,409       15,491
   1,024       8  52,714        73,114       30,902
   ==========  =  ============  ===========  ===================

The eighth SAH level adds about 9,000 cycles from a root of 512 to one of
513. A rebuild of 1,024 instances takes at most 52,714 cycles, 44 us at
1.2 GHz. The sheet bounds only the 64-instance rebuild, so the chip must
allow for stalls of the update stream that long.

Area budget
~~~~~~~~~~~

The budget counts what the starting utilization has always counted: the
cells after the scan flop swap, the planned hold buffers, taps and end caps,
spare cells and the macros. The cell figures start from release
4.1's netlist, which is release 4.0's (44,766 cells, 9,878 scan flops,
7,249.1 um2 after the swap in the floorplan step of release 4.0). The growth
at 1,024 instances is an estimate from that netlist's registers and the
kit's cell sizes, and the first synthesis replaces it.

.. table:: Cell growth at 1,024 instances (estimate)

   ======================  =====  ======  ==============================================================
   Growth                  Flops  um2     Basis
   ======================  =====  ======  ==============================================================
   degraded vector         512    372.3   511 to 1,023 flags: a scan flop (0.3645 um2, 186.6 um2 in
                                          all) and two gates (set and clear, 0.2041 um2, 104.5 um2) a
                                          flag, a 32:1 group select in place of 16:1 (512 more AO22
                                          inputs, 67.2 um2) and 16 more group ORs (14.0 um2)
   macro edge registers    659    317.0   649 more registered SRAM inputs of the seven added macros
                                          and the wider words, and 10 more read and bank bits, each a
                                          scan flop and its load gate (0.4811 um2)
   read multiplexers       0      74.3    4:1 in place of 2:1, two more AO22 (0.1312 um2) on each of
                                          the 96 + 118 + 59 instance, node and link bits, and one on
                                          each of the leaf store's 20
   wider fields            235    172.1   one more bit on 61 index, 60 count and 24 link registers and
                                          on the word registers, the 11th stack entry, the depth and
                                          the 131-bit FIFO, each flop with release 4.1's 0.368 um2 of
                                          logic a flop
   total                   1,406  935.7   about 5,200 cells, 11.5 % more
   ======================  =====  ======  ==============================================================

The registered SRAM inputs go from 856 to 1,505: two more banks of the
instance store (106 inputs a bank: enable, write, eight address bits and the
96-bit box), of the node store (128: the 118-bit word) and of the link store
(69: the 59-bit word), one more leaf bank (30: two 10-bit entries), two more
bits on each node, link and leaf bank of release 4.1 and one more on each bin
macro (856 + 212 + 256 + 138 + 30 + 10 + 3).

.. table:: Area budget of release 5.0

   ==============================================  ==========  ================================================
   Item                                            um2         Basis
   ==============================================  ==========  ================================================
   macros                                          15,449.3    8 x 16.72 x 84, 4 x 16.72 x 42, 2 x 8.36 x 42,
                                                               3 x 8.36 x 28
   standard cells after the scan swap              8,184.8     7,249.1 + 935.7, about 49,900 cells and
                                                               11,284 scan flops (estimate)
   planned hold buffers                            438.9       4 x 1,505 registered SRAM inputs x 0.0729 um2
   taps and end caps                               192.6       about 6,600 cells of 0.02916 um2
   spare cells                                     135.7       1,273 cells: 80 base clusters, 9 control and
                                                               AHB clusters, 8 revision ties
   counted in the starting utilization             24,401.2    60.8 % of the 40,157.3 um2 core
   halos, 1.08 um round each macro                 1,551.9     kept free of cells
   ==============================================  ==========  ================================================

The macro areas are the SIZE lines of the kit's LEF views: 16.72 x 84 um
for fakeram_256x128 (1,404.48 um2, eight of them 11,235.84 um2), 16.72 x 42
um for fakeram_256x64 (702.24 um2, four 2,808.96 um2), 8.36 x 42 um for
fakeram7_256x32 (351.12 um2, two 702.24 um2) and 8.36 x 28 um for
fakeregfile_64x64 (234.08 um2, three 702.24 um2), 15,449.28 um2 in all. The
bins' view is ``fakeregfile_64x64.lef``, which a search for ``fakeram*``
misses.

The tap count follows the rows of the floorplan below: two end caps on each
row segment between macro halos and a tap every 50 um give 7,100 cells, and
the same count on release 4.0's floorplan gives 4,292 against its measured
3,991, so about 6,600 are expected. The spare grid grows from 8 by 6 to 10
by 8 base clusters, 24.5 by 20.5 um apart, so that open standard-cell area
stays within the reach of release 4.0's 23.5 by 20.9 um grid (section Spare
cells). Eight points of that grid, in the columns at x 112.6 and 161.7 and in
the four grid rows over the south row, fall on the macro pairs between
channels 2 and 3 and between channels 3 and 4, 15.5 and 15.2 um from the
nearest channel and so beyond the 13 um search radius. The flow keeps the rule
of release 3.0 for such points. A point with no free spot within 13 um takes
the nearest one within three times that radius (39 um), and only a point with
none there is dropped and counted. These eight points therefore move to the
nearest free rows, and the spare check judges the count of base clusters and
their reach on the first placement. The halo area is the union of the 1.08 um
rings round the seventeen macros within the core, less the macros.

The final layout adds a fourth hclk cluster to the three of the AHB slave. It
stands at the hclk register farthest from them, because the idle and
completion synchronizers sit with the engine and the idle synchronizer lay
32 um from the nearest hclk spare flop, beyond the 30 um reach. The layout
holds 1,298 spare cells: 90 clusters (80 base, 6 control, 4 hclk) with 100
flops among them, and 8 revision spares.

Outside the macros and halos 23,156 um2 of rows hold 8,952 um2 of cells, a
standard-cell density of 38.7 % at the start against 53.0 % in release 4.0.
The channels between the south-row macros offer about 5,000 um2 of rows, of
which the macros' edge registers and hold buffers take about 1,570 um2 by the
floorplan script's channel rule. Decap fill takes the row space that is free
after the last repair. Release 4.1's cells grew by 5.0 % from the start to
the final layout, and at that growth about 14,200 um2 stay free, about
12,900 um2 of decaps at release 4.1's 90.6 % fill (estimate).

At the sheet's 54 % the budget would need a core of 24,401.2 / 0.54 =
45,187 um2, which on the grid is 260.82 x 173.88 um in a die of 265.14 x
178.20 um (47,248 um2), above the 42,000 um2 bound. The die bound sets the
outline, and the starting utilization follows from it, as in release 3.0.
The first synthesis at 0.833 ns (run record *Release 5.0 trials*) gave
51,037 standard cells (release 4.1: 44,766) with 11,292 flops, and 8,214.5
um2 after the scan swap against the estimate's 8,184.8 um2. The measured
starting utilization is 60.82 %. ``make check-utilization`` measures it
against the sheet's 54 % and fails, and the miss stands in the pending list
``tb/pending`` with its figure.

Outline
~~~~~~~

The core's height steps by 0.54 um (two rows) and its width by 0.81 um (15
sites), so that it is exactly 3:2 on whole rows and sites. It is the tallest
such core whose die, with the margin of 2.16 um on each side, stays within
42,000 um2: 245.43 x 163.62 um (40,157.3 um2, 4,545 sites by 606 rows) in a
die of 249.75 x 167.94 um (41,943.0 um2). The next core up, 246.24 x
164.16 um, needs a die of 42,214.4 um2. The margin makes the die 1.487 wide
for 1 high, so the die misses the sheet's 3:2, which at this width needs a
height of 166.50 um. ``make check-floorplan`` tests the die and lists the
miss in ``tb/pending``. The core's corner stands at (2.16,
2.16), on the 2.16 um grid on which rows (0.27 um) and M4 tracks (0.048 um)
meet. Every macro's y
(2.16, 46.32 or 123.12 um) is a whole number of M4 pitches, so that its M4
pins are on track.

The power grid is release 4.0's. Each strap layer starts at its offset from
the core's corner and repeats at its pitch (2.7 um on M5 and M6, 10.8 um on
M7, 6.48 um on M8 and M9), so the straps set no grid of their own on the
outline. The core holds 37 pairs of M9 straps, the block's supply pins, the
last ending 2.59 um inside the east core edge. The sheet's macro powers at
1.2 GHz add up to 30.0 mW (8 x 2.4 + 9 x 1.2), against 16.8 mW in release
4.1 within a core 1.71 times smaller, so the macro power density is about
release 4.1's and the drop is expected near release 4.0's 0.54 % and
0.77 %. The bumps
stand on release 4.0's 50 um grid from the block's origin.

Macros
~~~~~~

Fourteen macros stand in one row along the south core edge, R0 or MY only,
flush with the edge, in pin-facing pairs around logic channels, as in the
earlier releases. The instance banks and the leaf-order column stand under
the update pins, the node banks under ``node_box`` and the link banks under
``node_links`` and ``node_index``, so that the update port writes the
instance banks below it, the instance data runs north through the slice
columns to the bins under their coordinates' pins, and the node and link
words reach the node-out pins above them. The two leaf-order banks and each
pair of link banks are stacked in one column, 2.16 um apart, because the
lowest pin of an upper bank sits 0.048 um above its edge and M4 needs 0.072
um beside the lower bank's wide shapes. The row ends flush with the east core
edge, and the 18.03 um left at its west end is a strip for the AHB slave
beside the west pins.

.. table:: South row, west to east (R0 puts the pins west, MY east)

   ==========================  ==============  =======  ========  ===========  =============================
   Macro                       Size (um)       x (um)   y (um)    Pins face    Next to it
   ==========================  ==============  =======  ========  ===========  =============================
   instance bank 0             16.72 x 84      20.19    2.16      west (R0)    west strip, 18.03 um
   leaf banks 0 and 1          8.36 x 42       36.91    2.16,     east (MY)    back to back with bank 0,
                                                        46.32                  then channel 1, 8.64 um
   instance bank 1             16.72 x 84      53.91    2.16      west (R0)    channel 1
   instance bank 2             16.72 x 84      70.63    2.16      east (MY)    channel 2, 10.80 um
   instance bank 3             16.72 x 84      98.15    2.16      west (R0)    channel 2
   node bank 0                 16.72 x 84      114.87   2.16      east (MY)    channel 3, 10.80 um
   node bank 1                 16.72 x 84      142.39   2.16      west (R0)    channel 3
   node bank 2                 16.72 x 84      159.11   2.16      east (MY)    channel 4, 10.80 um
   node bank 3                 16.72 x 84      186.63   2.16      west (R0)    channel 4
   link banks 0 and 1          16.72 x 42      203.35   2.16,     east (MY)    channel 5, 10.80 um
                                                        46.32
   link banks 2 and 3          16.72 x 42      230.87   2.16,     west (R0)    channel 5, on the east core
                                                        46.32                  edge
   ==========================  ==============  =======  ========  ===========  =============================

Each channel is as wide as the cells that its two pin edges gather, plus a
halo on each side, rounded up to 2.16 um, by the floorplan script's rule:
every input a register and five hold buffers, every output a register,
spread at half density along the edge. That gives 3.51 um for an 84 um bank,
2.01 um for the leaf column and 3.68 um for a link column, so channel 1 is
2.01 + 3.51 + 2.16 = 7.68, rounded to 8.64 um, and the others 9.17 or 9.52,
rounded to 10.80 um. The row is then 175.56 um of macros (eight 16.72 um
banks, two 16.72 um link columns and the 8.36 um leaf column) and 51.84 um
of channels (8.64 + 4 x 10.80), 227.40 um, from x 20.19 to the east core
edge at 247.59. The 84 um banks reach y 86.16 and the stacked columns 88.32.

Each bank's read data leaves the lower half of its pin edge (y 2.2 to 38.8
on an 84 um bank), and its write data, address, enable and clock enter the
upper half (y 41.4 to 85.7), toward the update port and the engines above the
row. Instance bank 0 faces the west strip, bank 1 and the leaf column face
channel 1, banks 2 and 3 channel 2, node banks 0 and 1 channel 3, node banks 2
and 3 channel 4, and all four link banks channel 5. The instance store's read
register stands between its banks, and bank 0's outputs, about 50 um west of
the group's middle, reach it over at most about 100 um of wire.

The three bin macros (8.36 x 28 um, pins east, MY) stand at the north end of
the slice columns, each centred between the columns of its axis' two
coordinates and snapped to the site grid, at x 32.562 (x axis), 48.870 (y)
and 65.178 (z), from y 123.12 to 151.12. Between their halos and the core's
north edge the port band is 13.58 um deep. Halos of 1.08 um round every
macro are blocked for cells.

Pins
~~~~

The north edge carries 241 pins in the sheet's order, west to east:
``update_valid``, ``update_ready``, ``update_box[0]`` to ``[95]``,
``update_index[0]`` to ``[9]``, ``node_box[0]`` to ``[95]``,
``node_links[0]`` to ``[24]``, ``node_index[0]`` to ``[9]``, ``node_valid``,
``node_ready``. They stand on M5, which runs north and south, spread over
the die width less 2.16 um at each corner, 245.43 um / 241 = 1.018 um apart,
about 21 M5 tracks of 0.048 um, and snapped to the track grid (1.008 or 1.056
um between neighbours). Release 4.0 had 0.793 um. The first pin stands at x
2.652 and the last at 247.068.

.. table:: North pin groups

   =====================================  ===================
   Group                                  x (um)
   =====================================  ===================
   ``update_valid``, ``update_ready``     2.65, 3.71
   ``update_box`` xmin [15:0]             4.72 to 19.98
   ymin [31:16]                           20.99 to 36.25
   zmin [47:32]                           37.31 to 52.57
   xmax [63:48]                           53.58 to 68.84
   ymax [79:64]                           69.90 to 85.16
   zmax [95:80]                           86.17 to 101.44
   ``update_index[9:0]``                  102.49 to 111.66
   ``node_box[95:0]``                     112.67 to 209.39
   ``node_links[24:0]``                   210.40 to 234.88
   ``node_index[9:0]``                    235.88 to 245.05
   ``node_valid``, ``node_ready``         246.06, 247.07
   =====================================  ===================

The west edge keeps release 4.0's 104 pins on M4 at 0.48 um, from 3.24 to
53.2 um above the die's south edge, beside the west strip.

Standard-cell regions
~~~~~~~~~~~~~~~~~~~~~

The row leaves a band of 76.38 um above the stacked columns (y 89.40 to
165.78) and 78.54 um above the 84 um banks. No region is fenced. The placer
sees the macros, their halos and the slice slots, and a trial placement
decides the final arrangement, but the plan puts each unit where its data
is.

.. table:: Regions

   ===========================  ============================  ================================================
   Region                       Place (um)                    Contents
   ===========================  ============================  ================================================
   port band                    y 152.2 to 165.8, full width  update port registers under their pins, node
                                                              stream port registers under the node-out pins
   slice columns                x 2.2 to 102, y 89.4 to       six columns, xmin to zmax under their pins, from
                                122.0                         the instance read register through the
                                                              quantizers, with the slice register rows packed
                                                              under the bins
   bin band                     x 2.2 to 75, y 122.0 to       the three bins and their merges, the sweep's
                                152.2                         control and the reciprocal
   evaluators                   x 75 to 150, y 89.4 to 152.2  the three cost evaluators beside the z bin, then
                                                              the partitioner toward the node banks
   refit and scheduler          x 150 to 247.6, y 87.2 to     refit engine, link reader, leaf fetch and area
                                152.2                         unit above the node and link banks, the rebuild
                                                              scheduler with the 1,023-flag degraded vector,
                                                              node area unit and box pass, and the node stream
                                                              FIFO under the node-out pins
   channels 1 to 5              between the south-row         each bank's request registers, hold buffers, the
                                macros                        store read multiplexers and read registers
   engine control               north-west, under             engine control with its state, start and
                                ``update_ready`` (x 3.7)      built_count registers, and the clk end of the
                                                              command crossing with ``command_valid``
   west strip                   x 2.2 to 19.1, y 2.2 to 86.2  AHB slave and the hclk end of the crossings,
                                                              reset synchronizers, the clock roots and
                                                              instance bank 0's edge registers
   ===========================  ============================  ================================================

The engine control stands in the north-west because ``command_valid`` has
the tightest settling bound of the block, 403 ps (section Synchronizer
settling time), and its loads are the engine control's state, start and
built_count registers and ``update_ready``, which stands under its pin at
about (3.7, 160). Release 4.1 kept 29.9 ps of slack under that bound, and
only after its ECO had moved ``command_valid`` beside the engine control. In
the refit region the engine control's registers would lie about 186 um from
``update_ready``, and about 90 um more wire on either side would cost 30 to
45 ps at SS. ``command_valid`` is moved to the centroid of its loads after
global placement, and ``make report-settle`` at placement judges the result.

The trials of the layout (run record *Release 5.0 trials*) fenced no region
and moved no register. The placer put ``command_valid`` at (128.1, 110.7) um,
beside the engine control's state registers (about 139, 113), with
built_count at about (48, 106) and the ``update_ready`` register at (34.8,
108.8). At global route of trial C the settling bound of ``command_valid``
held with +55.0 ps (to ``built_count[3]``), against 29.9 ps in release 4.1's
final layout, so the north-west region was not needed. The final layout's
``make report-settle`` and ``make report-mtbf`` judge it again.
The hclk end of the command crossing stays with the AHB slave in the west
strip, and the constraints hold the paths between the two ends to one clk
period, as in section Crossings.

.. table:: Longer wires at 0.833 ns

   ======================  =====================================  ==========  ========================================
   Path                    From and to                            Length, um  Budget
   ======================  =====================================  ==========  ========================================
   update write data       a register under ``update_box[0]``'s   about 190   a whole cycle with the store's client
                           pin to channel 2's edge registers                  merge and bank select, about 0.6 ns of
                           (87 across, about 100 down)                        wire and buffers
   leaf-fetch requests     refit engine to the leaf and           about 190   the same
                           instance channels
   engine control inputs   ``refit_done``, ``rebuild_done`` and   about 200   a whole cycle into the engine control's
                           the node stream's empty and valid                  registers
                           from the refit region
   rebuild start           ``refit_done`` through the engine      about 400   a whole cycle, with no register on the
                           control's ``rebuild_start`` back to                way
                           the rebuild scheduler
   ``node_ready``          pin at x 247.07 to the load enable of  134.4       the block's 403 ps, about 0.35 ns of it
                           ``node_box[0]`` under x 112.67                     the FIFO's pop and fill (section Pins)
   ======================  =====================================  ==========  ========================================

The ``node_ready`` path grows from release 4.1's 102.3 um, which adds about
16 ps of wire and 7 ps of drive to a path that kept +67.0 ps at SS in release
4.0's routed layout. The RTL stays as it is, since a change would alter the 512
configuration's netlist. Should the timing at placement show the path short,
the FIFO computes its pop and fill for both values of ``node_ready``, so that
``node_ready`` drives only the last 2:1 select. In trial C the path to
``record_ready`` kept +32.9 ps at placement before any repair, and every
endpoint kept +23.6 ps or more at global route, so the RTL stays as it is.

A trial placement is judged on its setup slack at SS after the tree stage's
repair and at global route, which must lie within about 5 % of the period
(-42 ps), as release 4.0's trial B was judged (-165.3 ps at placement,
+9.95 ps after the tree stage's repair and +2.49 ps at global route). The
unrepaired placed figure is kept as a trial figure.

Clock trees
~~~~~~~~~~~

The trees are built as in release 4.0. ``clk`` drives about 11,300 flops and
the seventeen macros through 20 SRAM clock gates (one for each store bank,
two for each bin macro), and the refit and rebuild gates stand at the roots
of their regions. The root enters at the west edge and must reach the link
banks 235 um east, so the mean register insertion grows past release 4.0's
292 ps at SS (323 ps in the final layout, 49.6 ps of skew). Each macro clock
gate climbs its branch until the macro clock leads the registers' mean by
40 ps at SS, and the clock-tree stage reports the gates that can't. The
south macro row lies 100 to 200 um from the tree's upper drivers, so the
climb's reach is 200 um here. With release 4.0's 80 um, four macros stayed
within 12 ps of the registers or behind them, and their write data took
about 300 hold cells. The scan chains keep one loop for each clock branch,
eight chains of 1,409 and 1,410 flops.

Shift mode times the scan paths between clk and hclk through the lockup
latches, as before. The crossings' functional D pins get no hold check
between the clocks in shift mode, as in functional mode, because hclk's tree
is about 240 ps shorter than clk's and the repair would otherwise put delay
cells into the command crossing. ``make check-shift-crossings`` shows that
each such pin is a scan flop's, which ``scan_en`` deselects, or a
synchronizer's first stage.


Release 5.1, the review findings closed
---------------------------------------

Release 5.1 is release 5.0's function, clocks, outline and pins with the open
findings of *Daleth-BVH design review* closed at their cause. It is an ECO on
release 5.0's final layout, so that release 5.0's RTL, netlist, scripts and
layout stay as they were signed off, and ``make release50`` rebuilds them
byte for byte from the frozen tree ``releases/5.0``. None of the fixes needed
a new placement: the new settling bounds hold on release 5.0's routes with
168 ps of slack or more, and the SRAM clocks change only behind their gates.

The SRAMs' clock gates each drove a BUFx12 beside the macro's clock pin, and
the tree stage climbs a gate's feed until the macro leads the registers' mean
by 40 ps at the slow corner on placement's estimates. Routed, the four
instance banks, the second leaf bank and the first two link banks led by only
14 to 21 ps at FF, and instance bank 0 led its write data register by 3.5 ps,
so their write inputs kept 8.9 to 13 ps of hold in sign-off, under the
repair's 10 ps. The ECO takes the buffer out behind those seven gates and
sizes each gate to an ICGx4, which drives the pin faster than the ICGx1 and
the buffer together. Their clocks arrive 2 to 3 ps earlier at FF, and every
SRAM input keeps at least 12.1 ps of hold at FF by the flow's timer on
sign-off's own parasitics. Climbing the tree one level instead gained about
20 ps, but the gates' long wires moved the registers under the two tree
buffers and cost 13 ps of setup and 143 hold cells elsewhere.

.. table:: Lead of each SRAM clock pin over the mean of the clk registers, in ps, from the final clock reports

   ==============================  ===========  ===========  ===========  ===========
   Macro                           5.0, SS      5.1, SS      5.0, FF      5.1, FF
   ==============================  ===========  ===========  ===========  ===========
   instance bank 0                 25.4         25.1         18.1         20.0
   instance bank 1                 27.8         28.6         20.9         23.6
   instance bank 2                 23.9         23.9         16.9         18.9
   instance bank 3                 23.3         24.1         16.7         18.9
   leaf bank 0                     29.1         28.0         22.4         21.6
   leaf bank 1                     25.6         26.8         19.3         22.1
   link bank 0                     34.1         34.6         14.8         17.2
   link bank 1                     32.3         34.5         14.1         17.2
   link bank 2                     77.0         77.1         37.9         38.0
   link bank 3                     79.4         79.5         40.3         40.3
   node bank 0                     66.2         66.3         37.1         37.1
   node bank 1                     68.4         68.5         38.2         38.2
   node bank 2                     85.7         85.7         47.1         47.1
   node bank 3                     86.2         86.3         46.9         46.9
   x, y, z bins (write, read)      64.1 to      64.1 to      33.3 to      33.4 to
                                   68.2         68.2         36.9         36.9
   ==============================  ===========  ===========  ===========  ===========

The registers behind the asynchronously asserted reset copies get settling
bounds where the netlist can't show them harmless (section Resets and section
Synchronizer settling time), and every settling bound covers the functional
paths alone. Both change only constraints, which the ECO and sign-off read.
The flow's stage reports list every path group of the timer, so a crossing,
reset or settling bound that a stage breaks shows in that stage's report, and
``make check-slack`` fails on it.

The ID stays 0xDB7F_5003. Its revision marks a change of function, and the
register map, the command timing and every cycle count are release 5.0's.
Software tells releases 5.0 and 5.1 apart by the hand-off's manifest, not by
the register.


Releases 5.2 and 4.2, engine_reset after hresetn
------------------------------------------------

Release 5.2 is release 5.1, and release 4.2 is release 4.1, with
engine_reset set for every ``rst_n`` that falls after the edge on which the
registers leave ``hresetn`` (*Daleth-BVH interface*, table "One reset
alone", and section Resets above). In releases 5.1 and 4.1 the flop
``engine_was_in_reset`` took 1 while the registers were in reset, so on the
first edge out of reset it read 1 whatever the copy of ``rst_n`` had done,
and an ``rst_n`` falling between that edge and the next was missed.

The ID's revision changes, to 0x52 for release 5.2 (ID 0xDB7F_5203) and to
0x42 for release 4.2 (ID 0xDB7E_4203), because the change is one of
function at the interface, and software that finds an older revision can
take a refused REFIT after ``hresetn`` for a lost tree.

*Netlist change.* Each release is a metal-only ECO on the final layout of the
release before it, as release 2.2 was, so that the signed-off placement,
clock trees, pins and outline stay as they are and the stages before stay
rebuildable byte for byte. The mend needs no new cell: in release 5.1's
netlist the flop's D comes from an inverter that drives nothing else, fed by
an AND2 of engine_reset_n and the registers' reset term, and the inverter
takes engine_reset_n alone. In release 4.1's netlist the D comes from an OR2
of the reset term and engine_in_reset, and the D takes engine_in_reset
itself. The revision bits that change move to the spare tie cells beside
them. ``eco/release52_changes.txt`` at the root and
``releases/4.1/eco/release42_changes.txt`` list the changes, which
``flow/metal_eco.tcl`` applies. Release 5.2's RTL is the root's. Release 4.2's
RTL, bench and design file are release 4.1's with
``releases/4.1/eco/release42.patch`` applied to a copy, and the root's RTL at
512 instances is proved equal to its final netlist too.

A new layout was not taken. It would have given the chip new pins and a new
outline for a change of one register's input, and each macro would have had
to close timing, hold and the settling bounds again. The outline and the
starting utilization therefore stay those of releases 5.0 and 4.0, which miss
the sheet's 3:2 die and 54 % (sections Outline and Area budget), and both
misses stand in ``tb/pending``.


RTL freeze
==========

The RTL was frozen at commit 3614b0b, together with the outline above. A
later change to the RTL needs a reason from a sign-off report, a review or a
failing test, and its commit names that reason. Release 1.1 changed it for
the findings E2 and E5 of *Daleth-BVH design review*: the revision bits come
from tie cells, and the assertions' reset guards report whether their checks
came on. After release 1.1 the reset guards changed once more, in simulation
only, so that a count left by a random start is no longer reported as edges
held; synthesis gives the same netlist as before. Release 1.2 changes the RTL
only through its patch, as the section above describes. Release 2.1 changes
the SRAM wrappers for the power limit of its sheet, each with a clock gate and
its assertion, and the reset guards' messages, which printed the count after
its update (section Release 2.1). Release 2.2 changes the command fields'
reset, the clk side's field load enable and the revision, only through its
patch (section Release 2.2, the command fields under hresetn). Release 3.0
takes release 2.2's RTL at the root and does not change it, and releases 4.0
and 4.1 take release 3.0's and do not change it either. Release 5.0 gives
the RTL the parameter ``INSTANCES`` and the top ``daleth_bvh_large``, and
froze it at commit 091883b together with the outline of section Release 5.0,
the large-scene derivative. Its layout, sign-off and review asked for no RTL
change, and release 5.1 changes none either. Release 5.2 changes the RTL at
the root for a failing bench test, the flop ``engine_was_in_reset`` and the
revision (section Releases 5.2 and 4.2, engine_reset after hresetn), and
release 4.2 makes the same change through its patch.
