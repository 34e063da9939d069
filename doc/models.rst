..
   ===========================================================================
   models.rst
   Protocol models of Heron-PXC and their results
   ===========================================================================

=========================
Heron-PXC protocol models
=========================

1 Models
========

The ownership protocol and the slice pipeline that reads and writes its
state are checked with two Murphi models before the RTL of the tracker,
snoop dispatch, pending queue and slice control is written. Both are explicit
state models for rumur at the smallest size at which requests collide. Two
lines map to one set of one slice and share one way, so each is the other's
victim. Every state that a rule does not expect ends in ``error``, and both
models are also checked for deadlock (the stutter check of the verifier) and
for a liveness property that asks for every operation to complete from every
reachable state.

``model/cxl_messages.m`` covers the CXL.cache messages between the block and
the host. ``model/slice_pipeline.m`` covers the slice pipeline cycle by cycle
with its SRAM slot table and only the stalls and bypasses of the architecture
plan, section 5. ``make model`` runs both with 4 threads and a limit of 300 s
each. Output goes to ``build/model``.

2 Message model
===============

2.1 Contents
------------

The model holds the device side as the top and one slice see it, and the host
as a directory with a second agent that causes the snoop. Its parts are
listed in the following table.

=====================  ==================================================================
Part                   Modelled state
=====================  ==================================================================
engine requests        3 atomics with a line, a port and a place (S2, pending queue,
                       replay, S3 to S8, done), issued in age order
way                    Invalid, Modified or evicting, with its line and data version,
                       reserved for a fill, and the fresh mark of section 4
ownership tracker      2 entries (CQID), each with its line, GO state, data state and
                       whether the fill has gone to the slice
writeback rows         2 rows (DirtyEvict CQID): sent, pulled, held in the line buffer,
                       or snooped
snoop dispatch         one snoop, held for a fill or in the slice
host                   directory state and memory version per line, open pulls and the
                       open snoop, one refusal (GO-I, or GO with ``goerr`` data)
other agent            asks for one line once, may write it once, then writes it back
=====================  ==================================================================

Op 0 is fixed to line A and port 0, because lines and ports are symmetric,
and the way starts Invalid or holding either line Modified.

Each channel is a bag with one slot per identifier (CQID, writeback row or
snoop), so any two messages in flight can arrive in either order. A FIFO per
channel only removes orders from this set. The one order that is kept is
that a snoop never overtakes an earlier GO of the same line on its way to the
device (section 5, case 1).

Data is abstract. Every line carries a version number that an atomic or a
write of the other agent raises by one, and every copy (way, in-flight
atomic, line buffer row, D2H data, host memory) carries the version that it
holds.

2.2 Properties
--------------

The checks of the message model are given in the following table.

====================================  ===================================================
Property                              Check
====================================  ===================================================
one owner a line                      invariant: never the device (Modified way, or
                                      GO and data received) and the other agent at once
data never lost                       invariant: host memory holds the latest version
                                      whenever the device holds no copy and the other
                                      agent does not own the line. Every atomic, fill,
                                      victim read, snoop read and host write checks the
                                      version that it reads
every snoop gets exactly one answer   a second response, data after RspIHitI or data
                                      without RspIFwdM is an error, and liveness
every RdOwn one GO and one data       a GO or data for a free CQID, or a second one, is
                                      an error, and liveness
every atomic completes                deadlock check and liveness
per-port same-word order              an atomic that passes an older atomic of the same
                                      port and line is an error
one request a line                    invariant: never a RdOwn and a DirtyEvict of one
                                      line at once
====================================  ===================================================

2.3 Left out
------------

The model leaves out poison (it follows the same path as a ``goerr`` fill),
the counters and registers, request and miss credits, the response FIFO, a
second slice and more than one snoop. The host never drops a DirtyEvict whose
line it has not received, so the replay after GO_WritePull_Drop of an
unsnooped row is reached in no run.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model runs one clock rule per edge. Requests, fill data, pulls
and the snoop arrive between edges in any order. Op 0 to op 3 choose line A
or B of the contended set, or line O of another set, which always hits and
shares the SRAMs and the last-written-row register. One word SRAM and the
check-byte SRAM are modelled, each with the row of the contended way and the
row of line O.

An op launches at the edge that loads S3. The following table gives the edge
at which each step is captured, counted from that edge.

=========================  =====  ===========================================
Event                      Edge   Modelled effect
=========================  =====  ===========================================
launch                     +0     read and write slots reserved in the table
read of both SRAMs         +1     word and check row captured, unless follower
ALU (S6)                   +4     operand from the op one ahead (S7), two
                                  ahead (S8), or the read word
check-row merge (S7)       +5     row from the op one ahead (S8), the
                                  last-written-row register on a row match,
                                  or the read row
write of both SRAMs        +6     word, check row and the register loaded
=========================  =====  ===========================================

A younger op on a line whose youngest older op launched d edges earlier
launches as a follower without a read for d = 1 or 2, launches with a read
for d = 6 or more, and waits in S2 for d = 3 to 5, because no stated bypass
holds the word then. S2 also waits while a read or write edge that the op
needs is taken, and while a fill, victim read or snoop read waits for a slot.
A waiting victim read, fill or snoop read takes the next edge whose slot is
free, in that order of priority. The arrival rules let at most one of them
wait at a time, so the model does not check this order. A snoop first waits
for the ops of its line in S3 to S8 to finish. A miss, a line being filled,
evicted or snooped, and an op behind an older queued op of its line go to
the pending queue. Replays enter S1 ahead of new requests, oldest first.

3.2 Properties
--------------

The checks of the pipeline model are given in the following table.

==================================  ==================================================
Property                            Check
==================================  ==================================================
no lost update                      the ALU operand is the latest version of the word
                                    (DR-5 included), and the merged check row is the
                                    row of that version
one access an edge                  a read and a write, or any two accesses, of the
                                    SRAMs on one edge is an error
slot wait                           a fill, victim read or snoop read that has not
                                    been served 8 edges after it started to wait is an
                                    error (DR-4)
no deadlock                         stutter check and liveness
==================================  ==================================================

3.3 Left out
------------

The model leaves out the response FIFO and credits, the other seven word
SRAMs and the tag SRAMs, ECC errors, poison and the data values themselves.
With at most four ops a same-word run cannot hold the SRAM edges long enough
to reach the 8-cycle bound, so the run passes with or without the launch stop
of DR-4. That stop is kept from the design review and is not shown necessary
here.

4 Results
=========

Each model was also run at other sizes to see how far it scales. The runs are
listed in the following table, and the committed sizes are marked.

================  ===  =========  ==========  ======  =========
Model             Ops  States     Rules       Time    Result
================  ===  =========  ==========  ======  =========
cxl_messages      2    39,306     134,196     0.8 s   pass
cxl_messages      3    462,667    1,674,354   17 s    pass (committed)
slice_pipeline    2    2,726      4,102       0.03 s  pass
slice_pipeline    3    28,548     46,039      0.5 s   pass
slice_pipeline    4    222,416    379,769     6 s     pass (committed)
slice_pipeline    5    1,402,087  2,511,899   59 s    pass
================  ===  =========  ==========  ======  =========

The closing lines of the two committed runs from ``make model`` were these::

   Status:
           No error found.
   State Space Explored:
           462667 states, 1674354 rules fired in 17s.

   Status:
           No error found.
   State Space Explored:
           222416 states, 379769 rules fired in 6s.

Each rule that the models add was also removed once, in a scratch copy at two
to four ops, to see that a check then fails. The following table lists the
outcome.

=============================================================  ===================================
Rule removed                                                   First failure
=============================================================  ===================================
snoop waits for ops of its line in S3 to S8                    snoop read a stale line
no victim with an op in S3 to S8 (DR-5)                        victim read a stale line
replay of a line's entries when its snoop completes (DR-6)     deadlock
replay of entries waiting for a way                            deadlock
replay when a writeback row is freed                           deadlock
oldest waiting op launches despite a snoop in the slice        deadlock
snoop held while GO is in and the fill is not written          one owner a line
tracker entry kept until ``fill_done``                         one owner a line
pull waits while a snoop of its line is in the slice           pull of a way that is not evicting
same-line order in the pending queue                           same-word order of one port broken
S2 wait for bypass distances 3 to 5                            ALU operand is not the latest word
S8 check-row bypass                                            check row merged into a stale row
last-written-row register                                      check row merged into a stale row
row match on the last-written-row register                     check row merged into a stale row
slot reservation at launch                                     two accesses to one SRAM on one edge
launch stop for a waiting line access (DR-4)                   none, see 3.3
=============================================================  ===================================

5 Counterexamples
=================

Eight runs failed while the models were built. Four were faults of the
model and four showed a rule that the documents must state or change. Each
is listed below with its decision.

1. **Snoop ahead of GO.** The host granted line A, then snooped it for the
   other agent, and the snoop reached the block before the GO. The block
   answered RspIHitI (RdOwn sent, no GO yet), then installed A while the
   other agent owned it. The rule of the interface specification, section
   4.5, is right only if a snoop never overtakes an earlier GO of the same
   line, which is the CXL.cache ordering the model assumes. Rule change: the
   interface specification states this as an assumption on the host, and the
   testbench host model obeys it. Test: ``model_snoop_behind_go.txt``.

2. **Held snoop and a pull of the filled line.** A snoop of A was held while
   A's fill was pending. After the fill, the oldest atomic ran and a miss on
   B chose A as victim. The host pulled A before the held snoop was
   released. The snoop, looked up before the eviction, went to the slice and
   took the line, and the pull then found no line. Rule change: a held
   snoop repeats its lookup of the tracker and the writeback rows when it is
   released, and a pulled row answers it with RspIHitI. Test:
   ``model_held_snoop_pull.txt``.

3. **RdOwn while the DirtyEvict of the line is open.** B was evicting when a
   snoop took it. A queued atomic on B replayed, missed and sent RdOwn for B
   before the host had answered the DirtyEvict of B. A host that takes the
   old DirtyEvict after the new grant frees a line that the block owns again.
   Rule change: a miss sends no RdOwn for a line that has a writeback row in
   use (DirtyEvict not answered, or pulled data not yet sent). It waits in
   the pending queue and replays when the row is freed. Test:
   ``model_rdown_behind_dirtyevict.txt``.

4. **Fill and the last-written-row register.** A fetch-add on B wrote the
   way's check row and the register. B was snooped, A was filled into the
   same row, and the first fetch-add on A merged its check byte into the
   register, which still held B's row. A's other check bytes were then B's.
   Rule change: every write of the check-byte SRAM, fills included, loads
   the last-written-row register. Test: ``model_fill_last_row.txt``.

5. **Model fault, host pull accounting.** The host model waited for pull data
   that it had already received with the snoop. The host now expects pull
   data only when it has not taken the line from a snoop.

6. **Model fault, snoop after the pull arrived.** The pipeline model sent a
   snoop to the slice after the pull of its line had arrived, which the top
   answers itself (case 2). The snoop input now excludes it.

7. **Model fault, register read in the same edge.** The pipeline model read
   the last-written-row register after another op had written it at the same
   edge. The merge now uses the value before the edge, as the flop does.

8. **Model fault, finished state.** The stutter check of the verifier took
   the finished state for a deadlock. The finished state now alternates a
   flag, so only a stall with work left is reported.

The design review cases DR-5 and DR-6 are covered by
``model_dr5_victim_behind_hits.txt`` and ``model_dr6_snoop_replay.txt``.

6 Decisions
===========

The documents leave the points in the following table open. Each is decided
as the models check it, and the RTL must follow it.

=======================================  ============================================================
Point                                    Decision
=======================================  ============================================================
snoop, RdOwn sent, no GO                 RspIHitI, also when the data has arrived without its GO
snoop, GO-I or GO-Err received           RspIHitI; the entry waits for its data, then fails the fill
snoop, GO received, fill not written     held in the top until ``fill_done`` frees the entry
snoop, evicting line before its pull     sent to the slice, RspIFwdM with the line, the row marked
                                         snooped; the later GO_WritePull sends ``bogus`` data
snoop, pull received or data in a row    RspIHitI from the top; the row keeps its data for the pull
pull during a snoop of its line          held in the top until ``snp_done``
failed fill                              freed only when both GO and data are in
freshly filled line                      not eligible as a victim, and not taken by a snoop, until
                                         its oldest waiting request has launched; that request
                                         launches even while a snoop of the line waits in the slice
same-line order in the pending queue     a request on a line with an older queued or replaying
                                         request queues behind it, and replays with it
replay events                            fill written, fill failed (DATA_ERR), snoop done, victim
                                         read or drop, writeback row freed, way eligible
line access priority                     not checked by the models (section 3.1). The RTL serves
                                         the fill first, then a pull or drop, then a snoop read,
                                         and holds a fill while a pull or drop of its own way is
                                         queued
slot wait                                counted from the first edge at which the access could
                                         have been served; for a snoop, after its line has drained
=======================================  ============================================================

7 Running
=========

``make model`` generates each verifier with ``rumur --threads 4``, compiles it
with ``cc -O2 -mcx16`` and runs it under ``timeout 300``. The target fails on
an error, a deadlock, a liveness failure or the time limit, and keeps the
verifier output as ``build/model/NAME.log`` only after a clean run. A trace of
a failure is left in ``build/model/NAME.log.run``.
