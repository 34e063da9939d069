..
   ===========================================================================
   slice-placement.rst
   Placement of heron_slice at 1.0 GHz
   ===========================================================================

============================
Slice placement, runs 1 to 3
============================

1 First placement
=================

The first RTL placed on its designed floorplan (114.3 by 182.3 um, word
SRAMs in two mirrored columns, check-byte SRAM at the top of the logic
column, tag SRAMs at the bottom beside the pins) but missed timing badly.
The placement report gave:

.. code-block:: text

   wns_ps       -269.2
   tns_ps       -400945.8
   hold_ws_ps   0.2

The failing endpoints were counted by register group. The input buffer's
storage had 1,456 of them, the pseudo-LRU 192, the miss table 68 and the
ALU result 64. The worst path ran from ``s2_line`` through the launch
decision into ``u_ctrl.plru`` in 28 cells. The input buffer's storage was
written only when the S2 decision stalled S1, so every one of its flops
waited for that decision, and the pseudo-LRU was updated by the decision in
the same cycle.

2 Fixes
=======

The slice's RTL was changed without changing its behaviour. The input buffer
is written at its write pointer on every arriving request, and only its
pointers wait for the decision. The pseudo-LRU touch is applied one edge
later with a bypass into the victim choice. Hazard compares were moved into
S1 against the registered stage addresses, and the miss outputs, miss table
and pending entries load from every op in S2 with only their valid bits
waiting for the launch. Traces of every slice output were equal cycle for
cycle before and after on all bench runs. Run 2 then gave the following.

.. code-block:: text

   wns_ps       -211.3
   tns_ps       -35217.4
   hold_ws_ps   0.8

Its worst path was the ALU: ``u_exec.s6_op`` to ``u_exec.s7_new`` in 29
cells, a chain of AO21 gates. ``abc -D 1000`` had turned the ALU's
Kogge-Stone adder into a ripple chain. Synthesis now maps with the
platform's ABC speed script, under which the ALU alone times at 634 ps at SS
with RVT and LVT cells, against 1,062 ps before.

3 Third placement
=================

Run 3, with the speed script and the RTL of commit ``dc939e7``, meets the
period at placement:

.. code-block:: text

   wns_ps       75.7
   tns_ps       0.0
   hold_ws_ps   0.6
   Design area 11372 um^2 54% utilization.

Its worst paths are the root clock gate's enable from ``wake`` and the tag
SRAM's output through the S2 compare into the pending queue's age bits.
The clock is still ideal and there is no repair after the tree, so these
figures move once the clock tree is built.

4 Before and after
==================

The three runs compare as follows.

===  ==========  ===========  ==========================================
Run  WNS ps      TNS ps       Worst path
===  ==========  ===========  ==========================================
1    -269.2      -400,945.8   S2 decision into the pseudo-LRU, 28 cells
2    -211.3      -35,217.4    ALU as a ripple chain, 29 cells
3    +75.7       0            ``wake`` into the root clock gate
===  ==========  ===========  ==========================================

5 Fourth placement
==================

Run 6 places the slice of commit ``9ca7ebc``, in which a slice holds four
RdOwn instead of three. It still meets the period, with the ALU again the
worst path:

.. code-block:: text

   wns_ps       47.0
   tns_ps       0.0
   hold_ws_ps   0.3
   Design area 11411 um^2 54% utilization.

Synthesis gave 34,044 cells, of which 4,091 are buffers, and 7,160 flops.
``scripts/cell_shares.tcl`` counts no SLVT cell and 7,159 of the 7,160 flops
behind a clock gate; the one left is the reset register on the free-running
clock.

Not run yet: scan insertion, clock tree, routing and the sign-off corners.
