..
   ===========================================================================
   top-placement.rst
   Placement of heron_pxc at 1.0 GHz
   ===========================================================================

===========================
Top placement, runs 4 and 5
===========================

1 Congestion
============

The top was placed at 511.5 by 302.7 um with the four slices' abstracts in
a row along the north edge, 10 um apart, and the strip along the south edge
with the two line SRAMs apart. The first global route after placement
overflowed by 33,420, all of it vertical and over the slice row. The
congestion map showed the north-edge pins' nets crossing the slices. The
pin script now places every north pin over one of the three channels
between the slices. Run 5 then routes globally with an overflow of 56 and no
layer above 27% usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2692101        706872           26.26%             2 /  0 / 14
   M4             2514469        591275           23.51%             2 /  0 / 17
   M6             1778602        340630           19.15%             4 /  1 / 16
   Total         14538967       3158034           21.72%            11 /  6 / 56

2 Timing
========

Run 5 misses the period by 446 ps at SS:

.. code-block:: text

   wns_ps       -445.6
   tns_ps       -685680.5
   hold_ws_ps   25.2

The failing endpoints lie in the crossbar (1,296), the DirtyEvict rows
(711), the line buffer (526) and other top registers (409). The worst path
runs from ``u_evict_rows.own_pending_q`` to ``own_valid`` through a chain of
about 15 AO21 gates that selects among the 40 rows. The crossbar's failing
endpoints all start at ``eng0_rsp_ready`` and ``eng1_rsp_ready``, which pass
about 14 cells after their 450 ps input budget. Run 5 was made on a
snapshot of the RTL with the slices' parameter override removed, which
commit ``dc939e7`` then made in the repository.

3 Open
======

The response ready must be registered at the pin, the row selects made
one-hot and the line buffer's address path shortened. These are RTL work.
The grid check at the top also waits for the bump sources of the IR
analysis.
