..
   ===========================================================================
   scan-restitch.rst
   Scan chains stitched again after the clock tree, run 43
   ===========================================================================

=================================================
Scan chains stitched again after the tree, run 43
=================================================

1 Cause
=======

The placement stage stitches each chain by location, before the clock tree
exists. The slice's tree stage then inserted 6,216 hold buffers (run 41),
15% of its 41,008 cells, on 3,904 endpoints, of which 2,230 were shift
paths, from the ``QN`` of one scan flop to the ``SI`` of the next. The flow
leaves ``scan_en`` free, so hold repair at FF sees every shift path. A
chain ordered by location passes freely between gated branches of the
tree.

Run 43 timed the 7,140 flop-to-flop shift paths of run 41's slice tree at
FF before repair. The split is by clock path, as the following table shows.

===============================  =======  ============  ================
Shift paths                      Count    Under 10 ps   Least slack ps
===============================  =======  ============  ================
launch and capture on one leaf   2,623    0             +20.8
on different leaf nets           4,517    2,213         -31.9
===============================  =======  ============  ================

Clock arrivals at the flops spread over only 40 ps (200.7 to 239.2 ps at
FF), so the loss is not the arrival difference alone. Pessimism removal
gives back the clock above the last net that two flops share, and below it
the capture is timed late and the launch early. In a typical path of the
second kind the two flops share the clock down to ``clkbuf_0_gclk`` (84.0
ps early, 97.0 ps late). Below it the launch takes 125.6 ps early and the
capture 171.3 ps late, 1.18 times its early 145.5 ps:

.. code-block:: text

    0.43  209.62 ^ u_pending.g_entry[1].stored[112]_reg/CLK (SDFHx1_ASAP7_75t_R)
   34.67  244.29 v u_pending.g_entry[1].stored[112]_reg/QN (SDFHx1_ASAP7_75t_R)
    0.04  244.33 v u_pending.g_entry[4].stored[112]_reg/SI (SDFHx1_ASAP7_75t_R)
          ...
    1.09  268.25 ^ u_pending.g_entry[4].stored[112]_reg/CLK (SDFHx1_ASAP7_75t_R)
    8.00  276.25   clock uncertainty
  -12.94  263.32   clock reconvergence pessimism
    6.14  269.46   library hold time
          ...
          -25.13   slack (VIOLATED)

2 Fix
=====

``flow/scan_restitch.tcl`` runs in the tree stage once the tree, the SRAM
clock pins and the port registers are settled, and before repair. It walks
each own chain from its ``scan_in`` port and orders the chain's flops
again. It charges a shift path with the hold it loses to the clock, which
is 1.2 times the capture's early arrival below the last shared clock net,
less the launch's. The next flop is the nearest one that loses no more
than 10 ps. Where none is left, the walk takes the flop of least loss, with
distance charged at 0.3 ps a micron. The three values are set in the
targets file as in the following table.

=================================  =======  ======================================
Target                             Value    Meaning
=================================  =======  ======================================
``scan_hold_window_ps``            10       loss that a shift path may take
``scan_late_clock_ratio``          1.2      late over early clock at FF
``scan_wire_ps_um``                0.3      charge on distance where no flop fits
=================================  =======  ======================================

With a ratio of 1.2, every shift path of run 41's tree that lost less than
10 ps had at least 11.5 ps of hold slack. Each chain keeps its flops, its
ports, its clock and its length, so the inversion of each chain and the
clock split of the placement stage are unchanged. The script moves each
``SI`` pin, the first onto the net that fed the old first flop, and the
``scan_out`` buffers onto the new last ``QN`` net. It rewrites
``reports/scan_chains.txt`` in the placement's format. The placement's own
list is kept as ``reports/scan_chains_3_place.txt``, which the scan shift
of a placed netlist reads. Two buffers that had fed only an ``SI`` pin
(``place6086``, ``place6096``) were left without loads and are removed.

A first trial kept the chains in falling order of arrival alone, within a
5 ps window. It left 1,718 shift paths under the 10 ps margin, since it did
not see the clock that two flops share.

3 Run
=====

Run 43 takes run 41's placed slice and runs the tree stage on four threads
up to its repair section in 3 min. Its hold before repair (-86.52 ps) and
its area (12,212 um2, 51%) are run 41's. The repair section of
``flow/cts.tcl`` then ran on that tree twice, each in a session of 4.5 min,
once with the placement's chains and once after ``flow/scan_restitch.tcl``
of commit ``774e6be``, which took 30 s. The restitch printed:

.. code-block:: text

   scan: chain   0 clk           358 flops,    736 um to   1239 um, shift paths over the window  234 to   19
   scan: chain  15 clk           358 flops,    601 um to   1646 um, shift paths over the window  301 to   20
   scan: chain  16 clk           358 flops,   1000 um to    794 um, shift paths over the window   24 to    8
   scan: idle buffers removed: place6096, place6086
   scan: 20 chains restitched, 20473 um to 26967 um, shift paths over the 10 ps window 3347 to 360

and hold repair, first with the placement's chains, then restitched:

.. code-block:: text

   [INFO RSZ-0046] Found 3904 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6216 hold buffers.

   [INFO RSZ-0046] Found 1698 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3122 hold buffers.

4 Results
=========

The following table compares the two repairs. Shift paths are the ``SI``
endpoints timed at FF with the flow's constraints (``scan_en`` free, ten
cycles of setup and the hold check at the launch edge), before repair.
Cells, area and utilization are the stage's reports after repair.

=======================================  ==================  ==========
Figure                                   Placement's chains  Restitched
=======================================  ==================  ==========
shift paths with negative hold slack     825                 28
shift paths under the 10 ps margin       2,230               121
shift path TNS at FF                     -8,102.9 ps         -460.0 ps
worst shift path hold at FF              -50.4 ps            -51.7 ps
all hold violators at FF                 1,883               1,072
all hold TNS at FF                       -26,481.5 ps        -18,646.7 ps
chain wire, Manhattan                    20,473 um           26,967 um
setup endpoints failing before repair    8                   72
setup TNS before repair                  -351.4 ps           -1,186.0 ps
hold endpoints repaired                  3,904               1,698
hold buffers                             6,216               3,122
cells                                    41,008              37,939
SLVT cells                               93                  154
design area                              12,665 um2          12,443 um2
utilization                              53%                 52%
setup WNS after repair                   0.0 ps              0.0 ps
hold after repair, worst corner          +7.4 ps             +7.8 ps
=======================================  ==================  ==========

The worst shift paths are the first flop of each chain, timed from its
``scan_in`` port, which the script does not change (-51.7 ps at
``u_lineop.fill_id_q[1]_reg/SI``). Of the 1,072 hold violators at FF before
repair, 1,044 are functional paths, so most of the 3,122 hold buffers left
serve those.

5 Chains after the restitch
===========================

The floorplan check read the restitched database after repair:

.. code-block:: text

   PASS  chains        20 chains of 358 to 358 flops, limit 400; 0 passed to blocks; 7160 of 7160 scan flops stitched; broken: 0
   floorplan check: passed

The scan shift ran on the netlist of that database with the rewritten list
(``make scan-shift-slice THREADS=4 SCAN_SLICE_ODB=... SCAN_SLICE_CHAINS=...``):

.. code-block:: text

   icarus: build 5.0 s, run 27.2 s
   SCAN SHIFT PASS  20 of 20 chains, 7160 flops shifted, 7160 scan flops in heron_slice

Neither check compares the order of a chain with the list, because a
chain of the same length shifts the same way. The order was compared once
by tracing every chain in the database: all 20 chains matched the
rewritten list, and none matched the placement's list.

6 Run 45, the slice rebuilt with the restitch
=============================================

Run 45 builds the slice from synthesis with commit ``4f72e73`` (the
restitch of ``774e6be`` in the tree stage, the fill-error fix of
``c74bbe5``), on 8 threads. A first build of the same flow on the RTL of
``6b0e582`` stopped after its tree stage, because the later commit
``9f3184e`` changed the slice's simulation checks and, through them, the
netlist that synthesis gives. The following table sets both beside run
41's tree stage.

===============================  =======  ===================  ============
Figure                           Run 41   Run 45, ``6b0e582``  Run 45
===============================  =======  ===================  ============
shift paths over the window      --       3,432 to 351         3,162 to 348
hold buffers                     6,216    1,595                3,173
cells after repair               41,008   38,842               37,694
utilization                      53%      52%                  52%
setup WNS after repair           0.0 ps   +3.0 ps              +11.3 ps
hold after repair, worst corner  +7.4 ps  +8.7 ps              +8.4 ps
stage time, 8 threads            --       4 min 34 s           4 min 27 s
===============================  =======  ===================  ============

Run 45's global route ended without overflow in 3 min 45 s, at +10.7 ps of
setup and +10.0 ps of hold, with 37,993 cells.

7 Open
======

A third more chain wire loads the ``QN`` nets, which took the failing setup
endpoints before repair from 8 to 72 in run 43 (``wb_check[8]_reg`` to its
port at -98.0 ps), and in the top's run 47 left the ``QN`` of
``d2h_data_data[441]_reg`` at 918.9 ps of slew before repair. Repair met
both. The ``scan_in`` paths keep their hold buffers: a trial that starts
each chain on its earliest clock near the ``scan_in`` pin took run 41's
worst shift path from -51.7 ps to -30.5 ps, but it is not in the flow,
since run 45 was built before it. The top's targets carry the slice's
values, which were measured on the slice alone. Neither the floorplan check
nor the scan shift compares a chain's order with the list.
