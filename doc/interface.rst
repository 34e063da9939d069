..
   ===========================================================================
   interface.rst
   Ports, registers and ordering rules of Heron-PXC
   ===========================================================================

==================================
Heron-PXC interface specification
==================================

1 Overview
==========

Heron-PXC executes 64-bit atomic operations for two engines on lines that it
owns, and gains and gives up ownership of those lines over six CXL.cache
channels. It holds 64 KB in four slices. Every line that it holds is held in
the Modified state. This document gives everything that is seen at the pins
and registers, with the outcome wherever two requests can meet on one address
or resource. The testbench and the reference model are written from it.

2 Clocks and resets
===================

The block has two clocks and two active-low resets, listed in the following
table.

=============  =========  ===================================================
Port           Clock      Function
=============  =========  ===================================================
``clk``        --         core clock, 1.0 GHz (100 MHz in scan shift)
``clk_csr``    --         register port clock, 100 MHz, asynchronous to ``clk``
``rst_n``      async      core reset, asserted asynchronously
``rst_csr_n``  async      register port reset, asserted asynchronously
=============  =========  ===================================================

``clk_csr`` may be stopped once ``rst_csr_n`` has been released with the
clock running. The core then runs on with its register values, which are
those of section 6 at reset until a write changes them.

2.1 Core reset
--------------

``rst_n`` resets the core, its slices and the CXL.cache agent. The link
partner resets its CXL.cache state for this block with it, so every line owned
is lost without writeback, and every outstanding RdOwn, DirtyEvict and snoop
is abandoned by both sides. Host software flushes the cache before a planned
reset.

While ``rst_n`` is low, and from its rising edge until the tag sweep has
ended, every valid and ready output of the engine and CXL.cache ports is low.
These outputs fall with ``rst_n`` without waiting for a clock edge. The tag
sweep writes every tag row to invalid and takes 64 cycles after the reset
synchronizer releases, which is two ``clk`` edges after ``rst_n`` rises.
``eng0_req_ready`` and ``eng1_req_ready`` rise exactly 69 ``clk`` cycles after
``rst_n`` rises, and ``STATUS.init_done`` reads 1 from then on. With
``test_mode`` high the synchronizers are passed by, and the readies rise 67
cycles after ``rst_n`` rises.

A core reset does not disturb the register port. ``csr_ack`` never rises
while ``rst_n`` is low, and an access in progress is acknowledged only after
the reset ends. A read then returns the value of section 6 at reset, and a
write is in effect once it is acknowledged.

2.2 Register port reset
-----------------------

``rst_csr_n`` resets only the ``clk_csr`` side of the register handshake.
``csr_ack`` is low while it is asserted. An access cut by it is dropped, and
a write then takes effect either once or not at all. The core keeps running
and keeps its register values.

3 Engine ports
==============

3.1 Signals
-----------

Each engine has a request port and a response port, both valid/ready. A
transfer takes place on a rising edge of ``clk`` at which valid and ready are
both high. The signals are listed in the following table, for engine 0
(``eng1_`` is the same).

======================  ===  =====  ==============================================
Port                    Dir  Width  Function
======================  ===  =====  ==============================================
``eng0_req_valid``      in   1      request valid
``eng0_req_ready``      out  1      request accepted on this edge if valid
``eng0_req_addr``       in   40     byte address; bits 2:0 are ignored
``eng0_req_op``         in   4      operation, table in 3.2
``eng0_req_opa``        in   64     first operand
``eng0_req_opb``        in   64     second operand (compare-swap only)
``eng0_req_tag``        in   12     returned with the response
``eng0_rsp_valid``      out  1      response valid
``eng0_rsp_ready``      in   1      response taken on this edge if valid
``eng0_rsp_data``       out  64     word before the operation
``eng0_rsp_tag``        out  12     tag of the request
``eng0_rsp_status``     out  2      outcome, table in 3.3
======================  ===  =====  ==============================================

A request that is offered must stay unchanged until it is accepted. A response
that is offered stays unchanged until it is taken. ``eng0_req_ready`` may be
high while valid is low. The engine may hold ``rsp_ready`` low for any time,
and the block then stops taking requests once its buffers are full, without
losing or repeating a response. Each slice returns the responses of both
ports in order through shared buffers, so a response that waits for a port
held not ready also holds back the responses of the other port behind it.
The two ports are not independent.

3.2 Operations
--------------

Every operation works on the aligned 64-bit word at ``addr[39:3]`` and returns
the word as it was before. The operations are listed in the following table,
where ``old`` is the stored word and ``new`` the word written.

=====  ========  ============================================================
op     Name      new
=====  ========  ============================================================
0      FADD      ``old + opa``, modulo 2\ :sup:`64`
1      AND       ``old & opa``
2      OR        ``old | opa``
3      XOR       ``old ^ opa``
4      SWAP      ``opa``
5      CAS       ``opb`` if ``old == opa``, else ``old`` (no write)
6      SMIN      the smaller of ``old`` and ``opa`` as signed numbers
7      SMAX      the larger of ``old`` and ``opa`` as signed numbers
8      UMIN      the smaller of ``old`` and ``opa`` as unsigned numbers
9      UMAX      the larger of ``old`` and ``opa`` as unsigned numbers
10-15  reserved  nothing is written
=====  ========  ============================================================

3.3 Status
----------

The status of a response takes the values in the following table.

======  ==============  =====================================================
status  Name            Meaning
======  ==============  =====================================================
0       OK              the operation was carried out
1       CAS_FAIL        compare-swap found ``old != opa``, nothing written
2       DATA_ERR        the word was unusable, nothing written
3       ILLEGAL         reserved opcode, nothing written
======  ==============  =====================================================

DATA_ERR is returned when the stored word has an uncorrectable ECC error, when
the line was filled with poisoned data, and when the host answered the line's
RdOwn with GO-I, GO-Err or data with ``goerr`` set. ``rsp_data`` is then all
zeros. With ILLEGAL and CAS_FAIL, ``rsp_data`` is the stored word. A word with
a single-bit error is corrected before use when ``CONTROL.ecc_correct`` is 1,
and the corrected word is written back by any operation that writes. With
``ecc_correct`` at 0 a single-bit error is reported as DATA_ERR. A reserved
opcode on a word that is unusable in any of these ways returns DATA_ERR.

3.4 Ordering
------------

Each request gets exactly one response. The following rules give the order.

- Requests of one port to one word are carried out in the order in which they
  were accepted, and their responses leave in that order.
- Requests of the two ports to one word are each carried out atomically, in an
  order that is free. The responses show the order that was taken.
- Responses to requests on different lines may leave in any order. The tag
  identifies them.

3.5 Performance
---------------

The figures below hold for a warm cache with both ports' responses taken at
once. A hit is an operation on a line held in the Modified state that no fill,
eviction or snoop is working on.

- An uncontended hit has its response valid at the port 11 cycles after the
  edge that accepted it.
- A run of requests from one port to one word completes one per cycle.
- Hits spread over the four slices complete two per cycle, when port 0
  alternates between lines of slices 0 and 1 and port 1 between lines of
  slices 2 and 3.

3.6 Addressing
--------------

The slice of a line is ``addr[7:6]`` exclusive-ORed with ``addr[15:14]``,
``addr[23:22]``, ``addr[31:30]`` and ``addr[39:38]``. Within a slice, the set is
``addr[13:8]`` and the tag ``addr[39:14]``. A slice has 64 sets of 4 ways.

3.7 Word ECC
------------

Each stored word carries a check byte of a (72,64) SEC-DED code. Check bit
``r`` is the exclusive OR of the data bits whose column has bit ``r`` set. The
columns of the data bits are given in the following table, where the column of
data bit ``b + k`` stands in row ``b`` under ``+k``. Check bit ``r`` has the
column with only bit ``r`` set.

==========  ====  ====  ====  ====  ====  ====  ====  ====
Data bits   +0    +1    +2    +3    +4    +5    +6    +7
==========  ====  ====  ====  ====  ====  ====  ====  ====
0-7         0x07  0x0B  0x13  0x23  0x43  0x83  0x0D  0x15
8-15        0x25  0x45  0x85  0x19  0x29  0x49  0x89  0x31
16-23       0x51  0x91  0x61  0xA1  0xC1  0x0E  0x16  0x26
24-31       0x46  0x86  0x1A  0x2A  0x4A  0x8A  0x32  0x52
32-39       0x92  0x62  0xA2  0xC2  0x1C  0x2C  0x4C  0x8C
40-47       0x34  0x54  0x94  0x64  0xA4  0xC4  0x38  0x58
48-55       0x98  0x68  0xA8  0xC8  0x70  0xB0  0xD0  0xE0
56-63       0x1F  0x3E  0x7C  0xF8  0xF1  0xE3  0xC7  0x8F
==========  ====  ====  ====  ====  ====  ====  ====  ====

The syndrome of a read is the stored check byte XORed with the check byte
encoded from the stored data. A syndrome equal to a column is a single-bit
error in that bit, and every other nonzero syndrome is uncorrectable. An
``ERR_INJECT`` mask equal to the column of data bit ``i`` therefore makes the
next read of each word of the filled line correct bit ``i``, so the word is
returned with that bit inverted, with status OK while ``ecc_correct`` is 1.
A line sent on D2H data has every word with a single-bit error corrected in
the same way, whatever the value of ``ecc_correct``. Poisoned data is stored
with check bits 0 and 1 inverted, which no column matches.

4 CXL.cache channels
====================

4.1 Signals
-----------

The six channels are valid/ready, like the engine ports, with the fields in
the following table. The block drives the D2H channels and the ready of the
H2D channels.

============  ===  =====================================================================
Channel       Dir  Fields besides ``valid`` and ``ready``
============  ===  =====================================================================
D2H request   out  ``opcode[4:0]``, ``addr[39:6]``, ``cqid[11:0]``, ``nt``
D2H response  out  ``opcode[4:0]``, ``uqid[11:0]``
D2H data      out  ``uqid[11:0]``, ``data[511:0]``, ``poison``, ``bogus``
H2D request   in   ``opcode[2:0]``, ``addr[39:6]``, ``uqid[11:0]``
H2D response  in   ``opcode[3:0]``, ``rspdata[11:0]``, ``rsppre[1:0]``, ``cqid[11:0]``
H2D data      in   ``cqid[11:0]``, ``data[511:0]``, ``poison``, ``goerr``
============  ===  =====================================================================

Each data message carries a whole line of 64 bytes, byte ``k`` on
``data[8k+7:8k]``. Word ``w`` of the line is ``data[64w+63:64w]``.

4.2 Encodings
-------------

The block uses the opcodes in the following table and no others. The values
follow the CXL.cache channel tables.

============  =================  =====  ============================================
Channel       Name               Value  Use
============  =================  =====  ============================================
D2H request   RdOwn              0x02   gain ownership of a missed line
D2H request   DirtyEvict         0x0A   give up a Modified victim
D2H response  RspIHitI           0x04   snoop found no owned line
D2H response  RspIFwdM           0x0F   snoop took the Modified line, data follows
H2D request   SnpData            1      snoop, handled as SnpInv
H2D request   SnpInv             2      snoop
H2D request   SnpCur             3      snoop, handled as SnpInv
H2D response  GO                 0x4    grant for a RdOwn, state in ``rspdata[3:0]``
H2D response  GO_WritePull       0x5    pull for a DirtyEvict, UQID in ``rspdata``
H2D response  GO_WritePull_Drop  0x8    DirtyEvict dropped, no data is sent
============  =================  =====  ============================================

A GO carries the granted state in ``rspdata[3:0]``: Modified (0x6) and
Exclusive (0x2) grant ownership, Invalid (0x3) and Error (0x4) refuse it.
``rsppre`` is ignored. ``nt`` is always 0.

4.3 CQID and UQID
-----------------

The block numbers its D2H requests by CQID as the following table shows.

===========  ============================================================
CQID         Use
===========  ============================================================
0 to 15      RdOwn, one for each entry of the ownership tracker
16 to 55     DirtyEvict, one for each writeback row of the line buffer
56 to 4095   not used
===========  ============================================================

D2H data for a DirtyEvict carries the UQID that its GO_WritePull gave in
``rspdata``. D2H response and data for a snoop carry the snoop's UQID.

4.4 Miss
--------

A request that misses is held, and the block sends RdOwn for its line. The
way is chosen among the invalid ways of the set whenever one is free, so a set
fills all four ways before any line of it is evicted. When the chosen way
holds a valid line, the block also sends DirtyEvict for that victim, in either
order with the RdOwn. At most 16 RdOwn and 40 DirtyEvict are outstanding.

For each RdOwn the host sends exactly one GO and exactly one H2D data message
with its CQID, in either order. A GO in state Modified or Exclusive with data
whose ``poison`` and ``goerr`` are 0 installs the line as Modified, and the
held requests are then carried out. Poisoned data installs the line with every
word uncorrectable, so each request on it returns DATA_ERR and writes
nothing, and a later writeback of the line carries ``poison``. A GO in state
Invalid or Error, or data with ``goerr``, installs nothing, and the held
requests of that line return DATA_ERR.

For each DirtyEvict the host sends exactly one GO_WritePull or
GO_WritePull_Drop. After GO_WritePull the block sends the line on D2H data,
with ``poison`` set if any word is uncorrectable. After GO_WritePull_Drop it
sends nothing. The line is no longer owned from the moment the DirtyEvict is
sent. No RdOwn is sent for a line while a DirtyEvict of the same line is
unanswered or its pulled data has not yet been sent, so the host never sees
both open for one line. RdOwn and DirtyEvict of a line may be sent while a
snoop of that line waits for its D2H response. The pull of a DirtyEvict
whose line a snoop took sends D2H data with ``bogus`` set.

4.5 Snoops
----------

Every snoop is answered by exactly one D2H response with its UQID, and every
snoop invalidates. The outcome depends on the state of the line, as the
following table gives.

========================================================  =====================================
State of the snooped line                                 Answer
========================================================  =====================================
not held, and no RdOwn outstanding                        RspIHitI
RdOwn sent, no GO yet                                     RspIHitI
RdOwn refused by GO-I or GO-Err                           RspIHitI
GO Modified or Exclusive received, fill not yet written   held until written, then as Modified
Modified                                                  RspIFwdM with the line on D2H data
DirtyEvict sent, no GO_WritePull or snoop yet             RspIFwdM with the line; the later
                                                          GO_WritePull sends D2H data with
                                                          ``bogus`` set
DirtyEvict pulled, or its line taken by an earlier snoop  RspIHitI
========================================================  =====================================

Requests already being carried out on a snooped Modified line finish before
the line is taken, and the snoop data includes their results. Requests that
arrive later wait and then miss. When a fill has just been written, at least
the oldest request held for that line is carried out before a snoop can take
the line, so every grant completes at least one request.

The block holds one snoop at a time whose line is being filled, and snoops
that arrive behind it wait on the H2D request channel. A held snoop looks the
line up again when it is released, so a line pulled meanwhile is answered
RspIHitI.

The host must never send a snoop of a line ahead of the GO that it sent
earlier for that line. A snoop that overtook its GO would be answered RspIHitI
while the line is then installed, which leaves two owners. The host also
sends no GO for a line while its snoop of that line is unanswered, as
CXL.cache requires.

4.6 Flow control and order
--------------------------

The H2D channels may be held not-ready by the block for any time, and the D2H
channels may be held not-ready by the host for any time. D2H response and D2H
data of one snoop leave in either order. A message that names a CQID that is
not outstanding, or that repeats a GO or data message, is dropped and sets
``STATUS.protocol_error``.

5 Register port
===============

5.1 Handshake
-------------

The register port is on ``clk_csr`` and uses a four-phase handshake with the
signals in the following table.

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``csr_req``         in   1      access requested, held until ``csr_ack`` rises
``csr_write``       in   1      1 for a write
``csr_addr``        in   12     byte address of a 32-bit register
``csr_wdata``       in   32     write data
``csr_ack``         out  1      access done
``csr_rdata``       out  32     read data, valid while ``csr_ack`` is high
==================  ===  =====  ==============================================

The requester raises ``csr_req`` with the other inputs stable, and holds them
until ``csr_ack`` rises. It then lowers ``csr_req``, and ``csr_ack`` falls in
return. The next access may start once ``csr_ack`` is low. An access takes
about four ``clk_csr`` cycles and a few ``clk`` cycles. Reads of unmapped
addresses return 0, and writes to them are ignored.

6 Registers
===========

The registers are listed in the following table. All are 32 bits wide, and
bits not named read 0.

=======  ==============  ====  ==========  ============================================
Address  Name            Type  Reset       Fields
=======  ==============  ====  ==========  ============================================
0x000    ID              RO    0x48505843  identifier
0x004    STATUS          RO    0           [0] init_done, [1] protocol_error (write 1
                                           to clear), [12:8] tracker entries in use,
                                           [21:16] writeback rows in use
0x008    CONTROL         RW    0x7         [0] port 0 enable, [1] port 1 enable,
                                           [2] ecc_correct
0x00C    ERR_INJECT      RW    0           [7:0] check-bit mask, [8] arm
0x010    CNT_CLEAR       WO    --          any write clears the counters
0x020    HITS            RO    0           requests carried out on a line held in
                                           the slice, replays after a fill included
0x024    MISSES          RO    0           RdOwn sent
0x028    SNOOPS          RO    0           snoops received
0x02C    EVICTS          RO    0           DirtyEvict sent
0x030    ECC_CORR        RO    0           single-bit errors corrected in words
                                           read by requests
0x034    ECC_UNCORR      RO    0           words read by requests that are
                                           uncorrectable, or hold a single-bit error
                                           while ``ecc_correct`` is 0, and the
                                           uncorrectable words of lines sent on D2H
                                           data (eight for a poisoned line)
0x038    GO_ERRORS       RO    0           GO-I, GO-Err and ``goerr`` data
=======  ==============  ====  ==========  ============================================

STATUS is RO except bit 1, which a write of 1 clears. A port whose enable bit
is 0 keeps its request ready low and still returns responses. While
ERR_INJECT.arm is 1, the next fill written to any slice has the mask XORed
into the check byte of each of its eight words, and arm then returns to 0.
A mask with one bit set gives a correctable error, and two bits an
uncorrectable one. The counters are 32 bits wide and wrap. Single-bit errors
corrected in lines sent on D2H data are not counted.

7 Scan
======

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[115:0]`` and
``scan_out[115:0]``. In functional mode ``scan_en`` and ``test_mode`` are 0. In
shift mode both clocks run at 100 MHz, and each chain holds at most 400 flops.

8 Meeting requests
==================

The cases in which requests meet on one address or resource are listed in the
following table, with their outcome.

===============================================  ==================================================
Case                                             Outcome
===============================================  ==================================================
two ports, one word, same cycle                  both carried out atomically, order free
one port, one word, back to back                 carried out in order, one a cycle
one port, one word, first request missed         later requests wait behind it, order kept
atomic and snoop, one line                       atomics already started finish first, later ones
                                                 miss after the snoop
fill and snoop, one line                         snoop held until the fill is written and the
                                                 oldest waiting request is carried out
eviction, snoop answered, then pull or drop      RspIFwdM with the line; a pull sends bogus data
eviction and snoop, pull or drop near the snoop  order free: RspIFwdM with the line and bogus
                                                 pull data, or RspIHitI with the line on the
                                                 pull (nothing after a drop)
GO-I or GO-Err with requests waiting             each waiting request returns DATA_ERR
more misses to one slice than it can hold        request ready falls; nothing is lost
core reset in mid-transfer                       every transfer in flight is lost on both sides
register reset in mid-access                     access dropped, a write takes effect once or not
===============================================  ==================================================

A pull or drop is near a snoop of its line when it arrives after the snoop
but before its answer, or at most two edges before the snoop. This holds
also for a snoop taken before the DirtyEvict was sent.
