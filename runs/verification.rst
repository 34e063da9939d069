..
   ===========================================================================
   verification.rst
   Protocol models, testbench and mutants
   ===========================================================================

=============================
Verification runs, 2026-12-20
=============================

1 Protocol models
=================

Both Murphi models were checked with rumur before the RTL of the tracker,
snoop dispatch, pending queue and slice control was written. The message
model explored 462,667 states in 17 s and the pipeline model 222,416 states
in 6 s, both with no error found. The models record of the specification
folder gives their sizes, what they leave out and each decision their
writer took. Four rules changed because of them. No RdOwn leaves while a
DirtyEvict of the same line is open, a held snoop looks its line up again
when released, the host never sends a snoop ahead of an earlier GO of the
same line, and every check-byte write loads the last-written-row register.
The RTL meets the fourth by selecting that register only for an op two
stages behind a write to the same row.

2 Testbench
===========

The testbench has twelve runs, which together take about 12 s of wall time
in Verilator. All twelve pass on the RTL of commit ``d4d6a75``, and random seeds 1 to
120 of the random run pass on commit ``9ca7ebc``. The workload run prints the
following figures.

.. code-block:: text

   FIGURE hit_latency_cycles 11
   FIGURE spread_hits_per_kcycle 2000
   FIGURE word_hits_per_kcycle 1000
   FIGURE h2d_lines_per_kcycle 427
   FIGURE d2h_lines_per_kcycle 426

The bench found these faults in the RTL, each fixed at its cause.

=============================================  ==============================  ===========================================
Fault                                          Seen in                         Fix
=============================================  ==============================  ===========================================
RdOwn sent while the line's DirtyEvict was     runs evict and random           the miss waits at its queue's head until
still unanswered                                                               the row frees
a snoop answered against a GO that the host    random seed 13                  a snoop is taken only when dispatch is
sent after it                                                                  empty, with the GO state of its lookup
a fill written ahead of the queued drop of     random seeds 8, 11, 12, 17,     the fill waits until the pull or drop has
its victim, which then invalidated the new     19 and 33                       written its tag
line
a snoop answered RspIHitI after a later        random seed 38                  the pulled state is taken at the lookup,
GO_WritePull                                                                   and the pull waits for the snoop's answer
=============================================  ==============================  ===========================================

3 Mutants
=========

The sign-off tool's mutant check draws 30 mutants over all modules and 20 in
control logic. On the first draw the bench caught 21 of 30 and 14 of 20. New
steps then tested every data column of the ECC code through ERR_INJECT,
every uncorrectable syndrome, the exact 69 cycles from reset release to
ready, four lines in one set of every slice and a full tracker. The bench
then caught 25 of 30 and 14 of 20, against bars of 26 and 14. The tracker's
entry 14 became reachable only when a slice was allowed four RdOwn, and
the top's later changes moved part of the draw. On commit ``d4d6a75`` the
check passes with 27 of 30 and 16 of 20 caught.

The survivors left on that commit are listed below with the reason no test
reaches them yet.

- A victim-eligibility bit one stage deep in slice 0. It matters only for a
  lone hit on way 2 or 3 four stages ahead of a miss while every other way
  is busy, which 15 rounds of directed hits and misses did not produce.
- A counter's clock-gate enable stuck at 1, which changes no output.
- A DirtyEvict row's drop flag inverted, the row select of an H2D
  response and the free-row search, not yet analysed.
- The pseudo-LRU touch of one set in slice 2, whose replacement order the
  specification leaves to the design, so no test can demand it.
- The reset of a pending-queue register in slice 1, not yet analysed.

4 Not run
=========

Coverage, gate-level simulation, the scan shift simulation and the
four-state simulation have not been run yet.
