..
   ===========================================================================
   trial-synthesis.rst
   First synthesis of both levels and the queue depth
   ===========================================================================

===========================
Trial synthesis, 2026-12-20
===========================

1 Counts
========

Both levels were synthesized at full size from their first RTL. The counts
are given in the following table, together with the later ones that the
choice below rests on.

=====================================  ===========  ===========  =========  ===========
Netlist                                Depth        Cells        Flops      Buffers
=====================================  ===========  ===========  =========  ===========
slice, generic Yosys cells             8            28,282       7,750      --
slice, ASAP7, ``abc -D 1000``          8            34,823       7,772      3,440
slice, ASAP7, ABC speed script         6            33,541       7,069      3,993
top, ASAP7 RVT, ``abc -D 1000``        8            47,580       11,072     --
top, ASAP7, ABC speed script           6            65,329       11,110     8,348
=====================================  ===========  ===========  =========  ===========

The plan estimated 24,000 cells for the slice and 17,000 for the top. The
slice is about 24% over once ABC's buffers are set aside, and the top more
than three times over. The top's largest units are the DirtyEvict rows with
their 40-way selects, the snoop unit's 56-line compare, the tracker and the
crossbar's response buffers.

2 Queue depth
=============

The pending-queue depth moves the slice's size most, by two entries of 182
bits in the input buffer and two in the queue for each step. Because both
levels came out above the plan, the depth was set to 6, the smallest that
the requirements allow. The number of RdOwn that a slice holds was first
set to half the depth, which left the tracker's entries 12 to 15 unused and
the full-load link traffic at 408 lines per 1,000 cycles. It is now a
quarter of the tracker, 4 a slice, which the queue of 6 covers. The workload
run then gives 427 lines per 1,000 cycles in each direction. The D2H request
channel limits a miss-saturated pattern to 500, because each miss sends both
RdOwn and DirtyEvict on it.

3 Open
======

The top stays far above its estimate. Reading the DirtyEvict rows through
one-hot selects and dropping one of the link's two D2H data registers are
the next steps. The size check of the sign-off tool allows the top 1.5 times
the 34,000 cells of its limits, buffers and ties aside.
