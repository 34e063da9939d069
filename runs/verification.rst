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
in Verilator. All twelve pass on the RTL of commits ``d4d6a75`` and
``a67f8e6``, and random seeds 1 to 120 of the random run pass on commit
``9ca7ebc``. The workload run of commit ``a67f8e6`` prints the following
figures.

.. code-block:: text

   FIGURE hit_latency_cycles 11
   FIGURE spread_hits_per_kcycle 2000
   FIGURE word_hits_per_kcycle 1000
   FIGURE h2d_lines_per_kcycle 425
   FIGURE d2h_lines_per_kcycle 423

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

3 Mutants and coverage
======================

The sign-off tool's mutant check draws 30 mutants over all modules and 20 in
control logic. On the first draw the bench caught 21 of 30 and 14 of 20, and
on commit ``d4d6a75`` 27 of 30 and 16 of 20. The bench then gained the
replacement order in every set of every slice, sixteen snooped evictions,
D2H data held until all 40 writeback rows are in use, a drop behind a snoop
of an evicting line, a request at each of 16 distances behind a snoop, a
miss beside a fill while the waiting request sits in each pending entry, and
a core reset with ``test_mode`` high. Each patch in ``tests/cases`` named
``bench_*.patch`` is one RTL defect that one of these runs was seen to catch.
On commit ``a67f8e6`` the check catches 28 of 30 and 20 of 20, and coverage
reaches 99.88% of lines (1,663 of 1,665) and 99.83% of branches (600 of
601), against bars of 90%. The one exclusion is the ``default`` item of the
snoop phase in ``heron_slice_lineop``, a register that is reset to idle and
loaded only with its six named codes.

Two mutants survive:

- The S7 term of the victim-eligibility vector in slice 0. While a hit is in
  S7 its write reservation on the check-byte SRAM holds every reading op in
  S2, and the ops that skip that read never choose a victim, so no input
  reaches it. The proof did not finish within the tool's minute.
- A counter's clock-gate enable stuck at 1, which only wastes power.

The uncovered lines are a drop that cancels a snoop in its drain cycle
(``heron_slice_lineop``, lines 351 and 352). With the top's present
latencies the earliest drop behind a snoop is granted one cycle later.

4 Project checks
================

The project's own checks ran on the netlists of the trial and placed
databases of this session. Each was first seen to fail on its bad input in
``tests/cases``.

=====================  ==========================================================  ==========
Check                  Result                                                      Netlists
=====================  ==========================================================  ==========
scan shift             PASS: slice 20 chains of 358; top 35 of 320 or 321 on clk,  placed
                       1 of 56 on clk_csr and 80 through the slices
four-state reset       PASS: every output known after reset on both levels;        synthesized
                       readies rise 69 edges after ``rst_n``
SRAM enables           PASS: 12,580 hits, at most 2 data SRAMs each, no follower   RTL
                       read, none in the 4,000 idle cycles
power at TT            PASS: idle 3.0% and quarter load 28.1% of full load         synthesized
cell shares            PASS: no SLVT cell; 99.99% (slice) and 95.2% (top) gated    placed
flat timing            FAIL: -345.1 ps on the writeback merge across the boundary  placed
=====================  ==========================================================  ==========

The power figures come from the gate-level netlists of the morning's RTL
with activity of the workload run and no clock tree: the script gives each
clock gate's output a 20 ps transition in place of the tree. Standard-cell
power at TT was 27.0 mW at full load, 7.6 mW at quarter load and 0.82 mW
idle for the block. The SRAMs add an estimated 60.7 mW, 16.4 mW and 0 mW by
the stated figures per enable. The flat timing run joined a top placement
of the morning with the slice of run 10, both with estimated parasitics;
its -345.1 ps path was hidden from the top's own timing by the views of that
slice (runs/top-backend.rst) and is addressed in commit ``a67f8e6``. None
of these checks has yet run on the routed databases.

5 Not run
=========

Gate-level simulation has not been run by the project; the sign-off tool's
``gatesim`` check does it.
