======================
Daleth-BVH interface
======================

Daleth-BVH has two clock domains. The box update port and the node-out port
run on ``clk`` at 1.2 GHz on the north edge, and the AHB-Lite slave runs on
``hclk`` at 300 MHz on the west edge (release 4.0; releases 2.0 to 3.0 run
them at 1.1 GHz and 275 MHz). The two clocks are asynchronous. The
algorithm behind the records and the word formats are in *Daleth-BVH
specification*, sections Word formats, Node-out records and Operations.

Release 5.0, ``daleth_bvh_large``, is the same block for up to 1,024
instances. Its ports, registers and records are those of the 512-instance
block, ``daleth_bvh``, except the widths of ``update_index``, ``node_links``
and ``node_index``, the COUNT field and the ID, which the tables below give
side by side. *Daleth-BVH specification*, section Release 5.0, the
large-scene derivative, gives its word formats.

Ports
=====

.. table:: Ports (width at 512 and at 1,024 instances)

   ==================  ===  ===  =====  =======  ===============  ====================================================
   Port                Dir  512  1,024  Clock    Budget (func)    Meaning
   ==================  ===  ===  =====  =======  ===============  ====================================================
   ``clk``             in   1    1      \        0.833 ns period  engine clock
   ``rst_n``           in   1    1      async    asynchronous     clk-domain reset, active low
   ``hclk``            in   1    1      \        3.333 ns period  AHB clock
   ``hresetn``         in   1    1      async    asynchronous     hclk-domain reset, active low
   ``update_valid``    in   1    1      clk      0.4 ns           an update is offered
   ``update_ready``    out  1    1      clk      0.4 ns           the port takes an update on this edge, from a flop
   ``update_box``      in   96   96     clk      0.4 ns           instance box
   ``update_index``    in   9    10     clk      0.4 ns           instance index, 0 to 511 or 0 to 1,023
   ``node_valid``      out  1    1      clk      0.4 ns           a record is presented, from a flop
   ``node_ready``      in   1    1      clk      0.4 ns           the traversal unit takes the record
   ``node_box``        out  96   96     clk      0.4 ns           record box or leaf word, from a flop
   ``node_links``      out  23   25     clk      0.4 ns           {kind, right link, left link}, from a flop
   ``node_index``      out  9    10     clk      0.4 ns           slot or leaf word address, from a flop
   ``hsel``            in   1    1      hclk     2.2 ns           slave select
   ``haddr``           in   8    8      hclk     2.2 ns           byte address, [1:0] ignored
   ``htrans``          in   2    2      hclk     2.2 ns           NONSEQ and SEQ start a transfer
   ``hwrite``          in   1    1      hclk     2.2 ns           write when high
   ``hsize``           in   3    3      hclk     2.2 ns           ignored, every transfer is a word
   ``hready``          in   1    1      hclk     2.2 ns           bus ready
   ``hwdata``          in   32   32     hclk     2.2 ns           write data
   ``hreadyout``       out  1    1      hclk     2.2 ns           slave ready, from a flop
   ``hresp``           out  1    1      hclk     2.2 ns           always 0 (OKAY)
   ``hrdata``          out  32   32     hclk     2.2 ns           read data, from a flop
   ``scan_en``         in   1    1      \        333.2 ps (40 %)  shift enable, opens every clock gate
   ``scan_mode``       in   1    1      \        333.2 ps (40 %)  holds both internal resets inactive
   ``scan_in``         in   8    8      \        333.2 ps (40 %)  chain inputs, connected in the layout
   ``scan_out``        out  8    8      \        333.2 ps (40 %)  chain outputs, 0 before stitching
   ==================  ===  ===  =====  =======  ===============  ====================================================

The budgets are input and output delays outside the block. Every input of the
update port is registered in the first flop after the pin. ``node_ready`` is
the exception among the north inputs, because it drives the load enables of
the node-out registers through logic inside the block (*Daleth-BVH
specification*, section Pins). In functional mode each ``scan_out[k]`` of the
stitched layout follows the last flop of chain k, which need not be reset, so
``scan_out`` has no meaning there.

Update port
-----------

An update is taken on a clk edge with ``update_valid`` and ``update_ready``
both high. The box and index of that edge are written to the instance store.
One update can be taken every cycle. ``update_ready`` is high while the engine
is idle and out of reset. You may hold ``update_valid`` high with the same
data for as long as you like, and you may change the data in any cycle in
which it is not taken.

``update_ready`` falls on the fourth clk edge after the hclk edge that ends the
COMMAND write's data phase, or on the fifth when the first synchronizer flop
resolves late. Every update taken up to and including that edge is written
before the operation reads the instance store. ``update_ready`` rises again at
most eight clk edges after the edge on which the operation's last record is
taken, so the next update can be taken on the ninth edge at the latest. A REFIT
that the engine refuses sends no record and holds ``update_ready`` low for two
clk cycles. ``update_ready`` and ``node_valid`` are never high together.

Node-out port
-------------

A record is taken on a clk edge with ``node_valid`` and ``node_ready`` both
high. While ``node_valid`` is high and ``node_ready`` low, the record and
``node_valid`` stay unchanged until the record is taken or ``rst_n`` clears
``node_valid`` (section Resets). ``node_ready`` may fall or rise in any cycle,
including the first and last record of an operation, and the stream only
pauses. The records of one operation leave in the order given in *Daleth-BVH
specification*, section Record order, each exactly once.

The record fields of each kind are in *Daleth-BVH specification*, section
Node-out records. The record keeps its field order at both sizes, and only
the links and the index widen.

.. table:: Record fields at 512 and 1,024 instances

   ===================================  ======================  ======================
   Field                                512 (128 bits)          1,024 (131 bits)
   ===================================  ======================  ======================
   box or leaf word                     ``node_box[95:0]``      ``node_box[95:0]``
   left link                            ``node_links[10:0]``    ``node_links[11:0]``
   right link                           ``node_links[21:11]``   ``node_links[23:12]``
   kind                                 ``node_links[22]``      ``node_links[24]``
   slot (kind 0)                        0 to N - 3, at most     0 to N - 3, at most
                                        509                     1,021
   leaf word address (kind 1)           0 to 255, bit 8 zero    0 to 511, bit 9 zero
   fields that read 0 (kind 1)          ``node_links[21:0]``,   ``node_links[23:0]``,
                                        ``node_box[95:32]``     ``node_box[95:32]``
   ===================================  ======================  ======================

AHB-Lite slave
--------------

A transfer starts on an hclk edge with ``hsel``, ``hready`` and ``htrans[1]``
high. Writes take no wait state and take effect at the end of their data
phase. Reads take one wait state (``hreadyout`` low for the first data-phase
cycle) and return the register as it stands after every earlier write.
``hresp`` is always OKAY, and a refused write completes like any other.
``hreadyout`` is high whenever no data phase of this slave is pending, in
reset too. A transfer that meets ``hresetn`` is described in section Resets.

Registers
=========

Addresses are byte addresses of 32-bit words. Bits outside a field read 0 and
are ignored on writes. Other addresses read 0 and ignore writes.

.. table:: Registers

   =======  =======  ======  ==========  ==========  ===========================================================
   Address  Name     Access  Reset, 512  Reset,      Fields
                                         1,024
   =======  =======  ======  ==========  ==========  ===========================================================
   0x00     COMMAND  W, R    0           0           [1:0] 1 = BUILD, 2 = REFIT. Reads the last command that the
                                                     registers accepted, also one that the engine then refused
   0x04     RATIO    RW      24          24          [7:0] degrade ratio in sixteenths, any value
   0x08     COUNT    RW      512         1,024       instance count N, [9:0] from 3 to 512 at 512 instances,
                                                     [10:0] from 3 to 1,024 at 1,024
   0x0C     STATUS   R, W1C  see below   see below   see the next table
   0x10     ID       R       \           \           see the ID fields table
   =======  =======  ======  ==========  ==========  ===========================================================

.. table:: ID fields

   =======  ==============  ============================  ============================
   Bits     Field           512                           1,024
   =======  ==============  ============================  ============================
   [31:16]  part number     0xDB7E                        0xDB7F
   [15:12]  major revision  4                             5
   [11:8]   minor revision  2                             2
   [7:0]    evaluators      ``EVALUATOR_COUNT``, 1 to 3   ``EVALUATOR_COUNT``, 1 to 3
   =======  ==============  ============================  ============================

Release 5.2 reads 0xDB7F_5203 and release 4.2 reads 0xDB7E_4203 with
``EVALUATOR_COUNT`` = 3. The 1,024-instance part number differs from the
512-instance block's because the COUNT range and the record width differ, so
read ID before you write COUNT or size the top-node store. A part that reads
an earlier revision misses engine_reset for an ``rst_n`` that falls just after
the edge on which the registers leave ``hresetn`` (table "One reset alone"),
and its engine then refuses the next REFIT, as STATUS.refused shows. Releases
5.0 and 5.1 read revision 0x50 (ID 0xDB7F_5003). Release 2.2 reads 0x22 (ID
0xDB7E_2203), and releases 3.0, 4.0 and 4.1 keep it. Releases 1.2, 2.0 and 2.1
read 0x12 (ID 0xDB7E_1203), release 1.1 read 0x11 (ID 0xDB7E_1103), and
release 1.0 read 0x01 (ID 0xDB7E_0103).

.. table:: STATUS fields

   =======  =============  ==========  ============================================================
   Bits     Field          Access      Meaning
   =======  =============  ==========  ============================================================
   [0]      busy           R           pending OR NOT engine idle, see below
   [1]      refused        R, W1C      a write or command was refused, sticky
   [2]      done           R, W1C      an accepted command completed, sticky
   [3]      tree_valid     R           the tree is built and valid, from the last completion
   [4]      engine_reset   R, W1C      the clk domain was reset while hclk ran, sticky. It sets when
                                       ``rst_n`` falls and on a COMMAND write refused under it. A W1C
                                       while the reset lasts clears it
   [5]      large_rebuild  R           the last operation rebuilt a subtree of more than 64 instances,
                                       from the last completion (release 1.2 on)
   [24:16]  rebuilt        R           subtrees rebuilt by the last operation, 1 for a BUILD, at most
                                       170 at 512 instances and 341 at 1,024
   =======  =============  ==========  ============================================================

After both resets together STATUS reads 0x1 (busy) until the engine has been
seen idle, and 0 after that. Writing 1 to busy, tree_valid, large_rebuild or
the rebuilt count has no effect. When a sticky flag is set and cleared in one cycle, it
stays set.

busy = pending OR NOT idle_seen. Pending sets on an accepted command write
and clears when the completion returns. idle_seen is the engine's idle level,
taken through a two-flop synchronizer and one more flop into a flop that
either reset clears. That flop takes the level again on the edge on which the
registers leave reset, and the idle level itself is 0 while the clk domain is
in reset. Busy therefore reads 1 after either reset until the clk domain has
been seen idle. The idle level rises in clk on the edge that sends the
completion, so idle is never seen before the completion of the operation that
made the engine idle. A COMMAND accepted once busy reads 0 is therefore never
taken as complete by an older operation's completion, also after ``hresetn``
alone (release 1.2 on).
busy clears on the fourth hclk edge after the clk edge that follows the rise of
``update_ready``, or on the fifth when a first synchronizer flop resolves late.
tree_valid, large_rebuild and the rebuilt count change only with a completion
and are cleared by either reset.

large_rebuild reads 1 when the last completed operation rebuilt at least one
subtree of more than 64 instances: a BUILD with N above 64, or a REFIT whose
rebuild phase took a topmost degraded subtree of more than 64 instances. A
REFIT holds ``update_ready`` low through its walk and all its rebuilds in turn,
so several rebuilds of 64 instances or fewer can also hold it past 4,000 cycles
with large_rebuild 0. A REFIT whose topmost degraded subtrees all hold 64
instances or fewer reads 0, whatever N is.

Refusals
--------

A refused write sets STATUS.refused and changes nothing else. The writes
refused are:

* a COMMAND, RATIO or COUNT write while busy,
* a COMMAND write with [1:0] other than 1 or 2,
* a COUNT write whose field, [9:0] at 512 instances or [10:0] at 1,024,
  lies outside 3 to 512 or 3 to 1,024,
* a COMMAND write while the hclk copy of ``rst_n`` is asserted, which also
  sets engine_reset.

At 1,024 instances a COUNT write of 1,025 (0x401) or of 0 is refused, and a
write of 0x400 sets N = 1,024, which the 512-instance block refuses because
its field [9:0] reads 0.

The engine refuses a REFIT while tree_valid is 0 or while COUNT differs from
the N of the last completed BUILD. The command is accepted by the registers
(pending sets), the engine changes nothing and completes at once, and STATUS
then shows done and refused, tree_valid as the engine holds it, large_rebuild 0 and a
rebuilt count of 0.

Normal sequence
---------------

1. After reset, poll STATUS until busy reads 0.
2. Write COUNT and RATIO.
3. Send the instance boxes on the update port. Before the first BUILD every
   instance below N must have been written, because the SRAM contents are
   unknown at power-up.
4. Write COMMAND (BUILD first, then REFIT each frame).
5. Take the records on the node-out port, and poll STATUS until busy reads 0.
6. Check done, refused, tree_valid, large_rebuild and the rebuilt count, then
   write 0x6 to STATUS to clear done and refused.

Requests that meet
==================

.. table:: Outcomes

   ================================================  ================================================================
   Case                                              Outcome
   ================================================  ================================================================
   update offered during a command                   taken up to the edge on which ``update_ready`` falls, and
                                                     after that it waits until the operation ends (section
                                                     Update port). Every update taken is written before the
                                                     operation reads the instance store
   two updates to one index                          the later one is stored, also on consecutive edges
   update to an index at or above N                  stored, and used once a BUILD covers it
   COMMAND write while busy                          refused. The running operation goes on unchanged
   RATIO or COUNT write while busy                   refused. The register keeps its value, which the running
                                                     operation uses
   COMMAND write in the cycle the completion         refused, because busy is still 1 in that cycle
   returns
   STATUS W1C while busy                             clears the named flags. A flag set in the same cycle stays set
   STATUS read in the cycle a flag sets              either value, the order is free
   ``node_ready`` low in any cycle                   the record is held and the engine stalls behind the FIFO.
                                                     Order and content are unchanged, and the operation ends when
                                                     its last record is taken
   instances one, two or three apart in one bin      the bin holds exactly the count and union that the same
                                                     instances give one after another
   read and write of one SRAM word in one cycle      the read returns the old word. The design does this only to
                                                     the bin macros during a sweep, where the merge forwards the
                                                     result in flight. No other store word is read and written on
                                                     one edge
   leaf-order exchange of two positions in one word  the word holds both entries exchanged
   ================================================  ================================================================

Resets
======

Both resets are asynchronous at the pins and active low, and both clocks must
run while either is low. Each reset must stay low for at least 16 ns and over
at least the clock edges in the next table, whichever takes longer. An edge
counts when the reset is low at it. At the functional periods 16 ns is the
longer, and with both clocks at 10 ns the edges are. ``scan_mode`` high holds
both internal resets inactive. In shift mode both clocks run at 10 ns, in
phase, and ``scan_en`` high shifts the eight chains.

.. table:: Minimum reset length in clock edges

   ===========  ==============================================  =============================
   Reset        Edges while low                                 Both clocks at 10 ns in phase
   ===========  ==============================================  =============================
   ``rst_n``    five clk edges, and then two hclk edges         seven edges
   ``hresetn``  two hclk edges, and two clk edges after the     three edges
                first of them
   ===========  ==============================================  =============================

.. table:: Reset edges at the ports

   ==============  =============================================================================
   Event           Ports
   ==============  =============================================================================
   rst_n falls     ``update_ready`` falls on the third clk edge after, and an update taken up to
                   that edge is still written. ``node_valid`` falls on the fifth, whether or not
                   its record was taken, and the whole clk domain is then in reset
   rst_n rises     ``update_ready`` rises on the fifth clk edge after
   hresetn falls   ``hreadyout`` is high from the first hclk edge after, or from the second where
                   ``hresetn`` falls within the first edge's setup and hold window, which drops a
                   data phase of this slave in progress. The registers are in reset from that edge.
                   At the first reset after power-up, from an unknown state, ``hreadyout`` can
                   rise one hclk edge later
   hresetn rises   The bus side of the slave leaves reset on the second hclk edge after and the
                   registers on the fourth, so the fifth is the first edge on which a write takes
                   effect. ``hreadyout`` stays high on an idle bus
   ==============  =============================================================================

.. table:: One reset alone

   ============  ===========================================  ===================================================
   Reset         Effect                                       Accesses after it ends
   ============  ===========================================  ===================================================
   ``rst_n``     An operation in progress is abandoned        An update offered earlier waits for
                 without a completion. The SRAM contents      ``update_ready``. In hclk, COMMAND writes are
                 are kept. In hclk, pending, tree_valid,      refused with engine_reset until the hclk copy of
                 large_rebuild and the rebuilt count clear    ``rst_n`` is released, two hclk edges after
                 and engine_reset sets                        ``rst_n`` rises. Busy reads 1 until idle is seen,
                                                              so RATIO and COUNT writes are refused until then
   ``hresetn``   The registers take their reset values and    Writes to COMMAND, RATIO and COUNT are refused
                 busy reads 1 until engine idle is seen. An   while busy still reads 1. A STATUS read completes
                 operation in progress runs to its end and    normally
                 its records leave as usual, but its
                 completion is ignored
   both          Both of the above. STATUS reads 0 once       as for each reset alone
                 busy has cleared. engine_reset reads 0
                 when the hclk copy of ``rst_n`` is asserted
                 on the edge on which the registers leave
                 reset, and sets for an ``rst_n`` that falls
                 after that edge
   ============  ===========================================  ===================================================

An address phase that the bus takes after ``hresetn`` rises is never lost,
whether ``hready`` comes from this slave, another slave or the default slave.
The table counts hclk edges from the rise of ``hresetn``, the first edge after
it being edge 1. Edges 1 to 4 are the release tail, in which the registers are
still in reset. When ``hresetn`` rises just before an hclk edge, the first
synchronizer flop can resolve late, and every edge then comes one later.

.. table:: Address phases around hresetn

   ===============================================  ===========================================================
   Address phase sampled                            Outcome
   ===============================================  ===========================================================
   on the first hclk edge after ``hresetn`` falls   dropped, and ``hreadyout`` is high from that edge, or from
                                                    the next where ``hresetn`` falls within its setup and hold
                                                    window
   on a later edge while ``hresetn`` is low         ends OKAY after at most two wait states, without effect. A
                                                    write is lost, and a read returns the previous ``hrdata``,
                                                    or an undefined value where ``hresetn`` fell during its
                                                    wait state
   on edge 1, 2 or 3 after ``hresetn`` rises        held with ``hreadyout`` low, then ends as if it had been
                                                    sampled on edge 4. A write ends on edge 5 and takes effect
                                                    there, and a read ends on edge 6 with the register as it
                                                    stands then. The refusal rules apply as usual
   on edge 4 and later                              the usual timing
   ===============================================  ===========================================================

AHB-Lite asks every master to drive IDLE while ``hresetn`` is low, so only a
master outside that reset can present a transfer there. A data phase of this
slave that is pending when ``hresetn`` falls is dropped on the first hclk edge
after, and ``hreadyout`` is high from that edge. The one exception is a phase
sampled on edge 1 or 2 with ``hresetn`` falling again in the next cycle, which
is dropped one edge later.

After ``rst_n`` alone, a REFIT is refused until the next BUILD, because
tree_valid is 0. After ``hresetn`` alone, STATUS.tree_valid and
STATUS.large_rebuild read 0 until the next completion although the engine
keeps its tree, and COUNT reads its reset value (512, or 1,024 in
release 5.0). A REFIT is accepted once COUNT has been written back to the N of the last
BUILD. The node-out port carries no end mark, so software, which sees
engine_reset set and no done, tells the traversal unit to discard the records
of the abandoned operation.

Neither reset alone can start, replay or complete a command. Each reset is
synchronized into the other domain. Each toggle is reset in its own domain,
and a receiver ignores its toggle while either reset, or its copy, is asserted
in the receiver's domain. A command that meets a reset therefore either never
arrives, is abandoned, or runs to its end, and it never runs twice.
