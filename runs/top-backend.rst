..
   ===========================================================================
   top-backend.rst
   Placement and clock tree of heron_pxc after scan, runs 19 and 20
   ===========================================================================

================================================
Top placement and clock tree, runs 19 and 20
================================================

1 Slice views
=============

Until run 18 the top was placed on views written from the placed slice with
ideal clocks. Those views carry a meaningless clock tree path
(``max_clock_tree_path`` 9,518 ps at SS), which the top's timing subtracts
from every clock-to-output arc of the slice. Every path from a slice output
into the top then showed thousands of picoseconds of slack, while flat
timing of the same placements gave -345.1 ps on the writeback merge
(``u_slice3/wb_valid_reg`` to ``u_evict_rows.merge_check_q[8]_reg``). The
views are now written from a stage with a clock tree, and runs 19 and 20 use
views of run 18's slice after its clock tree (clock tree path 314 to 588 ps
at SS).

2 Placement
===========

Run 19 placed the RTL of 13:17 on those views and missed by 153.0 ps. Its
worst path still ran from ``u_core_reset.stage2_q_reg`` to
``eng1_req_ready``: synthesis merges equal registers, and the port gating's
own two-stage synchronizer had been merged into the core's. The port
synchronizer now has three stages. Whether or not its first two are merged,
its last stage is its own and is placed by the ports.

Run 20 (the RTL of commit ``a67f8e6``) placed at -80.9 ps, but its worst
paths started at ``rst_n``: the flow had left ``test_mode`` free as well as
``scan_en``, and so timed the synchronizer bypass, which carries ``rst_n``
to the port gating only in test mode. With ``test_mode`` at its functional
value, as sign-off holds it, the same placement gives:

.. code-block:: text

   wns max -31.63
   tns max -126.64
   eng0_req_ready (output)               520.00  551.63  -31.63 (VIOLATED)
   h2d_rsp_ready (output)                470.00  499.61  -29.61 (VIOLATED)
   h2d_data_ready (output)               470.00  499.20  -29.20 (VIOLATED)
   eng1_req_ready (output)               520.00  543.87  -23.87 (VIOLATED)
   u_evict_rows.merge_high_q[13]_reg/D   928.53  939.02  -10.49 (VIOLATED)

This is within the 50 ps that the trial netlist allows at placement. The
remaining port paths start at ``init_done_q_reg``, one flag that gates every
port group. Synthesis of commit ``a67f8e6`` gave 54,725 cells, of which 5,666
are BUFx2 and 2 ties, so 49,057 logic cells against the 51,000 that the size
check allows, and 11,505 flops.

Run 21 placed the RTL of commit ``0d946a9``, in which engine 0, engine 1
and the link each have a synchronizer and an init-done flag of their own, on
the same slice views with ``test_mode`` held. It gave -29.7 ps and
-106.2 ps, hold +35.6 ps, with four failing endpoints, all on the line
buffer's write data (``fill_write_row[1]_reg`` to
``u_line_buffer.u_high.u_sram/wd_in[129]``). Its synthesis gave 53,754
cells, 48,692 without buffers and ties, and 11,515 flops. A placement of
the same RTL without the keep on the synchronizers' registers merged the
three synchronizers again and missed by 122.5 ps at ``eng0_req_ready``.

3 Clock tree
============

The tree builder put the strip's registers at a mean latency of 1,035 ps
and the slices' clock pins about 390 ps after the root, so that their leaves
came at 856 ps. The flow then chains buffers in front of each slice's clock
pin, since those pins share their nets with the strip's registers:

.. code-block:: text

   clock balance: 11445 strip registers at 1035.2 ps, slice leaves at 856.3 ps
   clock balance: 5 x BUFx4_ASAP7_75t_R before u_slice0/clk
   ...
   clock balance: 11445 strip registers at 1033.8 ps, slice leaves at 1034.8 ps

A first version of the balance (run 19 and the first try of run 20) put the
chain both before the pins and at their new branch roots, and took 20 ps
for a BUFx4 that gives about 34 ps, so that the slices came 600 ps late and
the next round delayed the registers in turn. The insertion delay of about
1 ns is long, and its 5% derate costs setup and hold on every path whose
clock branches part early. A shorter top tree is open work.
