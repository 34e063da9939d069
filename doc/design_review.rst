..
   ===========================================================================
   design_review.rst
   Faults found in the Heron-PXC plan and their fixes
   ===========================================================================

=========================
Heron-PXC design review
=========================

1 Scope
=======

The plan of Heron-PXC was reviewed against the requirements before design
work began, and the decisions taken after it were reviewed the same way. Each
finding was worked through as a concrete case and is kept only where the case
fails. Every fix is part of the Heron-PXC specification.

This document records the faults and their fixes. It does not report results.
Whether each covering test or run passes is recorded in the README and the
run records.

2 First review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every victim was written to the line buffer and read back on the pull,
       and early fill data went through it too. A miss then took two to four
       accesses of the two single-port line SRAMs, and the link ran at a half
       to a quarter of line rate.
     - serious
     - DirtyEvict is sent when the victim is chosen, and the victim stays in
       its way until GO_WritePull, then streams through the writeback checker
       to D2H data. Fill data whose GO is in cuts through to the fill bus. The
       buffer takes only lines that cannot move on.
     - bench run workload, bench run evict, bench run backpressure
   * - DR-2
     - The ninth miss to one slice waited in S2 for a pending entry. S1 held
       behind it, so the replays that would free an entry could not enter. A
       snoop during a same-line run filled the queue the same way.
     - serious
     - The slice returns request credits, so the crossbar sends no op without
       a free entry for it. A replay keeps its entry until it completes, and
       no op waits in S2 for an entry.
     - bench run pending, bench run snoop
   * - DR-3
     - Ops past S2 cannot stall. Two slices answering one port at one edge,
       or an engine holding ``rsp_ready`` low, overwrote the single response
       register of a slice.
     - serious
     - Each slice has an 8-entry response FIFO, and S2 launches an op only
       with a free FIFO entry for it.
     - bench run backpressure
   * - DR-4
     - A same-word run wrote the word and check-byte SRAMs at each edge, and
       only reading ops gave way, so a fill, victim read or snoop to that
       slice waited as long as the run lasted.
     - serious
     - A waiting fill, victim read or snoop read stops launches in S2,
       same-word followers included, and takes the first free slot within 8
       cycles.
     - bench run pending, pipeline model
   * - DR-5
     - A hit between S3 and S8 on a line was followed by a miss in the same
       set that chose that way and read it before the hit wrote. The update
       was lost, and the merged check row could land in the new line.
     - serious
     - A way with an op between S3 and S8, or with a fill, snoop or eviction
       in progress, is not eligible as a victim.
     - pipeline model, bench run evict
   * - DR-6
     - Hits queued on a line that was being snooped or evicted waited for a
       fill that nothing had requested.
     - serious
     - When a snoop or an eviction completes, the entries of that line replay
       at once, so the oldest misses and sends RdOwn.
     - message model, bench run snoop
   * - DR-7
     - ``wake`` was the only enable of the slice root clock gate. A single op
       stopped in S1, the synchronous resets did not act, and a GO error sent
       to a sleeping slice was not captured.
     - serious
     - The root gate also opens on any work inside the slice and during
       reset, ``wake`` accompanies each slice input event, and each clock gate
       is forced on during the reset of its domain.
     - four-state simulation, bench run workload, bench run errors
   * - DR-8
     - After a core reset in mid-traffic the link partner still sent GO, data
       and pulls for cleared transactions, so a stale fill could be installed
       under a reused CQID. ``eng0_req_ready`` stayed high at the first edge
       of the reset.
     - serious
     - The link partner resets its CXL.cache state for the block with
       ``rst_n``. The port valids and readies are gated by the reset
       synchronizer output, which falls with ``rst_n``, until the tag sweep
       ends.
     - bench run reset_core, bench run reset_csr
   * - DR-9
     - About 1,700 wires run along the strip and more than 2,200 cross it at
       a line SRAM, which blocks M1 to M4, against about 2,100 tracks on M4
       and M6 in an 85 um strip.
     - serious
     - The strip is 110 um high, the top 482 um by 300 um, and the two line
       SRAMs stand apart.
     - global route of heron_pxc
   * - DR-10
     - The even split of the slice boundary period assumed that the strip
       registers and the slice leaves share one clock edge. The trunk and the
       slice trees put them 100 ps or more apart.
     - serious
     - The top tree balances the strip registers to the slice leaf latency,
       the remaining skew is an allowance in the slice constraints, and flat
       timing checks the boundary.
     - flat timing
   * - DR-11
     - The full-load phase saturated hits and left out the fills and victim
       reads that line-rate traffic brings, about two thirds of the SRAM
       current.
     - serious
     - Full load is a miss-saturated pattern with a Modified victim for each
       miss, and the power window is that phase.
     - bench run workload, sign-off IR of heron_pxc
   * - DR-12
     - Each rail on its own 50 um grid, the other offset by 25 um, put bumps
       35 um apart, off the required grid, and doubled the bumps on which the
       top share of the IR limit was based.
     - serious
     - VDD and VSS take alternate sites of one 50 um grid with 16 um pads, fed
       at points under the pads. The IR split is 2.4% for the top and 0.6%
       for the slice at 1.25 times full load.
     - sign-off IR of heron_pxc
   * - DR-13
     - The plan said the kit had no SRAM views. It ships LEF and typical-only
       Liberty for the three macros, and no usable simulation model.
     - minor
     - The SRAM Liberty is derated by 10%, and a simulation model is written
       for each macro.
     - sign-off timing of both levels, all bench runs
   * - DR-14
     - A poisoned fill or an uncorrectable word could be rewritten with a
       fresh check byte, or bypassed without its error flag.
     - minor
     - Poisoned data is stored uncorrectable (pattern revised in DR-24), an
       uncorrectable operand is not written, and the error flag travels with
       bypassed values.
     - bench run errors
   * - DR-15
     - The top registers come to about 9,000 flops, not 7,000, which needs
       about 24 chains.
     - minor
     - Estimates updated, and chain counts set from the synthesized netlist.
     - scan shift simulation
   * - DR-16
     - At FF the SRAM inputs need about 63 ps of hold against 35 to 45 ps of
       clock to output, so several hundred inputs in each slice need hold
       buffers.
     - minor
     - Room for hold buffers at each SRAM pin edge, and the cells counted in
       the estimate.
     - sign-off timing of heron_slice
   * - DR-17
     - About 1,600 slice pins on a 108 um edge fill M5 alone to about 80%.
     - minor
     - Slice pins on M3 and M5, and the slice outline fixed at RTL freeze
       from the measured area.
     - floorplan check of heron_slice
   * - DR-18
     - The platform marks the SDF* and ICG* cells as not to be used, so scan
       flops and clock gates could not be mapped.
     - minor
     - The synthesis of the project lifts the exclusion for the SDFH flops
       and ICG cells.
     - synthesis of both levels, scan shift simulation
   * - DR-19
     - Two hits a cycle need each slice to keep its ops on one parity of
       edges, which a linear address stream does not do.
     - minor
     - The measured pattern is fixed, with port 0 alternating between slices
       0 and 1 and port 1 between slices 2 and 3.
     - bench run workload

3 Second review
===============

The findings of the second review, all of which held for the plan, are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - A tracker entry was freed when its GO and data had arrived, before the
       slice had written the fill. A snoop or a new RdOwn for the line could
       then pass the fill in flight, so the line could be lost or owned
       twice.
     - serious
     - The entry and its fill row are held until the slice confirms the
       fill, and a snoop to a line whose GO is in but whose fill is not yet
       written is held meanwhile.
     - bench run snoop
   * - DR-21
     - A miss that found no eligible way in its set stayed in the pending
       queue with no event to replay it.
     - serious
     - The miss waits for a way and replays, oldest first, when a way of its
       set becomes eligible.
     - bench run evict
   * - DR-22
     - With D2H data stalled, snooped dirty data had no buffer row to go to,
       and the snoop could not complete.
     - serious
     - Eight rows of the line buffer are reserved for snoop data, and a snoop
       is sent to a slice only after it has reserved one.
     - bench run backpressure, bench run snoop
   * - DR-23
     - A snoop close behind each fill took the line before the waiting atomic
       launched, so the atomic could starve.
     - serious
     - The oldest waiting request of a freshly filled line launches before a
       snoop or a victim choice can take the line.
     - bench run snoop
   * - DR-24
     - A fixed check pattern does not make poisoned data uncorrectable. About
       28% of data values decode with it as good or as corrected.
     - serious
     - The check byte is encoded from the data and two fixed check bits are
       then inverted, which always gives a double error.
     - bench run errors
   * - DR-25
     - A younger atomic that hit could overtake an older one to the same word
       from the same port that was waiting in the pending queue.
     - serious
     - A request whose line has an older pending entry waits behind it, and
       the order of one port on one word is specified as kept.
     - bench run order

4 Protocol models
=================

The protocol models found four more faults in the plan, listed in the
following table. Each counterexample is also a case of the bench run named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - The host granted a line and then snooped it for another agent, and the
       snoop reached the block ahead of the GO. The block answered RspIHitI
       and then installed the line, which left two owners.
     - serious
     - The host must not send a snoop ahead of an earlier GO of the same
       line. The block takes a snoop only when snoop dispatch is empty and
       answers it by the GO state at its lookup, so a later GO cannot
       overtake it inside the block.
     - message model, bench run snoop
   * - DR-27
     - A snoop was held while its line was filled. The filled line was then
       chosen as a victim and pulled before the snoop was released, and the
       snoop, looked up before the eviction, took the line from the slice.
       The pull found no line.
     - serious
     - A held snoop repeats its lookup when released, and a pulled row
       answers it with RspIHitI.
     - message model, bench run evict
   * - DR-28
     - A snoop took an evicting line, and a queued atomic of that line then
       missed and sent RdOwn before the host had answered the DirtyEvict. A
       host that took the DirtyEvict after the new grant freed a line that
       the block owned again.
     - serious
     - No RdOwn is sent while a DirtyEvict of its line is unanswered or its
       pulled data is unsent. The miss waits at the head of its slice's miss
       queue in the top.
     - message model, bench run evict
   * - DR-29
     - An op wrote a row and loaded the last-written-row register. Its line
       was snooped, another line was filled into the same row, and the next
       op on the new line merged its check byte into the register, so the
       new line took the old line's check bytes.
     - serious
     - The register is selected only for an op two stages behind an op of
       the same line, and every other op merges into the row that it read.
     - pipeline model, bench run evict
