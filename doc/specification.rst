..
   ===========================================================================
   specification.rst
   Block specification, floorplan and clocking of Heron-PXC
   ===========================================================================

=========================
Heron-PXC specification
=========================

1 Design
========

Heron-PXC is the coherent atomic proxy cache of the SmartNIC. It carries out
64-bit atomic operations for two engines on 64-byte lines that it owns, and it
gains and gives up ownership of those lines over six CXL.cache channels. The
cache holds 64 KB in four slices of 64 sets and 4 ways, with eight 64-bit
words to a line. The block is built in ASAP7 at 1.0 GHz as a top level,
``heron_pxc``, over four placed copies (``u_slice0`` to ``u_slice3``) of one
hardened partition, ``heron_slice``.

What is seen at the pins and registers is specified in the Heron-PXC
interface specification and is not repeated here.

The units of the two levels are listed in the following table.

=====  ====================  ===================================================
Level  Unit                  Function
=====  ====================  ===================================================
top    engine ports          request and response registers of both engines at
                             their pins
top    crossbar              slice hash, request credits and 2:1 arbitration for
                             each slice, ``wake``, response buffers and the merge
                             for each port
top    ownership tracker     16 entries, one for each outstanding RdOwn, indexed
                             by CQID
top    snoop dispatch        snoop lookup in the tracker and the DirtyEvict rows,
                             sending snoops to a slice, snoop response
top    fill ECC encoder      eight (72,64) encoders on the fill line, error
                             injection and the poison pattern
top    writeback checker     eight (72,64) decoders on the line from a slice,
                             poison on an uncorrectable word
top    line buffer           64 rows of one line in two 64x256 SRAMs
top    link interface        the six CXL.cache channels, registered in byte lanes
                             at their pins
top    register block        handshake on ``clk_csr`` into ``clk``, control,
                             status and counters
slice  tag pipeline          four 64x28 tag SRAMs (one for each way), hit compare
                             and tree pseudo-LRU in flops
slice  data array            eight 256x64 word SRAMs and one 256x64 check-byte
                             SRAM
slice  word ECC              check and correction of one word, encoding of one
                             check byte
slice  ALU                   fetch-add, AND, OR, XOR, swap, compare-swap, signed
                             and unsigned minimum and maximum
slice  pending queue         ``PENDING_DEPTH`` entries of requests waiting for
                             ownership or a way
slice  slice control         stage valids, hazards, bypass selection, SRAM slot
                             reservation, fill, eviction and snoop sequencing,
                             miss table of up to 4 RdOwn
=====  ====================  ===================================================

Each unit is at full size from the first synthesis. ``PENDING_DEPTH`` is
the only sizing parameter, and it moves the slice area most. The
requirements allow 6 to 10 entries with 8 planned. Trial synthesis put both
levels above their planned size, so the depth is 6, the smallest allowed
(run record Trial synthesis, section 2). The value is set once, as
``SLICE_PENDING_DEPTH`` in the shared package. The slice takes it as the
default of its ``PENDING_DEPTH`` parameter and is instantiated in the top
without parameter overrides, because a hardened block is placed as it was
hardened. The request credits of the crossbar are read from the same
constant.

2 Addressing
============

A request names a byte address ``addr[39:0]``, of which the line address is
``addr[39:6]`` and the word index ``addr[5:3]``. The slice is the exclusive OR
of ``addr[7:6]`` with four higher bit pairs (Heron-PXC interface
specification, section 3.6), which spreads consecutive lines and strided
streams over the four slices. The set is ``addr[13:8]`` and the tag is
``addr[39:14]``. A tag SRAM word holds the 26-bit tag and two state bits
(Invalid, Modified or evicting), and the line address is rebuilt from tag, set
and slice.

A data SRAM row is ``{way, set}``. Word ``w`` of a line is stored in word SRAM
``w``, and its check byte is byte ``w`` of the same row of the check-byte
SRAM.

3 Slice pipeline
================

3.1 Stages
----------

An uncontended atomic hit passes the edges in the following table. Edge E0 is
the ``clk`` edge at which the engine port accepts the request. Each row gives
what is loaded at that edge and the work of the cycle that follows it.

=====  ==============================================  ===============================================
Edge   Loaded                                          Work in the next cycle
=====  ==============================================  ===============================================
E0     engine port input register (top)                slice hash, arbitration, broadcast along the strip
E1     crossbar register beside the slice, ``wake``    wire to the slice pins
E2     S1, slice input register                        tag SRAM address and enable, hazard compare
E3     S2, tag SRAM outputs                            tag compare, hit or miss, way, launch decision
E4     S3, match register (launch edge)                word and check-byte SRAM address and enable
E5     S4, data SRAM read                              word and check byte selected
E6     S5                                              syndrome and single-bit correction
E7     S6                                              ALU with its operand bypass
E8     S7, result and old word                         check-byte encoding, check row merge
E9     S8, response FIFO, ``rsp_valid`` flop           SRAM write address and data, response to top
E10    data SRAM write, merge register (top)           response to the port pins
E11    engine response register (top)                  response valid at the port
=====  ==============================================  ===============================================

S1 is loaded from the slice pins, from the input buffer, or from a replay out
of the pending queue. Replays go first, oldest first.

3.2 Launch rule
---------------

An op is launched when it moves from S2 to S3. Ops past S2 do not stall,
because their SRAM edges and bypass distances are fixed. An op launched at
edge L reads its word SRAM and the check-byte SRAM at L+1 and writes them at
L+6. Each data SRAM has a reservation shift register of these edges. S2
launches an op only when all of the following hold:

- its read edge and its write edge are free on both SRAMs that it uses
- no fill, victim read or snoop read is waiting for a slot
- the response FIFO and the response credits have room for each op between
  S3 and the FIFO
- any older op on the same line between S3 and S8 can be served by the
  bypasses of section 3.3

An op that fails one of these waits in S2, and S1 holds behind it. An op that
misses, hits a line that is being filled, evicted or snooped, or finds an older
pending entry of its line, goes to the pending queue instead (section 3.4).

A fill writes all nine data SRAMs and one tag SRAM at one edge, and a victim
read or snoop read reads all nine data SRAMs at one edge. While one of them is
waiting, S2 launches nothing, same-word followers included, and the waiting
operation takes the first edge at which all nine SRAMs are free. The last op
launched before the stop writes six edges after its launch, so the wait is at
most 8 cycles.

3.3 Bypasses
------------

The bypasses are these, and no others:

- the result word of the op one ahead and of the op two ahead, into the S6
  operand
- the check row of the op one ahead, and of a one-entry last-written-row
  register, into the S7 merge

The last-written-row register holds the check row of the op that last left
S8. It is selected only for an op two stages behind an op of the same line,
with no op of that line one stage ahead, and every other op merges into the
row that it read. An op that follows a fill into a row therefore merges
into the filled row and not into a row of the line that the way held before.
The pipeline model found this case (section 11.3).

A same-word follower served by a bypass reads no SRAM. The ALU, its operand
multiplexer and the bypass form one cycle, so the ALU is a flat 64-bit design
with a parallel-prefix adder. The error flag of a word travels with it through
the bypasses.

3.4 Pending queue and credits
-----------------------------

Each pending entry holds a request and the reason it waits. The entries leave
the queue on the events in the following table. A replay keeps its entry until
it completes.

===================================  ============================================================
Wait reason                          Replayed when
===================================  ============================================================
fill of its line (RdOwn sent)        the fill is written, oldest first, or with DATA_ERR when the
                                     fill fails
eviction or snoop of its line        the pull, drop or snoop completes, so the oldest misses and
                                     sends RdOwn again
older entry of the same line         that entry replays
no eligible way in its set           a way of the set becomes eligible (fill written, pull, drop,
                                     snoop invalidation, or the last op on the set leaving S8)
no miss credit, or miss table full   a miss credit returns, or a fill is written or fails
===================================  ============================================================

A request whose line has an older entry in the queue goes to the queue even
when it hits. Each line therefore replays in arrival order, and the same-word
order of each port is kept.

The top holds ``PENDING_DEPTH`` request credits for each slice and spends one
for each request sent. The slice returns a credit when the request launches
from S2 as a hit, or when it completes after waiting in the queue. A slice
therefore holds no more requests than it has pending entries, no op waits
in S2 for an entry, and each replay reaches S1. The input buffer, which holds
requests that arrive while S1 is stalled, has ``PENDING_DEPTH`` entries.

A slice holds at most 4 RdOwn at a time, a quarter of the 16 tracker entries.
The count is the smaller of that quarter and ``PENDING_DEPTH``, because each
RdOwn has at least one pending entry waiting for it. The miss table of the
slice has one entry for each RdOwn, holding its line and the way reserved
for its fill. A miss is sent only with a free table entry and a miss credit
(section 5.2).

4 Coherence
===========

Heron-PXC holds a line only with ownership, and only in the Modified
state. The message encodings, the CQID map and the snoop answers are given
in the Heron-PXC interface specification, section 4.

4.1 Line buffer rows
--------------------

The line buffer holds lines that cannot move on at once. Its 64 rows are
divided as the following table gives.

=======  =====  ==============================  ====================================
Rows     Count  Use                             Identified by
=======  =====  ==============================  ====================================
0-15     16     fill data waiting for its slot  tracker entry, CQID 0 to 15
16-55    40     DirtyEvict line                 CQID 16 to 55
56-63    8      snooped line                    ``snp_id`` 0 to 7
=======  =====  ==============================  ====================================

The two single-port SRAMs make one line access a cycle between them. The H2D
and D2H data paths pass the buffer by when nothing has to wait, so one line a
cycle can pass in each direction. A miss costs the buffer two accesses at
most, and none when its data cuts through to the fill bus and D2H data is
ready for the pulled victim.

4.2 Miss and fill
-----------------

A miss goes to the pending queue. The oldest entry of a line with no RdOwn
outstanding chooses a way among the eligible ways of its set. A way is
eligible when it has no fill, eviction or snoop in progress and no op
between S3 and S8. An eligible invalid way is taken before any Modified one,
so a set fills all four ways before it evicts. Among eligible Modified ways
the victim is chosen by tree pseudo-LRU. The pseudo-LRU bits of a set are
updated by each hit launch and each fill without error, one edge after the
event, and the lookup in S1 sees a pending update of its set through a
bypass. The slice then sends ``miss_`` for the line, and the way is reserved
for the fill until the fill is written or fails. If no way is eligible, the
entry waits and replays when one becomes eligible.

Each miss enters a two-entry miss queue of its slice in the top. The head
of a queue is checked against the 40 DirtyEvict rows by the snoop
unit's line compare, in a cycle in which that compare has no snoop to look
up. While a row of the same line is in use (DirtyEvict not yet answered, or
pulled data not yet sent) the miss stays at the head of its queue and is
checked again. This keeps a RdOwn and a DirtyEvict of one line from being
open at once, because a host that took the old DirtyEvict after the new
grant would free a line that the block owns again. The message model found
this case (section 11.3).

A checked miss takes a tracker entry, whose index is the RdOwn CQID, and
RdOwn is sent. The host returns a GO and the data in either order. Data
whose GO (state Modified or Exclusive) is already in, for a slice with no
fill outstanding and a victim that has left its way, goes from the H2D data
register through the fill encoder straight onto the fill bus. Other data is
written to the entry's fill row and sent when those conditions are met.

The fill bus is shared, and ``fill_valid`` is driven only to the slice of
the tracker entry. That slice takes the fill by matching its line and way
against its own miss table. A fill whose way still has a queued pull or
drop waits in the slice until that pull or drop has written its tag,
because the invalidating tag write of the victim would otherwise clear the
new line. The slice writes the line with state Modified, because the
waiting atomic writes it at once, and answers ``fill_done``. The tracker
entry and its fill row are freed only then.

Once a fill is written, the oldest request waiting for that line launches
before a snoop or a victim choice can take the line, so each grant completes
at least one request. The other entries of the line then replay in order.

4.3 Eviction
------------

A victim that holds a Modified line is marked evicting, and the top sends
DirtyEvict for it with the CQID of a free DirtyEvict row. The line stays in
its way until the host answers, and it is no longer owned from the moment the
DirtyEvict is sent.

On GO_WritePull the top sends a pull on ``own_``. The slice queues it in its
pull and drop queue, which has one entry for each RdOwn that the slice can
hold. The slice reads the line in one slot and sends it on ``wb_``, and the
top passes it through the writeback checker to D2H data with the UQID from
``rspdata``. The line goes into its row only while D2H data is not ready,
and the row is freed when the data is sent. On GO_WritePull_Drop the top
sends a drop, the slice frees the way without a read, and the row is freed.
After a pull or a drop, lookups of the old line miss.

The top takes one line a cycle from the four slices. It picks the slice one
cycle before it loads the line into its merge register, so that the select
of the 576-bit multiplexer comes from flops. The merge register holds only
the line and its check bytes, because the wires from the four slices fill
most of the cycle. In the next cycle the writeback checker forms each
word's syndrome and loads the corrected line into the route register,
beside each word's partial column matches. The poison flag follows in the
cycle after that load, in which the line is sent on. The row of a line
records its poison flag and becomes readable one cycle after the line has
left the route register.

4.4 Snoops
----------

SnpData and SnpCur are handled as SnpInv. The H2D request register takes a
snoop only when both it and the dispatch stage behind it are empty, so the
block accepts at most one snoop every three cycles. The lookup in the
tracker and the DirtyEvict rows runs in the cycle after the snoop is
taken, before any GO that the host sent later can reach the tracker. The
GO state of a matching tracker entry and the pulled state of a matching row
are recorded at the lookup, and the snoop is answered by them even if
either changes while the snoop waits for a snoop row or for its slice. The
top acts as the following table gives.

===================================================================  ==============================================
Lookup result                                                        Action
===================================================================  ==============================================
tracker entry, no GO at the lookup                                   RspIHitI from the top
tracker entry, GO-I or GO-Err at the lookup                          RspIHitI from the top
tracker entry, GO Modified or Exclusive in, fill not yet confirmed   snoop held, H2D request not ready, until
                                                                     ``fill_done``, then the lookup is repeated
DirtyEvict row, pulled at the lookup                                 RspIHitI from the top
DirtyEvict row, not pulled at the lookup                             sent to the slice, row marked snooped if the
                                                                     slice returns the line
no entry and no row                                                  sent to the slice
===================================================================  ==============================================

A held snoop repeats its lookup when the fill is confirmed and acts on the
new result. While it was held, the filled line can have been chosen as a
victim and pulled, and the repeated lookup then finds the pulled row and
answers RspIHitI. Without the repeat the snoop would reach the slice after
the pull, and the pull would find no line. The message model found this
case (section 11.3).

A pull of a row that a snoop found not yet pulled waits in the top until
that snoop has been answered. The snoop then takes the line, and the pull
sends ``bogus`` data as the Heron-PXC interface specification, section 4.5,
requires.

Before a snoop is sent to a slice, one of the eight snoop rows is reserved
for it, and the snoop waits if none is free. The top sends a slice one snoop
at a time. The slice lets the ops between S3 and S8 on the line finish, and
later ops on the line wait in the pending queue. If the line is Modified or
evicting, the slice reads it in one slot, sends it on ``wb_`` and invalidates
the way. An evicting way stays reserved for its fill. The top then sends
RspIFwdM and passes the line through the writeback checker to D2H data with
the snoop UQID, through the snoop row if D2H data is not ready. A slice that
holds no copy answers without a line, and the top sends RspIHitI.

A DirtyEvict row that was snooped before its pull answers the later
GO_WritePull with D2H data with ``bogus`` set, without a read, and sends the
slice a drop so that the way is freed. When a snoop completes, the pending
entries of its line replay, so the oldest misses and sends RdOwn.

The answers above hold only if the host never sends a snoop of a line ahead
of a GO that it sent earlier for that line. A snoop that overtook its GO
would be answered RspIHitI while the line is then installed, which leaves
two owners. The interface specification places this rule on the host, and
the testbench host keeps it. The message model found this case (section
11.3).

4.5 Errors and poison
---------------------

A GO in state Invalid or Error, or data with ``goerr``, makes the top send a
fill with ``fill_error`` and no data. The slice then frees the way and
completes the waiting requests of that line with DATA_ERR. A request is
waiting when it is in the pending queue or in S2 at the edge at which the
slice applies the failed fill, including a request that the fill's slot
holds in S2 across that edge. A request on the line that reaches S2 later
waits behind the older entries of its line, then misses and sends RdOwn
again.

Words are protected by a Hsiao (72,64) code. An op whose word is
uncorrectable after S5 returns DATA_ERR and writes nothing, and with
``cfg_ecc_correct`` low a single-bit error is treated the same way. A
corrected word is written back by any op that writes.

Poisoned fill data is stored with its encoded check byte XORed with 0x03 in
each word. All columns of the code have odd weight, so two inverted check
bits always give an even-weight syndrome that decodes as a double error. A
fixed check pattern is not used, because about 28% of data values would then
decode as good or as corrected. The writeback checker corrects single-bit
errors and sets ``poison`` on a line that has an uncorrectable word, so a
poisoned line leaves the block poisoned.

5 Slice boundary protocol
=========================

5.1 Rules
---------

All slice ports are on ``clk``. All slice inputs except ``wake`` are captured
in flops near their pins, and all slice outputs leave from flops. A strobe is
high for one cycle for each event.

The four slices are instances of one hardened block, ``u_slice0`` to
``u_slice3``, and are instantiated without parameter overrides. Their
``PENDING_DEPTH`` is the default taken from ``SLICE_PENDING_DEPTH`` in the
shared package, which also sets the request credits that the crossbar holds
for each slice. A change of depth is therefore made in the package alone and
needs the slice to be hardened again.

The top drives ``wake`` from a flop. It is high in each cycle in which any
input strobe of that slice (``req_valid``, ``rsp_credit``, ``fill_valid``,
``miss_credit``, ``own_valid``, ``wb_ack``, ``snp_valid``) is high, while
a response of that slice waits in the crossbar, when a ``cfg_`` input
changes, and while the core reset is asserted. The root clock
gate of the slice opens on ``wake``, on any work inside the slice and during
reset, so an input present in cycle N is captured at the edge that ends
cycle N.

The slice ``rst_n`` is the output of the core reset synchronizer, registered
once in the top. The slice registers it again on its ungated clock and uses
the result as the synchronous reset of every other flop. After reset the
slice sweeps its 64 tag rows to invalid, one row a cycle, then raises
``stat_init_done`` and keeps it high.

5.2 Groups
----------

The port groups follow the protocols in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Group
     - Protocol
   * - ``req_``
     - One request a cycle at most. The top holds ``PENDING_DEPTH`` credits
       (6) for each slice, starting full after reset, spends one for each
       request sent, and gets one back for each ``req_credit`` strobe. The
       slice returns a credit when the request launches from S2 as a hit, or
       when it completes after waiting in the pending queue. The input buffer
       that holds requests while S1 is stalled has ``PENDING_DEPTH`` entries.
   * - ``rsp_``
     - One response a cycle at most, from the head of the 8-entry response
       FIFO. The slice holds 4 response credits, starting full, spends one for
       each ``rsp_valid`` strobe and gets one back for each ``rsp_credit``
       strobe. The top holds a 4-entry buffer for each slice.
   * - ``miss_``
     - One strobe for each miss that sends RdOwn for ``miss_addr`` into
       ``miss_way``. With ``miss_victim`` set the way holds a Modified line at
       ``miss_victim_addr``, now marked evicting, and DirtyEvict is sent for
       it. The slice holds 2 miss credits, starting full, which match the
       two-entry miss queue of the slice in the top, and gets one back for
       each ``miss_credit`` strobe. It sends a miss only with a credit and a
       free entry in its miss table, which holds up to 4 RdOwn. The way stays
       reserved for the fill until the fill is written or fails.
   * - ``fill_``
     - ``fill_valid`` is one strobe for each slice, and the top raises only
       the strobe of the slice whose miss the fill answers. The other fill
       signals form one bus to all slices. The slice takes a fill by matching
       ``fill_addr`` and ``fill_way`` against its miss table. ``fill_slice``
       is carried on the bus but is not needed by the slice, which ignores
       it. The top sends a slice at most one fill until the slice answers
       with ``fill_done``, which carries ``fill_id``. The slice holds the fill
       in its input register until it writes all nine data SRAMs and the tag
       in one slot. A fill whose way has a queued pull or drop waits until
       that pull or drop has written its tag, and otherwise it is written at
       most 8 cycles after it arrived. With ``fill_error`` set the slice
       writes no data, frees the way, completes the line's waiting requests
       with DATA_ERR, then answers ``fill_done``.
   * - ``own_``
     - A pull or a drop of the evicting line at ``own_addr`` in ``own_way``,
       with ``own_kind`` set to ``OWN_PULL`` (0) or ``OWN_DROP`` (1). The
       slice queues it in a pull and drop queue with one entry for each RdOwn
       that it can hold, 4 in all, and serves the queue in order. A pull
       reads the line in one slot and sends it on ``wb_`` with ``wb_id``
       equal to ``own_id``. Both free the claim of the victim on the way, so
       the fill can be written.
   * - ``wb_``
     - A line out, with ``wb_kind`` set to ``WB_PULL`` (0) or ``WB_SNOOP``
       (1), and its eight words and eight check bytes as stored. ``wb_valid`` is a
       level held until the top returns a ``wb_ack`` strobe. The slice lowers
       ``wb_valid`` at the edge after it captures ``wb_ack``, so the top takes
       no second line from a slice for two cycles after an acknowledge. The
       slice reads no line for ``wb_`` while ``wb_valid`` is high.
   * - ``snp_``
     - A snoop of ``snp_addr`` with the snoop row ``snp_id``. The slice lets
       the ops between S3 and S8 on that line finish. If the line is Modified
       or evicting, it then reads the line in one slot, sends it on ``wb_``
       with kind ``WB_SNOOP`` and ``wb_id`` equal to ``snp_id``, and
       invalidates the way. An evicting way stays reserved for its fill.
       ``snp_done`` follows, with ``snp_done_hit`` set if a line was sent. The
       top sends a slice at most one snoop until ``snp_done``, and no fill of
       a line while a snoop of that line is in the slice. A line written by a
       fill is not taken by a snoop until the oldest request waiting for it
       has launched.
   * - ``cfg_``
     - ``cfg_ecc_correct`` follows ``CONTROL.ecc_correct``.
   * - ``stat_``
     - ``stat_init_done`` is a level. The others are one-cycle strobes for the
       counters: a hit launched, a miss sent, a victim evicted, a corrected
       word and an uncorrectable word read by an op.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` reaches only reset synchronizers, which assert with it. The core
synchronizer releases two ``clk`` edges after ``rst_n`` rises. Its output is
the synchronous reset of the top, and registered once it is the ``rst_n`` of
the slices. Each port group (engine 0, engine 1 and the link) has a
synchronizer of its own, which releases three edges after ``rst_n`` rises,
and its own copy of the flag that the tag sweep has ended. Together they
gate the valid and ready outputs of the group, so these fall with ``rst_n``
without waiting for a clock edge. They drive nothing else, so that no gate
net has to reach both ends of the south edge within the output budget.
``wake`` is high and all clock gates are forced open while the reset is
asserted, so the synchronous resets act.

The link partner resets its CXL.cache state for this block together with
``rst_n``. Lines owned are lost without writeback, and outstanding RdOwn,
DirtyEvict and snoops are abandoned on both sides. Host software flushes the
cache before a planned reset.

After release each slice sweeps its 64 tag rows to invalid. The ports open
when all four slices report ``stat_init_done`` and the top has finished its
initialization. They open exactly 69 ``clk`` cycles after ``rst_n`` rises
(Heron-PXC interface specification, section 2.1), and ``STATUS.init_done``
then reads 1. A core reset does not reset the ``clk_csr`` side of the
register port, but a synchronizer of ``rst_n`` on ``clk_csr`` holds its
acknowledge synchronizer in reset and blocks the acknowledge until two
``clk_csr`` edges after ``rst_n`` rises. An access in progress when the core
is reset is therefore carried out by the core after its reset, and an
acknowledge already in flight is dropped. A read then returns the value at reset, and a write
is in effect once it is acknowledged.

6.2 Register port reset
-----------------------

``rst_csr_n`` passes through a synchronizer of its own on ``clk_csr`` and resets
only the ``clk_csr`` side of the register handshake. ``csr_ack`` is low while
it is asserted. An access cut by it is dropped, and a write then takes effect
once or not at all. The core keeps running and keeps its register values.

6.3 Ports during and after reset
--------------------------------

The behaviour of each port group around either reset is given in the following
table. An access offered in the first cycle after either reset ends is held by
its handshake until the port is ready, then carried out once.

========================  =======================  ==========================  ========================
Port group                During ``rst_n``         After ``rst_n``, before     During ``rst_csr_n``
                                                   ``init_done``
========================  =======================  ==========================  ========================
engine request ready      low, asynchronously      low                         unaffected
engine response valid     low, asynchronously      low                         unaffected
D2H valid, H2D ready      low, asynchronously      low                         unaffected
``csr_ack``               access waits for core    access completes            low, access dropped
========================  =======================  ==========================  ========================

7 Memories
==========

The memories are the fakeram macros of the kit, each used only through a
wrapper that owns its enable. They are listed in the following table. The
power figures are the power while enabled, counted for each enabled cycle.

========  ===============  ===============  ======  ==========  =========================================
Wrapper   Macro            Size (um)        Copies  Power       Enabled on
========  ===============  ===============  ======  ==========  =========================================
mem_tag   fakeram7_64x28   14.63 x 6.00     16      0.8 mW      lookup, fill, eviction and snoop state
                                                                change, reset sweep
mem_data  fakeram_256x64   16.72 x 42.00    36      3.0 mW      word and check-byte SRAM of a hit, all
                                                                nine on fill, victim read and snoop read
mem_line  fakeram7_64x256  33.25 x 46.80    2       5.0 mW      both together, for one line a cycle
========  ===============  ===============  ======  ==========  =========================================

Each slice holds 4 tag SRAMs and 9 data SRAMs, and the top holds the two line
SRAMs, so 54 macros are placed. The enables of each slice operation are
given in the following table.

=========================  ===========================  =====================
Operation                  Data SRAMs enabled           Tag SRAMs enabled
=========================  ===========================  =====================
atomic hit                 2 at its read edge, the      4 at lookup
                           same 2 at its write edge
same-word follower         2 at its write edge only     4 at lookup
fill                       9, write                     1, write
victim read, snoop read    9, read                      1, state write
victim choice, drop        none                         1, state write
idle                       none                         none
=========================  ===========================  =====================

The kit ships LEF and typical-only Liberty for the three macros (218 ps clock
to output, 50 ps setup and hold) and no usable simulation model. Timing
figures on SRAM paths are therefore estimates. The constraints derate the
SRAM views by 10% to cover the missing corners, and the project writes a
simulation model of each macro. At FF the SRAM inputs need about
63 ps of hold against 35 to 45 ps of clock to output at the launching flops,
so each SRAM pin edge is given room for hold buffers.

8 Clocking and scan
===================

8.1 Clocks
----------

The clocks are listed in the following table.

=============  ===========  ===========  ===========================================
Clock          Functional   Scan shift   Domain
=============  ===========  ===========  ===========================================
``clk``        1.0 GHz      100 MHz      core, both levels
``clk_csr``    100 MHz      100 MHz      register port side of the handshake only
=============  ===========  ===========  ===========================================

``clk_csr`` is asynchronous to ``clk``. The request and acknowledge of the
handshake cross through two-stage synchronizers. The address, write flag and
data are held stable across the crossing and are qualified by the
synchronized request or acknowledge, so they carry no synchronizer. These
crossings are constrained by a maximum delay with no hold check, and no
other path is excepted between the clocks.

The payload registers are loaded at the ``clk_csr`` edge that raises the
request. The first synchronizer stage can take the request at the next
``clk`` edge and the second stage one edge later, and the core carries out
the access at the edge after that, so the payload has at least two core
periods. The paths from ``clk_csr`` into ``clk`` are bounded at 1,000 ps
without clock latency, which leaves the other period for the difference
between the latencies of the two clock trees and for setup. The paths from
``clk`` into ``clk_csr`` are bounded at one register port period, 10,000 ps,
because the read data is taken about two ``clk_csr`` cycles after the
acknowledge rises.

8.2 Clock gates
---------------

Each clock gate is the ICG cell of the kit behind one wrapper, with its test
enable on ``scan_en``. Its enable is forced on while the reset of its domain
is asserted, because the SDFH scan flops have no reset pin and the
synchronous resets need clock edges.

Each slice has one root gate. It opens on ``wake``, on any work inside the
slice (a stage valid, a write still to come, a queued replay, a waiting fill,
pull or snoop, a non-empty response FIFO or input buffer, a held ``wb_``
line, the tag sweep) and during reset. The only flop on the ungated slice
clock registers ``rst_n``. Below the root gate, branch gates enabled by their
load enables cover the wide register groups (input buffer, pending entries,
fill input register, ``wb_`` output register and pipeline data registers).
In the top, branch gates cover the crossbar registers, the fill and writeback
registers, the tracker and row entries, the response buffers and the link
data registers. At least 90% of the flops of each level sit behind a gate.

A gate's enable is timed against the gate's own clock pin, which is earlier
than the registers below it by their subtree, so no late signal enters an
enable. Where a valid arrives late, from an input port or from a slice's
response outputs, the gate opens on the registered part of the load
condition (the register is free, or the port is open) and the valid selects
the register's data. The main register of each engine request buffer has no
gate, since no registered term bounds its load, and runs on the free clock.

``wake`` is the one slice input that is not registered. It drives the enable
of the root gate, whose clock pin is earlier than the slice leaves by the
gated subtree, while its boundary budget counts from the leaves. The top
takes 300 ps of the period for ``wake``, against 440 ps for every other
boundary input, and the ``wake`` path in the slice holds only a port buffer
and the last OR gate of the enable: the internal work terms are combined apart from it (a kept net,
``work_any``), and the gated subtree below the root gate must stay under
about 400 ps at SS. The root gate is sized up in the flow for the same
reason.

8.3 Clock tree and boundary skew
--------------------------------

``clk`` enters on the north edge, and its trunk comes down the channel between
slices 1 and 2 to the strip, then runs east and west along the strip. Each
slice takes ``clk`` on its south edge from the strip. The top tree balances
the strip registers to the leaf latency of the slices, which carry their trees
inside them.

Each path across the slice boundary runs from a flop on one side to a flop
on the other in one period. The slice constraints give each boundary input
and output 440 ps, which is half the period less a 60 ps allowance for the
skew left between the strip registers and the slice leaves. Flat timing
across the hierarchy checks the real paths, setup at SS and hold at FF.

8.4 Scan
--------

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` passes the
raw reset pins through the reset synchronizers, so the tester controls the
resets directly. All flops but the reset synchronizers are SDFH scan
flops with a synchronous reset.

The 116 chains are numbered as the following table gives. No chain holds
more than 400 flops. The counts follow from the synthesized flop counts
(section 10.10) and are set in the package (``TOP_SCAN_CHAINS``,
``SLICE_SCAN_CHAINS``).

==============  =============================  =======
Chains          Owner                          Count
==============  =============================  =======
0-35            top                            36
36+20s to       slice ``s`` (s = 0 to 3)       20 each
36+20s+19
==============  =============================  =======

9 Floorplan
===========

9.1 Top level
-------------

The top outline is planned at 482 um by 300 um and grows only when the
hardened slices no longer fit in it. The outline of the placed top is given
in the run record Top placement. The four slices stand in a row along the
north edge, 10 um apart, each with all of its pins on its south edge facing a
datapath strip 110 um high along the south edge. All engine and CXL.cache
pins are on the south edge, interleaved by byte in the pin order of the fabric
neighbour, which the pin file fixes at RTL freeze. ``clk``, ``clk_csr``,
``rst_n``, ``rst_csr_n``, the register port and the scan ports are on the
north edge, over the three channels between the slices. Their nets would
otherwise cross the slices, where the top has only M7 for signals. Each port
register stands within about 20 um of its pin.

The strip is laid out in byte lanes under the pins. The eight lanes of each
64-bit word are adjacent, so each ECC encoder and decoder sits over its
lanes. The request broadcast, the fill bus and the writeback merge chain each
run once along the strip and not once for each slice. The tracker and the
snoop dispatch sit in the middle of the strip. The two line SRAMs stand apart,
each under the lanes of its half of the line, so that their blockages do not
share one vertical cut (section 10.4).

The strip's cells cover about a tenth of the area that the slices and line
SRAMs leave free. They are spread over the whole strip at a placement
density of 0.25, because a denser placement packs them under the slices'
pins and the strip's wires then overflow there. The row of the slices, with
its channels and the band north of it, takes no cells during global
placement, since no horizontal layer crosses a slice.

9.2 Slice
---------

The slice outline is planned at 108 um by 180 um. The floorplan script keeps
the height of four word SRAMs and a band for the request logic, and sets the
width from a fixed standard-cell area at the 54% utilization target. That
area (6,263 um2) is the routed slice's of run 18, fixed at RTL freeze,
because scan, the clock tree and hold repair add about a third to the
synthesized area. The width never falls below that of three word SRAMs,
two tag SRAMs and the gap between the tag stacks. The
outline and utilization of the placed slice are given in the run record
Slice placement, runs 1 to 3.

The eight word SRAMs stand in two columns of four on the west and east edges, mirrored so that their pins face a central logic
column of about 70 um. The check-byte SRAM is placed at the top of that
column and the four tag SRAMs near the bottom, next to the request pins.
Requests enter at the bottom, the tag pipeline is nearest them, and the word
ECC and the ALU sit in the middle of the column within about 100 um of each
word SRAM. The halo at each SRAM pin edge leaves room for about five hold
buffers. All slice pins are on the south edge on M3 and M5.

A channel between macros, or between a macro and the core edge, that holds
no standard cells is at most 12 um wide on both levels.

9.3 Layers, power grid and bumps
--------------------------------

The routing and power layers are assigned as the following table gives.

=======  ===============================  ==========================================
Level    Signal layers                    Power
=======  ===============================  ==========================================
slice    M1 to M6                         M1 and M2 rails, M5 and M6 straps, supply
                                          pins on the M6 straps
top      M1 to M7                         M7 straps over the slices, M8 and M9
                                          meshes fed from the bumps
=======  ===============================  ==========================================

Bump sites lie on a 50 um grid over the block, with VDD and VSS on alternate
sites in a checkerboard and a 16 um pad on each. The outline holds 77
sites, 39 for VDD and 38 for VSS. The IR analysis feeds each rail at points on the M9 straps under its
pads.

10 Budgets and derivations
==========================

10.1 Planned sizes
------------------

The planned sizes are given in the following table. Utilization is
standard-cell and macro area over core area in the routed database, without
fill and decap cells. Cell, flop and standard-cell area figures are the
estimates of the plan. Synthesis has since put both levels above them, and
the measured counts are given in the run record Trial synthesis and the
measured utilization in the run records of the placements. The derivations
below keep the planned figures.

======================================  ============  ==================
Figure                                  Slice         Top
======================================  ============  ==================
cells (estimate)                        24,000        17,000
flops (estimate)                        5,400         9,000
macro area                              6,671 um2     3,112 um2
standard-cell area after repair (est.)  3,900 um2     4,500 um2
utilization                             54%           follows the outline
scan chains of at most 400 flops        20            36, and 80 passed on
======================================  ============  ==================

Trial synthesis moved the top's planned size to 51,000 cells, and the
specification's ceiling on the top's cells is twice that, 102,000.

10.2 Slice outline
------------------

The nine data SRAMs take 9 x 16.72 x 42 = 6,320 um2 and the four tag SRAMs
4 x 14.63 x 6 = 351 um2, so the macro area is 6,671 um2. With 3,900 um2 of
standard cells at 54% utilization the core needs
(6,671 + 3,900) / 0.54 = 19,576 um2.

The width follows from the macro columns. Two columns of word SRAMs take
2 x 16.72 = 33.4 um, and the central column takes the remaining 74.6 um of a
108 um outline. The height follows from four stacked word SRAMs of 42 um,
168 um in all, with 12 um left for halos. The outline of 108 um by 180 um
gives 19,440 um2 and a utilization of 54.4%. The floorplan script sets the
width again from the routed standard-cell area (section 9.2).

10.3 Top outline
----------------

Four slices of 108 um with three 10 um gaps take 462 um, and 10 um margins at
the east and west edges give 482 um. The slice row of 180 um, the strip of
110 um and a 10 um margin at the north edge give 300 um. The ratio is
482 / 300 = 1.61, against the required 1.6:1. A wider slice widens the top
by four times the difference. The two line SRAMs take 2 x 33.25 x 46.8 =
3,112 um2.

The strip is sized by its wiring and not by its cells. Its 53,020 um2 were
planned to hold about 7,600 um2 of standard cells and SRAMs, which gives an
estimated top utilization of about 59% with the slices counted as macros.

The south edge carries 532 engine pins and 1,212 CXL.cache pins, 1,744 in
all, at an average pitch of 276 nm. On M5 alone they would take about one
track in six.

10.4 Strip height
-----------------

Outside the slices the top can route horizontally only on M2, M4 and M6. The
track pitches of the tech LEF and the track settings of the platform are
given in the following table, with the tracks that a 110 um strip offers.

=====  ===================================  ==============  ====================
Layer  Horizontal track pitch               Tracks per um   Tracks in 110 um
=====  ===================================  ==============  ====================
M2     7 tracks in each 270 nm row          25.9            2,850
M4     48 nm                                20.8            2,290
M6     64 nm                                15.6            1,720
=====  ===================================  ==============  ====================

About 1,700 wires run along the strip (request broadcast, responses, fill
bus and writeback chain), of which the fill bus and the writeback chain take
620 and 619. Beside the line SRAMs the count rises past 2,200. These counts
are estimates from the bus widths. M2 is left to the local wiring of the
strip cells and is not counted for wires that run the length of the strip.

An SRAM 46.8 um high blocks M1 to M4 over its height, so a vertical cut
through a line SRAM in a strip of height h offers
h / 0.064 + (h - 46.8) / 0.048 tracks on M6 and M4. The strip height is
chosen so that this cut uses no more than about three quarters of its tracks:

- h = 85 um gives 2,124 tracks, fewer than the 2,200 wires
- h = 107 um gives the 2,933 tracks that three-quarter use needs
- h = 110 um gives 3,035 tracks, 72% used beside a line SRAM, and 4,010
  tracks, 42% used, elsewhere

If both line SRAMs shared one cut, M4 would be blocked over 93.6 um and the
cut would offer 2,060 tracks, fewer than the wires. The SRAMs therefore stand
apart. Global routing of the top checks these estimates.

10.5 Latency and throughput
---------------------------

The response of an uncontended hit is valid at the port at E11, 11 cycles
after acceptance, which leaves one cycle of the 12-cycle bound.

An op reads at L+1 and writes at L+6, five edges apart. A slice that launches
one op every other cycle on edges of one parity therefore reads on one parity
and writes on the other, and its single-port SRAMs do not see a read and a
write at one edge. Each slice takes one hit every other cycle, and two ports
spread over four slices give two hits a cycle. A linear address stream does
not keep each slice on one parity, so the measured pattern is fixed. Port 0
alternates between lines of slices 0 and 1 and port 1 between lines of
slices 2 and 3, each op to another word.

A run of ops from one port to one word completes one a cycle, because each
follower takes its operand from the op one ahead and skips the read.

10.6 Link rate
--------------

One 64-byte line a cycle at 1.0 GHz is 64 GB/s. A x16 link at 32 GT/s carries
16 x 32 Gb/s = 512 Gb/s, which is 64 GB/s in each direction. The fill bus,
the writeback path and the cut-through of the line buffer each move one line
a cycle, so the data paths keep up with the link in both directions at once.
Miss traffic reaches at most half of that rate, because each line costs two
requests (section 10.7).

10.7 Full-load line rate
------------------------

In the full-load phase (section 11.2) every request misses and every miss
evicts a Modified victim, so each fill on H2D data is matched by a pulled
victim on D2H data. The resources that a miss uses are listed in the
following table, with the rate that each allows in lines per 1,000 cycles.
Four of them are used twice for each miss, so the rate cannot exceed 500
lines per 1,000 cycles in each direction.

==========================  ======================  ===============================  =====
Resource                    Capacity                Use for each miss                Bound
==========================  ======================  ===============================  =====
D2H request channel         one request a cycle     RdOwn and DirtyEvict             500
H2D response channel        one message a cycle     GO and GO_WritePull              500
tracker allocation          one request a cycle     the RdOwn and DirtyEvict cycles  500
line buffer                 one access a cycle      fill row write and read          500
H2D data, D2H data, fill    one line a cycle        one line                         1,000
bus
data SRAM slots of a slice  one slot in two cycles  victim read and fill write       1,000
miss tables                 four entries a slice    each held 24 cycles at least     667
==========================  ======================  ===============================  =====

The line buffer is used twice because the host answers a RdOwn while its
victim is still in the way. The data then cannot cut through to the fill
bus, so it is written to its fill row and read back once the victim has
been pulled.

A miss table entry is held from the S2 decision of its miss to the slot
that writes its fill. The steps of that turnaround are given in the
following table, with the least count and the mean over the full-load phase
of the workload run (run record Full-load line rate).

===============================================  ======  =====
Step                                             Least   Mean
===============================================  ======  =====
S2 decision to RdOwn on the pins                 6       7.0
RdOwn to DirtyEvict on the pins                  1       1.0
DirtyEvict to the pull at the slice              5       5.0
pull to the victim read slot                     1       2.5
victim read to the victim's release              6       6.1
release to the fill row read                     1       6.5
fill row read to the fill at the slice           2       2.0
fill at the slice to the fill write slot         2       2.3
total                                            24      32.4
===============================================  ======  =====

A rate of R lines per 1,000 cycles gives each slice R / 4 misses, so with a
mean turnaround of T cycles its four entries allow at most 16,000 / T. The
24-cycle path alone would allow 667, above the 500 bound. At full load an
entry waits 8.4 cycles more, 5.5 of them for its fill row read, because
newly arrived data takes the line buffer in 43% of cycles and a slice
takes one fill at a time. At T = 32.4 the tables allow at most 494. They
hold 13.9 of their 16 entries on average and are full in half of all
cycles, which gives 13.9 x 1,000 / 32.4 = 429. A miss that finds its table
full waits in the pending queue, the pending queues fill, and the crossbar
then holds the engine ports for want of a request credit.

The sustained rate at full load is therefore 429 lines per 1,000 cycles in
each direction, 43% of the link's line rate. It is limited by the miss
tables, the 16 RdOwn of the tracker shared four to a slice, against the
turnaround of 32.4 cycles. The D2H request channel and the line buffer are
86% busy at that rate. The host model answers every request on the edge
after it takes it, which is the shortest turnaround that it has, and a later
answer does not bring the rate near the 500 bound. A higher rate needs more
miss table entries for each slice or a shorter fill path. The rate holds for
the address pattern of the full-load phase. Misses spread over the slices at
random reach less, because a port then waits on the request credits of one
slice.

10.8 SRAM power
---------------

SRAM power is counted at the stated power while enabled, times the enabled
fraction in the power window, with the fraction of the busiest copy applied
to all copies. All SRAM power figures are estimates, because they rest on the
stated figures and the typical-only views.

From the tables of section 7, an atomic hit costs four data SRAM enables and
four tag SRAM enables, 4 x 3.0 + 4 x 0.8 = 15.2 pJ at 1.0 GHz. A slice
taking one hit every other cycle spends 7.6 mW on SRAMs, and the spread
pattern with four slices spends 30.4 mW. A miss with a Modified victim costs
22 data SRAM enables (fill, victim read, and the replayed hit), about 11 tag
SRAM enables and up to two line buffer accesses, 75 to 85 pJ.
At the 429 lines per 1,000 cycles of the full-load phase (section 10.7)
that is about 34 mW. Idle spends nothing.

10.9 IR drop
------------

Static IR drop may reach 3% of the supply on each rail at 1.25 times full
load. The drops of the two levels add, so the limit is shared as 2.4% for the
top and 0.6% for the slice. The larger share goes to the top, which carries
the current of all four slices from the bumps. Static drop scales with
current, so at the full-load workload that sign-off simulates the limits are
2.4 / 1.25 = 1.92% for the top and 0.6 / 1.25 = 0.48% for the slice. The
power window is the full-load phase of the workload run. That phase carries
429 lines per 1,000 cycles in each direction (section 10.7), so the link is
not at its line rate during the window. The IR figure rests on the stated
SRAM power and is an estimate.

10.10 Scan chains
-----------------

The plan's estimates (5,400 flops a slice, 9,000 at the top) gave 14 and 24
chains. The trial synthesis gave 7,160 flops a slice and 11,294 at the top,
which need 17.9 and 28.2 chains of 400. The slice takes 20 chains (room for
8,000 flops) and the top 36 of its own (room for 14,400), which leaves room
for the registers that the last timing changes add before RTL freeze. The
four slices pass 80 chains through the top, so the block has 116 scan inputs
and outputs. The chains of the ``clk_csr`` domain are separate from those of
``clk``.

11 Targets and verification
===========================

11.1 Targets
------------

The targets of the block are listed in the following table, with the check
or run that measures them. Timing is taken at SS, 0.63 V, 100 C with 5% OCV,
and hold at FF as well. Power is taken at TT with testbench activity. The
measured figures are in the README and the run records.

=======================================  ===========================================  =================================
Target                                   Limit                                        Measured by
=======================================  ===========================================  =================================
setup and hold, both levels              no violation, uncertainty 30 ps and 8 ps     sign-off timing, flat timing
port budgets                             Heron-PXC integration notes, section 5       sign-off timing
atomic hit latency                       at most 12 cycles                            bench run workload
spread hits                              at least 2,000 per 1,000 cycles              bench run workload
same-word hits                           at least 1,000 per 1,000 cycles              bench run workload
SLVT cells                               at most 32% of cells                         project script
slice utilization                        54%                                          floorplan check
channels without cells                   at most 12 um                                floorplan check
idle standard-cell power                 at most 15% of full load                     project power script
quarter-load standard-cell power         at most 40% of full load                     project power script
flops behind clock gates                 at least 90%                                 project script
data SRAMs enabled                       at most 2 for each hit, none while idle      project script, slice assertions
static IR drop                           1.92% top, 0.48% slice at full load          sign-off IR
scan chains                              at most 400 flops                            scan shift simulation
=======================================  ===========================================  =================================

11.2 Testbench runs
-------------------

One self-checking top-level testbench, written from the Heron-PXC interface
specification, tests both levels. Its runs are named as the following table
gives.

==============  ===========================================================================
Run             Covers
==============  ===========================================================================
workload        latency, spread and same-word throughput, then full-load, quarter-load and
                idle phases for power, with the link rates of the full-load phase
basic           every opcode and status, hit and miss
order           same-word order of one port, two ports on one word
backpressure    engine responses held, two slices answering one port, D2H and H2D stalls
snoop           every row of the snoop table, snoops against runs, fills and evictions
evict           pull and fill in both orders, GO and data in both orders, drop, no eligible way,
                four ways of one set in every slice, four pulls held and sent back to back,
                pulled lines held at the D2H data pins
errors          poison, injected single and double errors, GO-I, GO-Err and ``goerr``
pending         more misses to one slice than the pending queue holds, slot waits
reset_core      ``rst_n`` alone in mid-traffic and over register accesses, access in the first
                cycle after it
reset_csr       ``rst_csr_n`` alone in mid-access, access in the first cycle after it
registers       every register and counter, a full tracker
random          random traffic, delays, back-pressure and snoops against the reference model
==============  ===========================================================================

The full-load phase has both engine ports offering an atomic every cycle to
consecutive lines from address 0x10000 upwards, port 0 to the even lines and
port 1 to the odd ones, so that each port alternates between two slices.
Each request misses in a warm cache and evicts a Modified victim, and the
host model answers each request on the edge after it takes it. The run
fails if the RdOwn and DirtyEvict counts of the window differ by more than
the one pair that its end can split. Quarter load starts once the full-load
misses have drained and offers a quarter of the rate that full load carried,
and idle runs the clock with no traffic.

Each counterexample of the protocol models is a case of one run. The snoop
run holds the snoop behind its GO and the replay after a snoop. The evict
run holds the victim behind hits in flight, the fill after the
last-written-row register, the held snoop that meets a pull and the RdOwn
behind an open DirtyEvict.

11.3 Protocol models
--------------------

The coherence and replay rules are checked by two Murphi models at the
smallest size at which requests collide (two lines in one set of one slice,
one snoop). The committed runs have three atomics in the message model and
four in the pipeline model. The models precede the RTL of the tracker, snoop
dispatch, pending queue and slice control. The message model covers the
CXL.cache messages between the block and the host, and treats a message that
a state does not expect as an error. The pipeline
model covers the slice pipeline cycle by cycle with the tables of section 3
and only the stated stalls and bypasses. Both check ownership, data, order
and deadlock. The record Heron-PXC protocol models gives what each model
leaves out, the states reached and each counterexample, and each
counterexample becomes a case of the testbench.

Four rules of this specification come from the models. The host sends no
snoop ahead of an earlier GO of the same line, and a held snoop repeats its
lookup when released (section 4.4). No RdOwn is sent while a DirtyEvict of
its line is open (section 4.2). The last-written-row register is selected
only for an op two stages behind an op of the same line (section 3.3). The
faults that these rules remove are listed in the Heron-PXC design review.

11.4 Estimates and measurements
-------------------------------

The figures of this document fall into the classes of the following table.

==========================================  =================================================
Figure                                      Status
==========================================  =================================================
cell, flop and standard-cell area counts    estimate, measured in the run record Trial
                                            synthesis
utilization and slack                       measured at placement, run records only
slice outline                               planned, set by the floorplan script from the
                                            synthesized area
strip wire counts                           estimate, checked by global routing of the top
latency and throughput                      measured by the workload run
standard-cell power in each phase           measured at TT with workload activity
SRAM power                                  estimate, rests on stated figures
SRAM timing and hold margins                estimate, rests on typical-only views
IR drop                                     measured by sign-off, estimate in its SRAM share
==========================================  =================================================
