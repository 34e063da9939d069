..
   ===========================================================================
   data-resets.rst
   Data registers of the top without reset
   ===========================================================================

==============================
Data registers without reset
==============================

1 Change
========

Every register of the top had a synchronous reset, the data registers
included. Most of those resets served no function: each such register is
read only while a reset valid flag, a count, a read pointer or a row state
says that it holds a value, so its reset value never reaches a consumer.
Each reset still cost a gate in front of the flop, on the data path, and
the reset net had to fan out to every bit.

Commit ``9140211`` removed the reset from 348 such registers of the top
(10,630 bits), as a trial. Flags that reach a counter or a status bit,
lookup match vectors, the indices that select a unit's own entries, and
every valid, state, counter, pointer and credit register kept theirs. The
slice was not changed. The trial placed worse (section 6), so its RTL and
its specification text were not taken into the main line, where every
register keeps its reset. The commit stays in the history.

2 Registers by unit
===================

The registers without reset are counted by unit in the following table.
The last column is the drop in cells, buffers and ties aside, when the top
is synthesized with that unit's change alone, against 51,219 for the
unchanged top. These figures include ABC's mapping of the whole top, which
moves by a few hundred cells from one netlist to the next (the 16 bits of
the top level give 370 cells, the miss queues a rise of 131). The nine add
up to 5,580, against 5,588 for all changes together.

================================  =========  ======  ==============
Unit                              Registers  Bits    Cells saved
================================  =========  ======  ==============
skid buffers (7 instances)        14         2,224   900
crossbar                          22         2,148   781
link                              8          601     920
tracker                           57         1,300   1,536
writeback rows                    222        3,434   1,219
snoop dispatch                    12         231     7
miss queues (4)                   8          568     -131
register block                    4          108     -22
top level                         1          16      370
all                               348        10,630  5,588
================================  =========  ======  ==============

The skid buffers are those of the two engine ports (request and response)
and of the three D2H channels. The line buffer, the fill encoder and the
writeback checker hold no registers.

3 Synthesis
===========

The top was synthesized with ``make build/heron_pxc/synth.v`` on the commit
before the change (``d817d55``) and on ``9140211``, and counted by the size
check of ``signoff run signoff/heron_pxc.toml --only lock,design,size``.
The figures are given in the following table. The sync-reset count is that
of Yosys's generic cells before technology mapping, and the area leaves the
slices out.

=====================================  ===========  ===========
Figure                                 ``d817d55``  ``9140211``
=====================================  ===========  ===========
cells, buffers and ties aside          51,219       45,631
cells in all                           56,181       49,096
buffers                                4,960        3,463
flops                                  11,968       11,964
flops with a synchronous reset         7,653        1,399
area, um2                              11,082.9     10,408.1
=====================================  ===========  ===========

The size check reports::

    before  51219 cells (at most 1.53e+05), buffers and ties aside; 102000 planned
    after   45631 cells (at most 1.53e+05), buffers and ties aside; 102000 planned

The four flops that left hold bit 1 of the D2H request opcode and bit 2 of
the D2H response opcode, in the main and skid registers of each channel.
Both opcodes of each channel set that bit, so without a reset it is
constant, and Yosys ties the two outputs high. ``signoff/heron_pxc.toml``
now allows them as constant outputs, as it allows the bits that are tied
low.

4 Checks
========

The results of the checks on both netlists are given in the following
table. The function checks were run only on ``9140211``.

==============================================  ===================  =============================
Check                                           ``d817d55``          ``9140211``
==============================================  ===================  =============================
testbench, 12 runs (signoff bench)              not run              pass
coverage, lines and branches                    not run              99.88% (1,623 of 1,625),
                                                                     99.83% (590 of 591)
mutants, all and control                        not run              28 of 30, 19 of 20
four-state run (``make fourstate-top``)         pass, 29 outputs     pass, 29 outputs
four-state case (``make fourstate-case``)       --                   fails on its case as it must
gate level, synthesized netlist, 48 runs        48 pass              36 pass, 12 fail
gate level, final netlist                       not run              not run
==============================================  ===================  =============================

The testbench figures are unchanged: hit latency 11 cycles, 2,000 spread
hits and 1,000 same-word hits per 1,000 cycles, 429 H2D and 428 D2H lines
per 1,000 cycles. The mutants that survive are a slice tag-pipeline term, a
counter's clock-gate enable stuck at 1 and a term of the pending queue's
snoop protection, none in the changed code. The four-state run gives::

    model assertion errors: 216 before reset acted, 0 after
    FOURSTATE PASS  29 outputs known at every sample after reset acted

on both netlists. Every clock gate opens during reset, so the registers
without reset load the inputs, which the run holds at 0, and no output is
unknown after the reset has acted. No new allowance was needed in the
script.

5 Gate-level failure
====================

The gate-level check fails from its second random start in all twelve
runs, each time at the second clock edge::

    [2000] %Error: heron_slice_ctrl.sv:682: Assertion failed in heron_tb.dut.u_u_slice3.u_ctrl: request during the tag sweep

The check that fails is one of the slice's RTL checks, which the top's
gate-level runs simulate from RTL. The checks start once the slice's
registered reset ``rst_q`` has been seen low at an edge. From a random
start, ``rst_q`` can start low and then load a high start value of the
top's ``slice_rst_n_q``, so the checks act at the second edge, while the
slice's state still holds its random start. No register of the top that
lost its reset is involved: ``rst_n`` falls at 1 ps, and the failure comes
before the reset has reached the slice. Which starts run into this depends
on the netlist, and the change moved the sign-off's second start onto it.

The compiled benches of both netlists were run from more random starts to
confirm this. The results are given in the following table.

=============================================  ==============  ==============
Runs                                           ``d817d55``     ``9140211``
=============================================  ==============  ==============
``test=basic``, starts 2 to 201                162 pass        159 pass
                                               38 fail         41 fail
every test, starts 4 to 13 (120 runs)          not run         108 pass,
                                                               12 fail
=============================================  ==============  ==============

Every failure on either netlist is the same check at 2,000 ps. No run that
got past it failed.

A fix belongs in the slice's checks. Counting the reset as seen only after
``rst_q`` has been low on two consecutive edges is enough, because the
top's two-register reset path cannot give that from its start values. A
trial bench was built on a copy of the RTL with that change in the six
slice units that have checks, on the netlist of ``9140211``. It passed all
48 runs of the sign-off's four starts and 200 of 200 random starts of
``test=basic``. That change was made in commit ``9f3184e``.

6 Placement, run 46
===================

Run 46 synthesized and placed the top of ``9140211`` with the flow of
commit ``bb35312``, on 4 threads (placement 27 min), on the views of run
41's slice. Run 41's placed top, of the same scripts but with every reset,
was timed again on the same views. Both were read at SS with the
placement's wire estimate, as the following table shows.

=======================================  ===============  ===============
Figure                                   Run 41           Run 46
=======================================  ===============  ===============
cells placed, taps aside                 50,114           46,675
design area (slices as macros)           112,472 um2      112,397 um2
worst setup slack                        -80.1 ps         -162.3 ps
setup TNS                                -10,924.8 ps     -43,389.9 ps
failing setup endpoints                  399              1,165
``eng0_rsp_valid``                       -26.5 ps         -162.3 ps
``merge_tag[23]_reg/D``                  -60.4 ps         -121.7 ps
``eng0_rsp_tag[7]_reg/D``                -70.9 ps         -74.8 ps
hold, worst                              +40.2 ps         +14.9 ps
=======================================  ===============  ===============

The count gains and the paths do not. With most of its loads gone, the
core reset no longer holds the port synchronizers near their ports, and
run 46 put ``u_eng0_reset.stage_q[2]_reg`` far from the engine pins, so
its path to ``eng0_rsp_valid`` crosses the strip on a 222 ps slew. The
crossbar's response merge, which the slot data registers fed through
their reset gates, now starts at ``u_crossbar.g_response[1].pop_q_reg``
and lost 61 ps. Each placement is one sample of a noisy placer, but both
losses have a cause in the change. The RTL change is therefore not kept,
and the RTL stays as it was. A new trial needs the port synchronizers held
at their ports and the merge's select path looked at first.

7 Not judged
============

Run 46's tree stage runs on this RTL to judge the tree stage's new steps,
and its figures are in runs/clock-insertion.rst. The gate-level runs on a
final netlist, the structure and crossing checks, equivalence and the other
sign-off checks were not run on this RTL. The four-state run held every
input at 0 through the reset. With undefined inputs the response and D2H
fields would be undefined while their valid is low, which the interface
would have had to allow.
