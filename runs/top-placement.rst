..
   ===========================================================================
   top-placement.rst
   Placement of heron_pxc at 1.0 GHz
   ===========================================================================

=======================================
Top placement, runs 4, 5, 7 and 8
=======================================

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

3 Shorter paths
===============

Commit ``9ca7ebc`` registered the response ready at the engine pins behind a
skid pair, read the DirtyEvict rows and the tracker through one-hot selects
and clocked row state only while a row is in use. The top then synthesized
to 57,798 cells, 51,313 of them without buffers and ties (57,671 and 51,238
for commit ``d4d6a75`` in run 8). Run 7 placed it
on the slice of run 6:

.. code-block:: text

   wns_ps       -167.3
   tns_ps       -17011.7
   hold_ws_ps   25.3
   Design area 98889 um^2 63% utilization.

The worst path ran from the core reset synchronizer, which stands by the
reset pin on the north edge, to ``eng0_req_ready`` on the south edge, where
the handshakes are gated by it. Commit ``d4d6a75`` gave the port gating a
synchronizer of its own. Run 8 shows that synthesis merged the two equal
synchronizers into one, so the path is unchanged:

.. code-block:: text

   wns_ps       -172.2
   tns_ps       -26620.2
   hold_ws_ps   25.2

The failing endpoints of run 8 lie in the writeback merge register
(``u_evict_rows.merge_data_q``, 319, and ``merge_check_q``, 49), the line
buffer's write data (72), the DirtyEvict rows (58) and the fill and own
addresses to the slices (27). ``scripts/cell_shares.tcl`` counts no SLVT
cell and 10,749 of 11,294 flops (95.2%) behind a clock gate.

4 Before and after
==================

The top's placements compare as follows.

===  ==========  ===========  ================================================
Run  WNS ps      TNS ps       Worst path
===  ==========  ===========  ================================================
5    -445.6      -685,680.5   DirtyEvict row select into ``own_valid``
7    -167.3      -17,011.7    reset synchronizer to ``eng0_req_ready``
8    -172.2      -26,620.2    reset synchronizer to ``eng1_rsp_valid``
===  ==========  ===========  ================================================

Commit ``fda9d6b`` put a keep attribute on the synchronizers' stage
registers, and a trial synthesis then kept ``u_port_reset``. Run 9 halves
the total negative slack but not the worst path, which still starts at
``u_core_reset.stage2_q`` and now ends at ``eng1_rsp_valid`` and
``eng1_req_ready``:

.. code-block:: text

   wns_ps       -215.6
   tns_ps       -14580.9
   hold_ws_ps   25.1

So some part of the engine ports' output gating still reads the core's
synchronizer. Run 9 was not analysed further.

5 Open
======

Every engine and link output must be gated from the ports' own
synchronizer alone, the writeback merge must be
split so that the checker and the merge register take a cycle each, and the
line buffer's write data must come from a register. These are the next
runs. The grid check at the top also waits for the bump sources of the IR
analysis.
