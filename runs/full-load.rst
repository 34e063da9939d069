..
   ===========================================================================
   full-load.rst
   Line rate of the workload's full-load phase
   ===========================================================================

=======================
Full-load line rate
=======================

1 Result
========

In the full-load phase of the workload run, both engine ports offer a miss
to a new line every cycle, every miss evicts a Modified victim, and the host
model answers each request on the edge after it takes it. Each miss needs
two D2H requests (RdOwn and DirtyEvict), two H2D responses (GO and
GO_WritePull), two cycles of the tracker's allocation and two line buffer
accesses, so no more than 500 lines per 1,000 cycles can pass in either
direction. The phase sustains 429 H2D and 428 D2H lines per 1,000 cycles.
The limit is the miss tables, four entries a slice and 16 in all, against a
mean turnaround of 32.4 cycles from the S2 decision of a miss to the slot
that writes its fill. The derivation is in section 10.7 of the Heron-PXC
specification.

The host model was already at its shortest turnaround, so the rate is
unchanged. The bench now sets that turnaround explicitly,
prints the channel counts of the window, and fails when a miss of the phase
does not evict a Modified victim.

2 Rates before and after
========================

The figures of the workload run before and after the bench changes are
given in the following table. The run before is the bench of commit
``d817d55``, whose RTL and bench are those of ``5152aef``, built with
Verilator 5.046 outside the sign-off command. The run
after is the bench run of ``signoff run signoff/heron_pxc.toml --only
lock,design,bench,coverage,mutants`` on commit ``c62795b``.

============================  =====================  =====================
Figure                        Before (``d817d55``)   After (``c62795b``)
============================  =====================  =====================
``h2d_lines_per_kcycle``      429                    429
``d2h_lines_per_kcycle``      428                    428
``hit_latency_cycles``        11                     11
``spread_hits_per_kcycle``    2000                   2000
``word_hits_per_kcycle``      1000                   1000
full-load window              5,748 to 9,748 ns      5,748 to 9,748 ns
quarter-load window           9,748 to 13,748 ns     9,818 to 13,818 ns
idle window                   13,749 to 17,749 ns    13,853 to 17,853 ns
============================  =====================  =====================

The run after prints these lines for the full-load window.

.. code-block:: text

   full load: 3438 D2H requests (1719 RdOwn, 1719 DirtyEvict), 3438 H2D responses, 1719 H2D and 1713 D2H data lines in 3999 cycles
   full load: 1731 requests in 3999 cycles, quarter load offers one every 19 cycles on each port
   FIGURE h2d_lines_per_kcycle 429
   FIGURE d2h_lines_per_kcycle 428

The D2H request and H2D response channels each carry 3,438 messages in
3,999 cycles, 86% of their capacity, and every RdOwn of the window is
matched by its DirtyEvict.

3 What limits the rate
======================

The figures inside the block were read from a separate build of the same
RTL and bench (commit ``d817d55``), with display probes bound to the
tracker, the slice control, the miss tables and the crossbar. The probes
are not kept in the repository. Over the 4,000 cycles of the full-load
window they give the figures of the following table.

==================================================  ======================
Figure                                              Full-load window
==================================================  ======================
RdOwn allocated                                     1,719
line buffer busy (1,719 writes, 1,711 reads)        85.8% of cycles
fills cut through to the fill bus                   0
tracker entries in use, mean                        12.1 of 16, never 16
miss table entries in use, mean                     13.9 of 16
miss tables full                                    50.4% of slice cycles
misses held first for a miss credit or entry        850 of 1,722
engine port heads held for a request credit          59% of port cycles
miss table turnaround, least and mean               24 and 32.4 cycles
==================================================  ======================

The turnaround is 24 cycles without waiting. At full load an entry waits
8.4 cycles more, 1.0 at the allocation, 1.5 for the victim read slot, 5.5
for the fill row read and 0.3 for the fill write slot. The fill row read
waits because the stores of newly arrived data take the line buffer in 43%
of cycles, and a slice takes one fill at a time. The tables then hold
13.9 x 1,000 / 32.4 = 429 lines per 1,000 cycles.

The same build took the host model's delays from plusargs. Holding the H2D
data back by 2 to 20 cycles behind its GO gave 428 to 444 H2D lines per
1,000 cycles, and with 20 cycles every fill cut through to the fill bus but
the rate stayed at 441. No data delay brought the phase near 500, so the
workload keeps the shortest turnaround. A higher rate needs RTL changes,
more miss table entries for each slice or a shorter fill path, and the RTL
is frozen.

4 Quarter-load phase
====================

While the full-load window was checked, the quarter-load phase was found to
pass its gap as the ``opb`` operand of each push. Each port therefore offered
a request every cycle, the 424 requests of the window were taken between
9,750 and 10,721 ns at the full-load rate, and the window then ran without
traffic. Its average rate was near a quarter, but its activity was a
full-load burst followed by idle. The gap now goes to its own argument, each port offers one
request every 19 cycles, and the window starts once the misses of the
full-load phase have drained. The quarter-load window now carries 420 H2D
lines, 211 requests a port at a spacing of exactly 19 cycles.

5 Checks
========

The check that every miss evicts was seen to fail once.
``tests/cases/workload_cold.patch`` leaves out the warm-up, and the run then
fails on this check alone.

.. code-block:: text

   full load: 2778 D2H requests (1837 RdOwn, 941 DirtyEvict), 2777 H2D responses, 1836 H2D and 936 D2H data lines in 3999 cycles
   ERROR full load: 1837 RdOwn against 941 DirtyEvict and 0 drops, so not every miss evicted a Modified victim

The results of the function checks on commit ``c62795b`` are given in the
following table. Both sign-off runs used ``--only`` with three jobs. The
mutant counts are those that the README gives for the earlier bench.

=============================  ====================================================
Check                          Result
=============================  ====================================================
top, lock and design           PASS, 2 and 14 items
top, bench                     PASS, 16 items, all twelve runs
top, coverage                  PASS, lines 99.88% (1,711 of 1,713), branches
                               99.84% (627 of 628)
top, mutants                   PASS, 28 of 30 over all modules, 19 of 20 in
                               control logic
slice, lock and design         PASS, 2 and 14 items
slice, bench                   PASS, 15 items, through the top's bench
slice, coverage                PASS, lines 99.88% (1,711 of 1,713), branches
                               99.84% (627 of 628)
``make sram-enables``          PASS, 12,499 hits with at most 2 data SRAMs,
                               no follower read, no enable in the 4,000 idle
                               cycles
=============================  ====================================================

The three survivors are the victim-eligibility term of S7 in slice 0, a
counter's clock-gate enable stuck at 1, and the filled-entry term of the
snoop protection in the pending queue of slice 1.

The power and IR figures of the README were taken on the earlier windows.
The quarter-load power, which rests on the burst described in section 4, has
not been measured again on the new window, and neither has the full-load
power or IR. The slice's mutants were not part of this run.
