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

The slice's own configuration draws its mutants over the slice's modules
alone. On run 22's sign-off run the bench caught 22 of those 30 and 15 of
20, against 26 and 14. Three tests were added from the specification: two
ops on one line two cycles apart with every word read back and the ECC
counters at 0 (run ``order``), a hit on the line that the miss just before
it chose as victim, with a later miss that must still send its RdOwn (run
``evict``), and hits whose latency must not change while another request
of their slice waits for a way (run ``pending``). They catch three more, 25
of 30, one short of the bar.

One of the five left had been read as harmless. The ``own_valid`` term of
the victim-row write in ``heron_slice_lineop`` also sets the entry's valid
bit, so with the term stuck at 1 entry 3 of the pull and drop queue is taken
without a pull or drop whenever entries 0 to 2 are in use. It copies the row
of the last pull, and the fill of that way then waits for good. Run
``evict`` now has the host hold the four GO_WritePull of four misses into a
full set of each slice and send them back to back, which leaves three pulls
queued behind the line in the writeback register. The mutant then leaves a
request unanswered (``bench_queued_row_entry3.patch``). The random run
catches it on 35 of seeds 1 to 100, but not on seed 1. The check now catches
26 of 30 and 15 of 20, and coverage is 99.88% of lines (1,669 of 1,671) and
99.83% of branches (604 of 605).

The four left change nothing seen at the ports:

- a clock gate of input slot 0 on the inverted clock. It writes the same
  data half a cycle early, and misses a write only in the first cycle after
  the root gate was shut, when the slice is empty and the request goes
  straight to S1;
- the root clock gate held open, which only costs power;
- ``s6_line`` without its reset. Every use is qualified by the valid bit of
  its stage, and it takes the reset ``s5_line`` at the second reset edge;
- entry 3 taking entry 4 as older. This differs only after the oldest entry
  of a line is woken by a returned miss credit or a freed way, which wakes no
  other entry of that line. Entries 3 and 4 then hold each other until the
  oldest entry's fill wakes the line, while the unmutated queue replays them
  and queues them behind it again, so order, data and response count are
  the same. The random run reaches this state (seeds 18, 33, 42 and 91), and
  seeds 2 to 400 pass with the mutant.

Working these cases through the pending queue also showed a case that no
bench run had tried: an entry that is replaying when the fill-error event of
its line arrives. ``tests/heron_replay_error_tb.sv`` now drives the slice
alone into it (``make replay-error``). Two misses take both miss credits, a
third miss on the failing line and four on other lines wait for a credit,
and a request behind the third waits on its line. When one credit returns
they replay in that order, and the fill of the third answers its RdOwn with
``fill_error`` zero to three cycles later. The test checks that the
request behind it is replaying in S1 or S2 in the cycle of the event (runs
0 and 1) or already waiting again (runs 2 and 3), and fails with a message
of its own when that state is not reached. On the frozen RTL runs 0 and 1
fail:

.. code-block:: text

   cycle 120: fill-error event of line 0x00000040c applied, A entry 0 waiting, B entry 5 replaying in S1
   FAIL  run 0: cycle 129: second RdOwn for line 0x00000040c, 12 cycles after its fill error
   FAIL  run 0: B (tag 0x011, line 0x00000040c) got status OK, expected DATA_ERR
   replay_error: 2 passed, 2 failed

The replaying entry misses the error flag, queues again and sends a second
RdOwn, and its request is answered OK. The fix sets the flag on replaying
entries of the line and keeps it when they queue again. It is applied to
``heron_slice_pending.sv`` after the freeze, with this failing test as its
reason, and all four runs pass (``make replay-error``). The bench, coverage
and mutant checks of both levels pass with it, and the mutants that survive
are the ones that survived before, one of them six lines further down the
file. The fix is kept as ``tests/cases/replay_error_fix.patch``, and CI
requires the test to pass on the RTL and to fail with the message above on a
copy from which the patch is taken out again (``make replay-error-frozen``).
The fill timing of runs 0 and 1 is one that the slice's interface allows but
that the top's tracker and link latency may not produce, and whether other
stalls reach the same state at the top has not been measured.

A new request held in S2 when the fill-error event of its line arrives is
driven by ``tests/heron_fill_error_s2_tb.sv`` (``make fill-error-s2``). A
fetch-add A misses and sends RdOwn, and its fill returns with
``fill_error``. A second fetch-add B to the same word is sent from two
cycles before that fill to three cycles after it, once on each engine port,
which gives twelve runs. The fill takes its slot two cycles after it
arrives, and the slot stops S2 in that cycle and the next, at whose end the
pending queue applies the event. B sent with the fill or one cycle after it
is therefore held in S2 across that edge, while an earlier B has already
queued behind A and a later B is still in S1 or on the pins. The test reads
B's place at the event and fails with a message of its own when the run's
place is not reached. A B in S2 or in the queue must return DATA_ERR after
A with no further RdOwn, and a later B must return OK after exactly one new
RdOwn, which the testbench fills without error. Before the fix the four
runs that hold B in S2 failed:

.. code-block:: text

   cycle 374: fill-error event of line 0x00000040c applied, B held in S2
   FAIL  run 2: B (tag 0x011, line 0x00000040c) got status OK, expected DATA_ERR
   FAIL  run 2: 1 RdOwn for the line after its fill error, with B waiting on it
   fill_error_s2: 8 passed, 4 failed

The pending queue applies an event to the entries that exist and to the
entry written at the same edge, but the fill's slot holds S2 at that edge,
so B had no entry yet and none was written. B then queued behind A without
the flag, missed once A had completed, sent a second RdOwn and was answered
OK. The fix keeps the error in a register, ``held_error``, while a new
request on the failing line stays in S2, and writes it into the request's
entry when it leaves. It is applied to ``heron_slice_pending.sv`` after the
freeze with this failing test as its reason. The specification now states
which requests count as waiting on a failed fill (section 4.5). The results
before and after the fix are given in the following table.

=======================================  ============  =========================  =========================
Place of B at the event                  Runs          Before the fix             With the fix
=======================================  ============  =========================  =========================
pending queue (B sent 1 or 2 early)      0, 1, 6, 7    PASS, DATA_ERR             PASS, DATA_ERR
held in S2 (B sent 0 or 1 late)          2, 3, 8, 9    FAIL, OK, second RdOwn     PASS, DATA_ERR
S1 or pins (B sent 2 or 3 late)          4, 5, 10, 11  PASS, OK, second RdOwn     PASS, OK, second RdOwn
=======================================  ============  =========================  =========================

The fix is kept as ``tests/cases/fill_error_s2_fix.patch``, and ``make
ci-replay`` requires the test to pass on the RTL and to fail with the
message above on a copy from which the patch is taken out again (``make
fill-error-s2-frozen``). The replay-error test passes on the fixed RTL and
still fails on its own frozen copy.

The sign-off command's design, bench, coverage and mutant checks of the top
and its design, bench and coverage checks of the slice pass on the fixed
RTL (commit ``c74bbe5``). The bench passes 16 of 16 items. The mutant
check catches 28 of 30 and 19 of 20, as before the fix, and its three
survivors are the victim-eligibility term in slice 0, a counter's clock
gate enable and the snoop-protection term of the pending queue, none of
them in the lines of the fix.
Coverage is 99.77% of lines (1,716 of 1,720) and 99.68% of branches (630 of
632). The two lines of the fix that write the held flag into the entry are
among the uncovered ones, because no bench run holds a request in S2 across
a failing fill, so only the slice test reaches them. The lock check failed
in both runs, because the limits files of that checkout differ from the
locked ones, which the fix does not touch.

Two points are left open. Whether the top can bring a new request into S2
of the slice within the two cycles before a failing fill takes its slot has
not been measured, and the testbench has no run that aims at it. The
testbench's reference model also decides which requests fail at the cycle
in which the host sends GO-I, GO-Err or ``goerr`` data, while the slice
decides at the edge at which it applies the failed fill, a few cycles
later. A request accepted between the two would be expected to return OK by
the model and return DATA_ERR from the block if it reaches S2 in time. The
bench runs report no such mismatch.

The engine request buffers
--------------------------

Commits ``2d4a29a`` and ``20344c0`` change ``heron_skid`` where
``LATE_VALID`` is set (the two engine request buffers): the skid data
register takes ``in_data`` on every edge that its gate is open, and the main
data register on every edge that it advances, so the request valid reaches
only the two valid flags. The register values that change are read only
while their valid flag is set. On the RTL of ``20344c0`` the top's function
checks (``signoff run signoff/heron_pxc.toml --only
lock,design,bench,coverage,mutants -j 3``) gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 162 s
   PASS  coverage     4 of 4 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 658 s

with the workload's figures unchanged (11 cycles of hit latency, 429 and
428 lines per 1,000 cycles). Two mutants survive: the slice's busy-row term
of ``stage_ways`` (``heron_slice_ctrl.sv``, line 524) and a counter's
clock-gate enable in ``heron_csr.sv``, line 218; the same two survived the
run on the RTL of ``2d4a29a``.
``make fourstate-top`` on the synthesized top passes (29 outputs known
after reset), and ``make sram-enables`` passes on both of its runs.

Refused grants, held pulled lines and a core reset over an access
------------------------------------------------------------------

Three faults of the top were found by reading the RTL against the
documents, and each got a case in an existing run before its mend. Each
case fails on the RTL before the mend:

=======================  ==========  ====================================================
Case                     Run         Failure before the mend
=======================  ==========  ====================================================
snoop after GO-I or      snoop       the snoop of line 0x72f after GO state 0x3 not
GO-Err, data held                    answered within 40 cycles, and the same for GO
                                     state 0x4 (commit ``9a27cc9``)
core reset over a        reset_core  all six directed accesses wrong and acknowledged
register access                      while ``rst_n`` was low; 28 of 120 offsets of a
                                     swept 10 ns reset read 0, 20 of them acknowledged
                                     during the reset; 12 of 60 with ``test_mode`` high
                                     (commits ``d7daeda``, ``6939fd1``)
pulled line held at      evict       a DirtyEvict reusing CQID 16 while the pulled data
the D2H data pins                    of UQID 0x800 was unsent, STATUS counting one row
                                     in use of three, and a RdOwn of the victim (commits
                                     ``3daf477``, ``8de6830``, ``3af5147``)
=======================  ==========  ====================================================

The mends are ``c45360b`` (the tracker shows only granted GOs to the snoop
lookup), ``6dbf4a9`` (a synchronizer of ``rst_n`` on ``clk_csr`` clears the
acknowledge in flight and holds off ``finish`` during the reset) and
``fde651a`` (a writeback row is freed by the registered handshake at the
D2H data pins, its row number travelling with the line through the link's
output buffer). Before the last mend the evict case also failed with a
variant that lets the rows push only into an empty buffer whose pin ready
is high, so the case tells the two apart. On the RTL of ``2eee0d0`` the
top's function checks (``signoff run signoff/heron_pxc.toml --only
lock,design,bench,coverage,mutants -j 2``) gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     4 of 4 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 917 s

with the workload's figures unchanged (11 cycles of hit latency, 429 and
428 lines per 1,000 cycles). One mutant survives, the slice's busy-row
term of ``stage_ways`` (``heron_slice_ctrl.sv``, line 524), as before.
It ties bit 1 of the way number of busy stage 4, which is S7, to 0, and is
the S7 term of section 3. No case was found that it changes. An induction
proof on a model of the slice (clock gates as load enables, two tag rows,
requests to two sets) shows that a hit in S7 always holds the check-byte
reservation that stops every op in S2 but error replays and bypassed ops.
That a bypassed op beside such a hit never chooses a victim was checked
only by a bounded proof to 17 cycles from reset and from a warmed set, and
by bench runs of the mutated RTL with random seeds 1 to 150, none of which
failed. The model and its scripts were run outside the repository and are
not kept.
The same checks on commit ``8562f9a`` (``-j 3``) pass with the same
figures and the same survivor: bench 16 of 16 in 124 s, coverage 4 of 4 in
130 s and mutants 2 of 2 in 629 s.

Left open by these cases:

- A snoop row is still freed when its line enters the link's output
  buffer, so a RdOwn can follow an RspIFwdM whose data waits at the pins.
  The interface specification allows RdOwn while a snoop of the line waits
  for its response, and states no rule on its data, so no case tests it.
- The host model's check of RdOwn against unsent pulls is on only in the
  evict run. Switched on in all twelve runs as a probe, every run passed on
  the mended RTL, and backpressure and random seed 1 failed on the RTL
  before the mend.
- The new reset synchronizer's output falls with ``rst_n`` and meets
  ``request_q``, ``ack_q`` and the read data's gate enable directly. A
  reset that falls within the setup and hold window of the ``clk_csr`` edge
  that would finish an access can resolve those three differently. The
  crossing check does not judge reset-domain crossings, and no case tests
  it. With ``test_mode`` high, a core reset shorter than about two ``clk``
  cycles is not tested either.
- A write that the core carried out before a core reset is carried out
  again after it. An ERR_INJECT arm that a fill used up before the reset is
  therefore armed again.

4 Project checks
================

The project's own checks ran first on the netlists of the trial and placed
databases, then on the routed slice of run 22 and the top of run 23 after
its clock tree, and last on the routed slice of run 22 with the routed top
of run 33. Each was first seen to fail on its bad input in
``tests/cases``. The following table gives the latest result of each.

=====================  ==========================================================  ===================
Check                  Result                                                      Netlists
=====================  ==========================================================  ===================
scan shift             PASS: slice 20 chains of 358, all 7,160 flops               routed slice
scan shift             PASS: top 116 chains, 40,138 flops shifted (11,498 of the   routed slice,
                       top's own and the slices' 80 chains)                        routed top
four-state reset       PASS: every output known after reset on both levels;        synthesized
                       readies rise 69 edges after ``rst_n``
SRAM enables           PASS: 12,580 hits, at most 2 data SRAMs each, no follower   RTL
                       read, none in the 4,000 idle cycles
power at TT            PASS: block idle 8.4% and quarter load 32.5% of full        routed slice,
                       load; each slice 2.4% and 28.0 to 28.3%, top 14.0% and      routed top
                       36.5%
cell shares            PASS: slice 0.29% SLVT, 7,159 of 7,160 flops gated;         routed slice,
                       top 3.42% SLVT, 10,877 of 11,515 gated                      routed top
floorplan              PASS: slice 53.0%, channels, pins, chains; top 54.4% with   routed slice,
                       the macros, 1,744 pins in the pin file's order, 36 chains   routed top
flat timing            FAIL: setup at SS -554.8 ps top to slice, -255.1 ps slice   routed slice,
                       to top, -236.3 ps inside the top, +5.4 ps in each slice;    routed top
                       hold at FF -37.5 ps inside the top, +0.6 ps slice to top
clock tree             PASS: boundary skew -23.2 to -10.0 ps at SS, TT and FF      routed slice,
                       against the slice SDC's 60 ps                               routed top
replay error           PASS: all four runs, and the frozen pending queue fails     slice RTL
                       (section 3)
fill error in S2       PASS: all twelve runs, and the pending queue without its    slice RTL
                       S2 fix fails runs 2, 3, 8 and 9 (section 3)
=====================  ==========================================================  ===================

On the two routed levels (run 22's slice and run 33's top, each with its
extracted SPEF) standard-cell power at TT is 61.2 mW at full load, 19.9 mW
at quarter load and 5.1 mW idle for the block (7.3 to 7.4, 2.1 and 0.18 mW a
slice, 31.8, 11.6 and 4.4 mW for the top). The top's idle power is its
clock tree and leakage, 14.0% of its full load. The SRAMs add an estimated
58.9, 15.5 and 0 mW, which gives 120.1, 35.4 and 5.1 mW in all.

Flat timing of the two routed levels gives the following setup at SS:

.. code-block:: text

   group                      wns_ps       tns_ps   failing  worst path
   top to slice               -554.8     -68392.4       774  fill_data[113]_reg/QN -> u_slice3/slot_data[113]_reg/D
   slice to top               -255.1     -37833.4       365  u_slice0/wb_data[471]_reg/QN -> u_evict_rows.merge_low_q[57]_reg/D
   inside top                 -236.3    -110159.1      2135  head_addr[40]_reg/QN -> slice_req_opa[97]_reg/D
   inside u_slice0               5.4          0.0         0  u_slice0/u_lineop.slot_busy_reg/QN -> u_slice0/u_data.g_word[0].u_word.u_sram/wd_in[13]

The worst paths cross the nets into the slices' pins, whose slew no limit
covered in run 33 (``runs/top-backend.rst``, section 9). Flat timing reads
them 284 ps worse than the top's own timing with the slice's view, whose
setup and hold at each input pin are single values that do not grow with
the slew arriving there. Hold at FF misses only inside the
top (-37.5 ps, 204 endpoints), on the engine request inputs into their
skid registers.

The clock-tree check (``make clock-tree``) reads the same flat session one
corner at a time and takes the clock arrival at every register, clock gate
and SRAM clock pin, 40,523 in all. It judges the boundary skew, the mean
arrival of each slice's leaves less that of the 891 top registers that
drive the copy's inputs, against the 60 ps that the slice SDC leaves of
half the period. Skew and clock slew inside each level are reported only,
since the sign-off command judges them. Its figures on run 22's slice and
run 33's top are given in the following table (ps).

======  ===============  ===============  ===========================  ==========================
Corner  Top leaves:      Facing top       Slice leaves: mean of the    Boundary skew, slices
        mean, skew,      registers:       four copies, skew, worst     0 to 3
        worst slew       mean, skew       slew
======  ===============  ===============  ===========================  ==========================
SS      838.7, 117.8,    842.9, 80.0      819.7 to 828.7, 157.5, 95.5  -14.2, -14.9, -20.1, -23.2
        169.5
TT      600.9, 76.4,     605.6, 62.3      586.1 to 593.9, 107.7, 84.3  -11.7, -12.4, -16.5, -19.5
        154.1
FF      468.8, 73.4,     473.5, 54.3      456.7 to 463.5, 80.5, 79.5   -10.0, -10.6, -14.0, -16.8
        147.4
======  ===============  ===============  ===========================  ==========================

The strip's registers clock 10 to 23 ps after the slices' leaves, so the
balance loop's last step overshot by that much, within the budget. The
worst single pair across the boundary is a slice's ``wb_data`` register
launching 70.2 ps (FF) to 120.6 ps (SS) before the top's merge registers,
which agrees with the +0.6 ps of hold that flat timing gives from slice to
top. At TT, 508 of the top's flops see more than 60 ps of clock slew, at
most 154.1 ps at ``head_opa[38]_reg``. The case in
``tests/cases/clock_boundary`` passes with its own slice parasitics and
fails with a slice clock 197 ps late, with a missing SPEF and with an SDC
that holds no budget (``make clock-tree-case``).

The figures of run 23's checks follow. The power figures came from the routed slice of run 22, with its tree and
its extracted SPEF in each copy, and the top's synthesized netlist of the
frozen RTL, with pin loads only and each clock gate's output taken at a
20 ps transition in place of a tree, all driven by the workload run on the
netlist. Standard-cell power at TT was 39.0 mW at full load, 11.5 mW at
quarter load and 1.58 mW idle for the block (7.4, 2.1 and 0.18 mW a slice).
The SRAMs add an estimated 58.9 mW, 15.5 mW and 0 mW by the stated figures
per enable. The slices' root gates were open 99.7% of the cycles at full
load, 25.4% at quarter load and never while idle. On the synthesized
netlists of the morning the ratios had been 3.0% and 28.1%.

The flat timing run joined run 23's top after its tree, with parasitics
estimated from its placement, to run 22's routed slice with its extracted
SPEF, both with propagated clocks. Its setup at SS by group:

.. code-block:: text

   top to slice                 70.1          0.0         0  fill_data[386]_reg/QN -> u_slice0/slot_data[386]_reg/D
   slice to top               -203.7     -33402.4       295  u_slice0/rsp_valid_reg/QN -> merge_data[25]_reg/D
   inside top                 -261.2     -42370.5      1241  eng0_rsp_ready -> u_eng0.u_response.u_skid_gate.u_icg/ENA
   inside u_slice0              -4.1         -7.7         2  u_slice0/u_exec.s6_op[2]_reg/QN -> u_slice0/u_exec.s7_new[42]_reg/D

Hold at FF gave -58.7 ps inside the top (1,102 endpoints), -13.2 ps from
slice to top (61) and +3.4 ps inside each slice, the same as the
slice's own sign-off run. The setup misses are those of the top's own
timing after its tree (run 23), whose clock buffers repair had swapped to
SLVT, and the slice's last 4.1 ps. The top's hold misses here, against
+4.8 ps in its own tree stage, have not been traced yet.

The scan shift check of the routed slice first stopped at elaboration,
because repair had used ``ICGx4_ASAP7_75t_SL`` and only
``ICGx1_ASAP7_75t_R`` had a model. ``tb/models/ICG_ASAP7_75t.sv`` now
models every size and flavor of the clock gate.

5 Not run
=========

Gate-level simulation has not been run by the project; the sign-off tool's
``gatesim`` check does it. On run 22's slice it first failed every run from
its random starts, because the bench set ``rst_n`` low at time 0, which
gives the asynchronous resets no falling edge when the simulator starts the
signal at 0. Both resets now fall 1 ps into each run, and the check passes
all 24 runs on the slice's synthesized and routed netlists.

On the top's run 33 the check failed every run from the second and third
random starts and from all ones at the first clock edge, in checks of the
slices' RTL (``heron_slice_rsp.sv`` and ``heron_slice_lineop.sv``), which
those runs simulate from RTL: the slice's retimed reset still held its
start value at that edge. Commit ``90d16a7`` gives each of the six slice
units with checks a flag, zero at the start of simulation, that the reset
sets, and the checks act only once it is set. Synthesis drops the checks
and the flag. The check then passes all twelve runs from all four starts on
the top's synthesized netlist; the top's final netlist of that RTL does not
exist yet. The slice's sign-off run of run 41 passes all 24 of its runs,
and its mutant check catches 26 of 30 and 15 of 20 with that commit; a run
of the top's function checks on it (lock, design, bench, coverage,
mutants) passes as well.
