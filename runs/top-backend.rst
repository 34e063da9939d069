..
   ===========================================================================
   top-backend.rst
   Placement, clock tree and global route of heron_pxc
   ===========================================================================

================================================
Top placement and clock tree, runs 19 to 25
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

4 Clock tree trials
===================

The tree stage of run 20 was repeated without timing repair on run 20's
placement, to find where the insertion delay comes from. Each trial reports
the clock arrival at SS, with estimated parasitics, at the clock gates' clock
pins, at the strip's 11,445 registers and at the slices' clock pins. The
slices' leaves sit 449 ps below their pins (run 18).

.. code-block:: text

   clkbuf_0_clk              BUFx12f   (278.6,  65.8)  arrival  217.2
   delaybuf_104_clk ... 117  BUFx12f   14 in a row     arrival  326 to 609
   clkbuf_2_2_0_clk          BUFx12f   (329.9,  87.4)  arrival  632.9
   clkbuf_leaf_6_clk         BUFx8     (264.2,  79.5)  arrival  744.9
   u_tracker.u_data_gate.u_icg/CLK

The tree builder put the slices' clock pins and the 212 clock gates on one
macro tree, and counted the slices' own insertion delay as that of a sink.
It then delayed every clock gate by 14 buffers (about 300 ps) to meet the
slices' leaves, so that the strip's registers came at 960 ps. With the
slice pins taken off the net (trial 3) the strip's registers came at 612 ps
without any chain. The slices now get a branch of their own, built by the
flow from the clk pin down the channel between slices 1 and 2 and split
west and east under the slices. Whichever side is early is then delayed at
its root, as before.

The strip's registers still spread over 200 ps, because the gated
subtrees differ in depth. Each clock gate whose registers come early now
gets a chain of buffers in front of its clock pin, which also gives its
enable that time, and then each leaf net gets a chain after its driver, both
up to the group latency at the 90th percentile. The first version of the
leaf step delayed whole nets that fed several groups, which put some
registers 180 ps late (trial 5); it now moves only the group's own loads.

The trials compare as follows.

=====  ==========================================  =========  ================  ==========  ========
Trial  Change                                      Gates ps   Registers ps      Slices ps   WNS ps
=====  ==========================================  =========  ================  ==========  ========
1      run 20's settings                           867        958 (834-1054)    389         -234.5
2      macro clusters of 10 in 60 um, levels       883        961 (843-1048)    362         -265.4
3      slice pins off the tree                     529        612 (504-718)     --          --
4      slice branch, buffers every 60 um           822        908 (801-1015)    459         -285.5
5      gate balance, branch every 140 um           735        844 (792-1027)    397         -281.7
6      loads of a group only, BUFx16f every 50 um  825        934 (883-967)     480         -245.0
7      leaf balance, BUFx12f every 140 um          669        792 (767-840)     335         -239.6
=====  ==========================================  =========  ================  ==========  ========

The slice branch is the longest part of the tree: about 400 um from the pin
to each slice pin, at 0.75 to 1.05 ps/um at SS, so that the slices' leaves
cannot come before about 780 ps. The worst paths before repair in trial 7
are the slices' writeback data into the merge registers and the enables of
the clock gates at the ports, which the next section takes up.

5 Run 23
========

Run 23 places the RTL of commit ``0d946a9`` in the outline that the slice
of run 22 now sets: 584.9 by 365.6 um, so that the top keeps its aspect
ratio of 1.6 with a strip of about 170 um. Placement with ideal clocks gave
-65.1 ps (TNS -279.2 ps), on the slices' writeback data into the merge
registers. The tree of section 4 was built on the slice views of run 22's
tree (mean leaf latency 454.1 ps); the routed slice's views, which sign-off
uses, give 430.5 ps.

.. code-block:: text

   gates balance: 249 groups from 530.2 to 663.3 ps, goal 635.9 ps, 204 buffers
   leaves balance: 1063 groups from 584.2 to 684.5 ps, goal 662.4 ps, 517 buffers
   clock balance: 11455 strip registers at 679.4 ps, slice leaves at 807.3 ps
   clock balance: 4 x BUFx4_ASAP7_75t_R at the root of net31711
   clock balance: 11455 strip registers at 838.3 ps, slice leaves at 869.4 ps

Before repair the tree left -242.3 ps (1,548 endpoints) and -73.2 ps of
hold. Setup repair over 30% of the endpoints ran for 23 minutes and ended
at -165.8 ps with 2,543 cells resized, 2,148 of them to another threshold;
hold repair added 7,215 buffers and left +4.8 ps. The worst paths after
repair run from a slice's response valid into the crossbar's merge
registers (``u_slice0/rsp_valid`` to ``merge_data[25]_reg``), and from the
ports' ready inputs into the enables of the clock gates at the ports
(``d2h_data_ready`` to ``u_link.u_d2h_data.u_skid_gate.u_icg/ENA``, 219 ps of
logic behind a 550 ps input budget and a gate clocked about 200 ps ahead
of the registers). Repair had also moved the tree itself: it swapped the
root chain and most of the strip's clock buffers to SLVT, which brought the
strip's registers about 150 ps ahead of the slices' leaves and opened the
slice-to-merge paths. The flow now keeps every cell that drives a clock
net, and every clock gate, as built during repair (run 24).

Global route with 30 rounds and an adjustment of 0.25 was still removing
overflow after 20 minutes, at its eighth round, and was stopped. With ten
rounds and 0.15 it restarted its rounds each time it dropped a clock net's
double-spacing rule, and was stopped after half an hour. With the rules
cleared (452 nets), three rounds and 0.15 it ended in 4 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3582106        944855           26.38%            11 /  3 / 96653
   M3             4320660       1138261           26.34%             4 /  9 / 10770
   M4             3378084        731595           21.66%            10 /  2 / 36980
   Total         18975502       3876922           20.43%            36 / 26 / 158957

The congestion map is drawn from the guides of a second global route with
the same settings and no repair, which ended with a total overflow of
180,001 (``runs/heron_pxc_congestion_run23.png``, DR-9). The overflow sits in a band about 50 um deep under the slices'
south edges, deepest under slices 1 and 2 and around the two line SRAMs,
while the lower half of the strip is nearly empty. Placement pulled the
strip's logic up against the slices' 5,200 pins, at a density of 0.55,
with the timing-driven placer. With that overflow the top was not taken to
detailed routing. Spreading the strip's logic over its full height (a lower
density, routability-driven placement or padding in the band) is the next
step; the repair and timing at global route (-638 ps on detoured wires)
mean nothing until then.

6 Run 24
========

Run 24 builds the tree again on run 23's placement, with every clock gate
and every cell that drives a clock net set dont_touch before repair, and
with the views of run 22's routed slice (mean leaf latency 430.5 ps). The
same repair then ends far closer:

.. code-block:: text

   repair: 2563 clock cells kept as built
   0*    | -220.412 | -126148.8 | -67644.7 | 1533 | u_link.u_d2h_data.u_skid_gate.u_icg/ENA
   final | -139.332 | -110673.5 |  -1025.5 |   74 | u_link.u_d2h_data.u_skid_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 6117 hold buffers.

The stage gives -137.7 ps, TNS -992.6 ps and hold +7.6 ps, against -165.8 ps
and -34.3 ns in run 23, and the slices' paths into the merge registers no
longer fail. What is left are the ports' ready inputs into the enables of
the clock gates of their skid buffers (``d2h_data_ready`` -137.7 ps,
``eng0_rsp_ready`` -90.5 ps). There the skid register's load depends on the
ready through ``advance``, and the gate is clocked ahead of its registers.
Moving the ready out of the gate's enable into the registers' data select,
so that the gate opens on the early terms alone, is the RTL change these
runs call for. Run 24 was not routed, since its placement is run 23's.

Run 25 placed the top again from run 23's grid with a density of 0.40 and
the routability-driven placer, to judge the overflow at global route before
any tree. Its global route, with the settings of run 23, ended with a total
overflow of 10,626 against 158,957 (M2 1,978 against 96,653, M3 6,654
against 10,770), still in the band under the slices, but placement timing
fell from -65.1 ps to -268.4 ps as the logic spread. It is kept as the
starting point for the next placement and was not committed to the flow.

The top's runs compare as follows.

===  ==========================================  =======  ===========  =======  ============
Run  Change                                      WNS ps   TNS ps       Hold ps  Hold buffers
===  ==========================================  =======  ===========  =======  ============
20   stock tree, slices on the macro tree        -250.0   -187,399.5   --       --
23   slice branch, gate and leaf balance         -165.8   -34,284.0    +4.8     7,215
24   the same, clock cells kept in repair        -137.7   -992.6       +7.6     6,117
===  ==========================================  =======  ===========  =======  ============


7 Runs 26 and 27
================

The standard cells of the top cover 9,451 um2 of the 104,290 um2 that the
slices and line SRAMs leave free, about 9%. At a density of 0.55 or 0.40 the
placer therefore packs them into a fifth of the strip, under the slices'
pins, and the strip's wires all run through that band. Run 26 places run
23's netlist at a density of 0.25, timing- and routability-driven, so that
the cells cover about 40% of the strip. It gave -164.9 ps placed (TNS
-11.0 ns), better than run 25 at 0.40, and a global route of three rounds
overflowed by 1,658:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3580224        889566           24.85%             2 /  0 / 1623
   M4             3378084        837551           24.79%             1 /  0 / 30
   M6             2195591        467485           21.29%             1 /  0 / 4
   Total         18973620       3781491           19.93%             5 /  0 / 1658

Of those, 1,603 lie on seven two-pin nets between repair buffers that the
placer had put into the channels between the slices. No horizontal layer
crosses a slice, so the router could join two channels only on M2 over a
slice, where the capacity is 0. With 15 rounds the overflow fell to 229,
all of it on one such net (``net32776``, from the channel between slices 1
and 2 to the one between slices 2 and 3). The placement had 7,692 cells in
the channels and in the band north of the slices.

Run 27 placed the same netlist with, in addition, a band of 30 um under the
slices open to 15% of cells (a partial placement blockage). Its global
placement had not converged after half an hour, with the wire length ten
times that of run 26, and it was stopped.

8 Runs 28 and 29
================

Run 28 places the RTL of commit ``879130b``, whose skid buffers keep the
ports' ready inputs out of their clock gates' enables, at a density of 0.25
with the channels beside the slices blocked during global placement. A
first attempt that kept the blockages through legalization failed there
(DPL-0036) on 75 repair buffers that electrical repair had put into the
channels along the nets from the north pins, so the blockages are now
removed before electrical repair. Run 28 then placed at -329.3 ps (TNS
-56.3 ns). A global route of 15 rounds on its placement left 324 of
overflow on M5, all on one net: the placer had put the port buffer of
``scan_in[9]`` in the band north of slice 2, 65 um east of its pin above the
channel, and repair joined it to its loads in the strip straight across the
slice. The clock tree stage of run 28 stopped in electrical repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_csr.u_rdata_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_csr.u_rdata_gate.enable

The clock gates are kept as built for timing repair since run 24, and a
kept cell's pins take no buffer. Electrical repair now runs before the
clock cells are kept. Its second attempt repaired setup from -415.0 ps to
-109.1 ps (1,567 endpoints left) and was stopped in hold repair once run 29
had routed globally without overflow.

Run 29 blocks the whole row of the slices, from their south edges to the
core's top, during global placement, so that every cell of the top lies in
the strip. It placed at -234.1 ps (TNS -43.7 ns), on the writeback merge
(``u_evict_rows.g_word[0].pick_word_q[1]`` to ``merge_high_q[4]``) and a
slice's wake output, and a global route of 15 rounds on that placement
ended without overflow in 9 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3534315        919901           26.03%             0 /  0 /  0
   M3             4270680       1126842           26.39%             0 /  0 /  0
   M4             3339552        836054           25.03%             0 /  0 /  0
   M5             3258042        533313           16.37%             0 /  0 /  0
   M6             2174745        487759           22.43%             0 /  0 /  0
   M7             2177844        104696            4.81%             0 /  0 /  0
   Total         18755178       4008565           21.37%             0 /  0 /  0

The tree of run 29 balanced the strip's gated groups (267 groups from 564.5
to 750.1 ps, 361 buffers in two rounds) and leaf nets (1,091 groups, 455
buffers), and then the strip against the slices' leaves:

.. code-block:: text

   clock balance: 11455 strip registers at 745.5 ps, slice leaves at 783.4 ps
   clock balance: 1 x BUFx4_ASAP7_75t_R at the root of net39595
   clock balance: 11455 strip registers at 809.1 ps, slice leaves at 783.4 ps
   clock balance: 1 x BUFx4_ASAP7_75t_R at the root of clkslice_1_out
   clock balance: 11455 strip registers at 809.1 ps, slice leaves at 845.5 ps
   clock balance: 1 x BUFx4_ASAP7_75t_R at the root of net39595

Each BUFx4 at a root adds about 60 ps, not the 34 ps that the loop assumes,
so the loop overshoots, and its third step was not measured again. Before
repair the stage gave -381.2 ps (TNS -316.6 ns) and -122.0 ps of hold.
Setup repair over 30% of the endpoints ended at -85.8 ps, and hold repair
added 5,769 buffers. The stage ends at -86.8 ps (TNS -54.4 ns) and +7.0 ps
of hold, with 77,551 cells of which 15,962 are taps, 3.45% SLVT and 94.5%
of flops gated. The worst path now runs from ``eng0_rsp_ready`` through
about 235 ps of wire and buffers into the data select of the response
registers, which the spread placement put far from the pin, followed by
the writeback merge.

Run 29's global route after the tree first stopped in electrical repair,
on a kept clock gate's test-enable pin:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_link.u_d2h_data.u_skid_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net38552

The stage now frees the kept clock cells for electrical repair and keeps
them again for hold repair. Its second attempt routed without overflow in
13 minutes, in 11 of its 15 rounds, with 2,540,596 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3534393        934130           26.43%             0 /  0 /  0
   M3             4270680       1156215           27.07%             0 /  0 /  0
   M4             3339552        843063           25.24%             0 /  0 /  0
   M5             3258042        543219           16.67%             0 /  0 /  0
   M6             2174745        505510           23.24%             0 /  0 /  0
   M7             2177844         99734            4.58%             0 /  0 /  0
   Total         18755256       4081871           21.76%             0 /  0 /  0

On the global routes, timing fell from -86.8 ps to -417.9 ps (TNS
-280.9 ns) and hold from +7.0 ps to -87.2 ps, with 890 pins over the slew
limit, the worst at 1,653 ps. The worst path runs from slice 0's writeback
data through three wire buffers, an AO22 and an AOI221 that drive long
wires at 183 and 339 ps of slew, into the merge registers. The router put
most long wires on M2 to M4, whose resistance is several times that of the
upper layers, while M7 carried 4.6% of its capacity. Electrical repair on
these parasitics had not finished its first reporting interval of 82,446
nets after 25 minutes, and the stage was stopped. The top was therefore not
detail-routed. The next step is a global route that keeps the long nets
on the upper layers, judged by its timing and slew on the global routes
before any repair.

Two global routes of run 29's tree were then made without repair, to find
a route that keeps the long nets off the resistive layers. The first raised
the adjustment of M2 and M3 to 0.45. It moved wire up (M7 13.7% used, M5
28.2%), but took 23 minutes, grew the wire to 2,735,891 um and gave
-533.3 ps (TNS -324.1 ns), -95.3 ps of hold and 1,669 pins over the slew
limit, so lowering the layers' capacity does not cure the slow wires. The
second, with the router's ``-resistance_aware`` option, which assigns long
wires to the layers of least resistance, also ended without overflow, with
less wire (2,452,550 um) and M6 and M7 used more (28.8% and 9.5%), and gave
-102.9 ps (TNS -45.1 ns), -18.5 ps of hold and 613 pins over the slew
limit, against -417.9 ps, -87.2 ps and 890 on the stock assignment. It
took 39 minutes. The worst paths are now the D2H data port's ready into its
registers' data select, an evict-row register into ``d2h_data_uqid`` and the
writeback merge. The flow's global route at the top now uses that option.
The worst slew, 2,276 ps at ``_61346_/A``, is on one net that electrical
repair has to split.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3534393        880807           24.92%             0 /  0 /  0
   M3             4270680        985475           23.08%             0 /  0 /  0
   M4             3339552        772198           23.12%             0 /  0 /  0
   M5             3258042        443572           13.61%             0 /  0 /  0
   M6             2174745        625217           28.75%             0 /  0 /  0
   M7             2177844        206851            9.50%             0 /  0 /  0
   Total         18755256       3914120           20.87%             0 /  0 /  0

Hold on the stock global routes fails on short scan paths between strip
registers whose clocks arrive about 160 ps apart at FF (423.0 and 583.9 ps
in the first trial), while the tree stage had repaired hold to +7.0 ps on
its estimated clock wires. With the resistance-aware assignment the worst
hold is -18.5 ps, which hold repair at global route is meant to take. The
routed tree's skew is still to be measured by the project's scripts.

9 Runs 32 and 33
================

Run 32 is the global-route stage of commit ``1ed369d`` on run 29's tree:
resistance-aware layer assignment, electrical repair on the global routes
with the kept clock cells freed, hold repair, legalization and an
incremental route. Run 33 is the same stage of commit ``859ef2f``, which
first puts a buffer under the ``test_mode`` pin. Both routed without
overflow in about 40 minutes, and both repairs finished this time, in
about 29 minutes for run 33:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3533232        879103           24.88%             0 /  0 /  0
   M3             4270680        996783           23.34%             0 /  0 /  0
   M4             3339552        785730           23.53%             0 /  0 /  0
   M5             3258042        452235           13.88%             0 /  0 /  0
   M6             2174745        633006           29.11%             0 /  0 /  0
   M7             2177844        202205            9.28%             0 /  0 /  0
   Total         18754095       3949062           21.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2476829 um
   [INFO RSZ-0034] Found 1343 slew violations.
   [INFO RSZ-0038] Inserted 1180 buffers in 1091 nets.
   [INFO RSZ-0046] Found 612 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3 hold buffers.

The following table gives the figures of both runs on their global routes.

=============================  ==============  ==============
Figure                         Run 32          Run 33
=============================  ==============  ==============
WNS before repair              -102.9 ps       -110.3 ps
hold before repair             -18.5 ps        -16.3 ps
slew misses before repair      613             699
buffers from electrical repair 1,114           1,180
hold buffers                   843             3
WNS after repair               -285.9 ps       -252.5 ps
TNS after repair               -46.2 ns        -46.7 ns
hold after repair              +10.0 ps        +2.6 ps
cells (taps included)          79,508          79,500
=============================  ==============  ==============

Setup fell after repair in both runs, and the new worst path shows why:

.. code-block:: text

     2   87.8  114.3   86.3 1059.4 ^ place33597/Y (BUFx4_ASAP7_75t_R)
              2052.0  687.1 1746.5 ^ u_slice3/fill_data[195] (heron_slice)
   ...
                            -252.5   slack (VIOLATED)

The slices' timing views give their pins no slew limit, and neither SDC of
the top set one, so no repair ever saw a net into a slice. A BUFx4 drives
``fill_data[195]`` over about 500 um of wire into slice 3 and arrives with
2,052 ps of slew. With ``set_max_transition 320`` on the design, the
placement estimate of run 33's database shows 1,564 pins over the limit,
1,404 of them slice pins (the fill data, wake and request buses), the rest
``scan_out`` ports and ``test_mode``. The buffer under ``test_mode`` did not
help either. Electrical repair passes over nets that case analysis holds
constant, and ``_61346_/A`` still sees 2,980 ps. Both top SDCs now set the
limit on the design, and the flow frees ``test_mode`` for port buffering
and electrical repair (commit ``a68d0eb``). Those changes act from placement
on, so run 33 was routed in detail as it stands, as the first full pass of
the top, and run 36 places the top again with them.

The congestion map of run 33 (``runs/heron_pxc_congestion.png``, DR-9,
made by ``make`` from the stage's guides) shows the busiest layer of each
tile. Its red band lies under the slices' south edges, where the buses to
the slices' 5,200 pins run, and it thins out over the lower half of the
strip. The map counts the guides on each layer against its tracks, so it
reads over 100% in 9,640 tiles (peak 168% on M5) where the router, which
counts with its own capacity adjustments, reports no overflow:

.. code-block:: text

   layer   direction     tracks       max      mean   over 100%
   M2      Horizontal      14.6    143.7%     11.6%        1132
   M3      Vertical        15.8    126.3%     10.9%         503
   M4      Horizontal      11.9    160.0%     11.4%        4590
   M5      Vertical        11.9    168.4%      6.0%         290
   M6      Horizontal       8.9    157.2%     12.6%        5295
   M7      Vertical         8.9    123.5%      5.9%         363

Run 36 places run 29's netlist again with the scripts of commit
``a68d0eb``. Port buffering and electrical repair now see the slice pins
and ports under the design's 320 ps limit: repair found 3,182 slew
violations and 2,610 long wires and inserted 7,221 buffers in 3,562 nets.
The placement gives -238.5 ps (TNS -69.2 ns, against -234.1 ps and
-43.7 ns in run 29) and +40.0 ps of hold. It leaves 148 pins over the
limit, all of them output ports: 115 ``scan_out`` ports at up to 1,083 ps,
which the slices' chains reach over the strip, and the ``csr_rdata`` ports
at up to 856 ps. Repair does not take the wire between a port buffer and
its pin, so those buffers must be placed at their pins. Run 36's clock tree
stage was stopped after 45 minutes to keep memory for the detailed route of
run 33.

10 Run 33 to GDS
================

Run 33's global route was taken through detailed routing, the swap stage
and the final stage with the scripts of commit ``859ef2f`` (route and final
as in ``1ed369d``, the swap stage capped at 50 swaps). The detailed router
ran at 11 threads for 1 hour 44 minutes, with a peak of 33 GB, and ended
without a marker. Its markers fell from 36,439 after the first pass to
10,884, 8,835, 368 and 40 in the next ones, and the last ones cleared in
its small-box rounds. No antenna violation was found, so no diode round
ran, and the filler took 3,193,291 instances:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 2287115 um.
   Total wire length on LAYER M2 = 471547 um.
   Total wire length on LAYER M3 = 567464 um.
   Total wire length on LAYER M4 = 471260 um.
   Total wire length on LAYER M5 = 233741 um.
   Total wire length on LAYER M6 = 373884 um.
   Total wire length on LAYER M7 = 169216 um.
   Total number of vias = 1370950.
   [INFO DRT-0267] cpu time = 15:26:44, elapsed time = 01:43:44, memory = 24947.26 (MB), peak = 33065.87 (MB)
   [INFO ANT-0002] Found 0 net violations.

On the extracted routes the swap stage read -271.3 ps of setup at SS (TNS
-136.0 ns), -63.4 ps of hold and a worst slew of 3,069 ps at SS, on the
``test_mode`` net. It made 51 swaps on 45 cells (45 to SLVT), which took
TNS to -135.6 ns and left the worst path as it was. The final stage gives
the following figures at SS, and the GDS (487 MB, with the slices' GDS of
run 22) was streamed in six minutes.

=========================  ==============================================
Figure                     Run 33, final
=========================  ==============================================
setup, worst path          -271.3 ps, ``fill_data[113]_reg`` into slice 3
setup, TNS                 -135.1 ns
next paths                 -252.5 ps, slice 0's writeback into ``merge_low_q``
hold at SS                 -64.5 ps, ``eng0_req_opb[50]`` into the request skid
mean register latency      838.7 ps
cells, area                79,500 cells, 114,018 um2 (54%)
wire                       2,287,115 um, 1,370,950 vias
=========================  ==============================================

The worst setup paths are the nets into the slices that no slew limit
covered (section 9). The hold misses are the engine request inputs into
their skid registers, whose clock arrives about 60 ps after the mean
arrival from which the ports' budgets count. Run 33's picture is
``runs/heron_pxc_final.png``.

11 Sign-off runs of run 33
==========================

The first full ``signoff run`` of the top read run 33's final database and
GDS, with run 22's slice as its hardened block, and had not ended after
1 hour 55 minutes, when the session's results were committed. It found
three failures that were mended in the configuration and the flow and
checked again with ``--only`` on the same layout. The constant outputs and
unread inputs are each fixed by the interface (``nt``, the opcodes in use,
CQIDs 0 to 55, the ignored byte offset and ``rsppre``, no CSR field above
bit 8), and are listed under ``[[allow]]`` with those reasons. The
crossings are the register handshake's synchronizers, the two resets, the
held payload and read data that the synchronized handshake qualifies, and
``wb_kind[1]``, which is constant in the slice, and have ``[[crossing]]``
entries. The grid failure (26 supply pins of 13 clock cells on no net)
came from ``global_connect``, which skips kept cells: the slice branch and
the balance loop's last delay buffers are made after the tree stage's first
connection and kept before its second. The flow now frees every cell for
each connection, and run 33's final stage was made again with that script.
The new database differs from the first only in those supply connections.

The second full run (``signoff run signoff/heron_pxc.toml -j 8 --record``,
3 hours 36 minutes) read that database with the configuration of commit
``35b6374`` and reported every check. The following table gives its
result.

===========  ======  ===========================================================
Check        Result  Figure or reason
===========  ======  ===========================================================
lock         PASS
design       PASS    14 of 14 items
structure    PASS    7 of 7, with the listed constants and unread inputs
bench        PASS    16 of 16 items
equiv        PASS    final netlist against the synthesized one
coverage     PASS
crossings    PASS    8 of 8, with the listed schemes
mutants      PASS
grid         PASS    7 of 7
rtl          PASS    final netlist against the RTL
lvs          PASS    7 of 7
macros       PASS    11 of 11
parasitics   PASS
corners      PASS
power        PASS    214.7 mW, each slice at the 44.2 mW of its own run
placement    PASS
drc          PASS    3 of 3
exceptions   PASS
constrained  PASS    19 of 19
sdc          PASS    21 of 21
routing      PASS    6 of 6
goals        PASS    3 of 3
size         OPEN    51,418 cells, buffers and ties aside, against 51,000
gatesim      OPEN    every run from the second and third random starts and all
                     ones, at the first clock edge, in the slices' assertions
electrical   OPEN    2,731 pins over 320 ps at SS, one over its capacitance
slack        OPEN    setup -271.3 ps at SS, -59.3 ps at TT, output -24.6 ps;
                     hold -53.4 ps at SS and -33.1 ps at FF
levels       OPEN    the slice's own run is OPEN
clocks       FAIL    port skew 55.0 ps at SS (18 registers, at most 50); clock
                     slew 154.1 ps at TT (508 pins, at most 60)
ir           FAIL    3.80% on VDD and 4.02% on VSS at u_slice2, at most 1.92%
record       N/A     24 figures written to ``runs/signoff.csv``
antenna      N/A     the kit has no antenna rules
===========  ======  ===========================================================

Every OPEN row had its miss in ``signoff/pending`` when the run started,
and the two failures are listed now. The clock slew misses lie on leaf
nets of the strip's gated groups (``head_opa[38]_reg`` the worst), and the
early port registers are D2H data registers (``d2h_data_data[422]_reg``,
55.0 ps before the mean). The drop map of the top
(``runs/heron_pxc_ir_VDD.png``, made by ``make ir-map`` from this run's
voltage table) shows the four slices' supply nodes at 24.5 to 26.6 mV on
VDD, each slice drawing the 44.2 mW of its own run through its M6 pins,
and the top's own cells up to 18.1 mV (2.58%) at the slices' clock branch
along their south edge. The grid between the M9 bumps and the slices is
short of metal there, and the slices' own drop comes on top.

The gate-level failure is in the simulation of the slices, which the top's
runs take from their RTL. The slice retimes its reset once (``rst_q``),
and its assertions check under that register, which still holds its start
value at the first edge. The same runs pass from the first random start on
both netlists. A ``--only gatesim`` run with the slice's routed netlist as
its ``[[macro]]`` model passed all 24 runs, but such a model also replaces
the slice's RTL in the bench, coverage and mutant checks, and is missing in
CI, so it is not configured. The cure is in the assertions, which must wait
until the reset has acted.


12 Run 38, a check cycle in the writeback
=========================================

Run 36's placement showed that the frozen RTL, not the layout, set the
worst setup paths of the strip. The writeback select, the wires from the
four slices and the partial-syndrome trees shared one cycle, and the
slices' ``rsp_valid``, which leaves the slice view 341.7 ps after the
clock, reached ``wake_q`` through the crossbar's response grant:

.. code-block:: text

   u_evict_rows.g_word[0].pick_word_q[0]_reg -> merge_high_q[6]_reg   -238.5 ps
   merge_check_q -> d2h_data_poison_reg                               -141.7 ps
   u_slice0/wb_data[478] -> merge_low_q[60]                           -137.2 ps
   u_slice0/rsp_valid -> rsp_taken -> wake_q[0]                       -202.7 ps

The select tree alone took the path from 110 to 378 ps, and five XNOR
levels of the syndrome closed it at 1,147.9 ps against 909.4 ps required.
Commit ``50aeadb`` gives the writeback a check cycle. The merge register
takes only the line and its check bytes, the next cycle forms the
syndromes and loads the corrected line into a gated route register with
each word's partial column matches, and the poison flag follows it. The
wake register no longer waits for the grant: a slice is woken while any
of its responses waits in the crossbar. Writeback lines reach D2H data one
cycle later, hit latency stays at 11 cycles, and the bench needed one fix
in its host model, which reverted a line for a drop that arrived between a
snoop's RspIFwdM and its data.

Run 38 synthesizes that RTL and places it with the scripts of run 36. The
following table compares the two placements at SS with ideal clocks.

=========================  ============  ============
Figure                     Run 36        Run 38
=========================  ============  ============
setup, worst path          -238.5 ps     -123.3 ps
setup, TNS                 -69.2 ns      -28.7 ns
failing endpoints          1,358         841
cells, size count          51,418        51,446
flops                      11,515        11,968
writeback into merge       -238.5 ps     +60.3 ps
check cycle                --            +36.3 ps
``wake_q`` from the slices -202.7 ps     +107.4 ps
=========================  ============  ============

The worst paths of run 38 are the crossbar's response merge (-123.3 ps,
152 endpoints), in which the slice's late ``rsp_valid`` drives the
round-robin grant and the cut-through into the merge register that keeps
hit latency at 11 cycles, the engine response ports (-108.0 ps) and the
D2H data skid (-48.9 ps, 350 endpoints), where a ready input with 450 or
550 ps of input delay selects a wide register, the line buffer's write
data and fill address from the tracker's fill arbitration (-42.9 ps) and
two ``scan_out`` paths (-76.7 ps). The size count moved by ABC's own spread
of about 300 cells and stays 446 over its bar. Run 38 was not taken past
placement.

13 Run 39, port buffers at their pins and the hold gap
======================================================

Run 36 left 148 output ports over the 320 ps limit after placement. Global
placement had put each port buffer beside the logic it serves, up to
392 um from its pin, and repair does not take the wire between a port
buffer and its pin. Commit ``05ee503`` moves the top's port buffers to
their pins after global placement and leaves them movable, because repair
sizes some of them up and a fixed cell that grows overlaps its neighbour
(DPL-0033 on two ``scan_in`` buffers in a first attempt).

Run 33's hold misses at the engine request skid registers (-53.4 ps at SS
in sign-off) had passed the flow's own repair at global route with
+12.6 ps. Sessions that read run 33's extracted SPEF in sign-off's order
give sign-off's figures exactly, and the gap of 66.0 ps at SS splits as
follows:

=====================================  =========  =========
Part                                   SS         FF
=====================================  =========  =========
data path wires, estimate against      43.0 ps    29.7 ps
extraction (15.3 fF against 7.0 fF on
the 87 um net from the pin)
clock, register chosen for the mean    22.5 ps    15.7 ps
before any wire, and clock wires
Liberty                                0.7 ps     --
=====================================  =========  =========

The tree and global-route stages now read the SDC after their wires are
estimated, and the final stage reads it again on the extracted wires, so
that the port budgets count from the register at the mean as in sign-off.
Hold repair holds the 728 registers behind the ``eng*_req_*`` inputs to
68 ps of hold uncertainty, the estimate's error at the ninetieth
percentile, and removes it afterwards. That margin rests on one run and
stands until hold is repaired on extracted routes.

Run 39 places run 36's netlist again with these scripts and builds its
tree. The following table compares it with run 36.

============================  =======================  =======================
Figure                        Run 36                   Run 39
============================  =======================  =======================
placement, setup at SS        -238.5 ps, -69.2 ns      -238.5 ps, -70.6 ns
pins over 320 ps              148                      0
port buffer to pin            up to 392 um             up to 7.5 um
tree, setup before repair     -327.0 ps                -327.0 ps
tree, setup after repair      stopped                  -87.1 ps, -68.8 ns
tree, hold at SS and FF       --                       +10.0 ps, +2.8 ps
hold buffers                  --                       10,698
cells                         --                       82,532 (3.9% SLVT)
tree stage                    --                       1 h 22 min, 3.0 GB
============================  =======================  =======================

After the tree the engine skid registers hold with +69.9 to +95.1 ps at
SS and +71.1 to +71.3 ps at FF at the ordinary 8 ps of uncertainty. The
worst setup path is ``eng0_rsp_ready`` into ``eng0_rsp_data[35]``. The
tree stage placed nearly twice run 29's hold buffers (5,769), which has
not been traced. Run 39 was not routed.

14 Run 40
=========

Run 40 placed the RTL of commit ``50aeadb`` with the scripts of commit
``05ee503``: -123.3 ps and -31.7 ns at SS with ideal clocks, hold +40.3 ps,
2,027 port buffers moved to their pins and 112,920 um2. Its tree stage
reported -328.5 ps of setup and -93.1 ps of hold before repair, and setup
repair had reached -267.2 ps, on the enable of
``u_evict_rows.g_row[9].u_static_gate.u_icg``, when the machine that ran
it was replaced. Its databases were lost with that machine, and it has no
later figure.

15 The top's grid, and run 41
=============================

Run 33's sign-off put the worst static drop at the slices' supply nodes:
24.5 to 26.6 mV on VDD (3.80% at ``u_slice2``) and 4.02% on VSS, against
the top's 1.92%. Each slice draws its 44.2 mW through its M6 straps, which
the top reached only through the core's M7 pairs, 0.544 um wide every
10.8 um, from 1.6 um M8 and M9 pairs every 25 um. The platform gives M7 to
M9 about 0.4 ohm a square, so a 25 um stretch of a 1.6 um strap is some
6 ohm.

The grid was studied with OpenROAD's ``analyze_power_grid`` on the top's
grid stage (slices at 44.2 mW, no cells) and on run 41's placed top (cells
at TT from the SDC's default activity, 54.6 mW without the slices), fed at
the sign-off feed points. On the old grid it read 23.1 to 25.2 mV at the
slices' nodes without cells and 22.4 to 24.7 mV on VDD and 21.9 to
28.1 mV on VSS with them, close to sign-off's reading. Each change was
judged at the grid stage, with the slices' current alone, as the worst of
the four slices' nodes on VDD:

========================================================  ===========
Grid                                                      Worst node
========================================================  ===========
run 33: M7 at 10.8 um; M8, M9 1.6 um at 25 um             25.2 mV
M7 at 5.4 um                                              22.0 mV
M8, M9 2.0 um wide                                        23.1 mV
M8, M9 at 12.5 um                                         19.2 mV
M7 at 5.4 um; M8, M9 2.0 um at 12.5 um                    15.0 mV
M7 at 2.7 um; M8, M9 2.0 um at 12.5 um                    12.8 mV
slices' own M7 at 2.7 um; M8, M9 2.0 um at 12.5 um        12.3 mV
slices' own M7 at 5.4 um; M8, M9 2.0 um, 2.0 spacing,     8.2 mV
at 8.33 um (commit ``56c720d``)
slices' own M7 at 2.7 um, the same meshes                 7.8 mV
========================================================  ===========

M8 and M9 carry no signal at the top, so their meshes can be dense; M8's
widest wire is 2.0 um. The core's M7 pitch stays at 10.8 um because the
strip routes on M7, and the slices' macro grid adds its own M7 pairs at
5.4 um over each slice, where few of the top's nets cross. Commit
``56c720d`` builds that grid and generates the feed points again (312 on
VDD, 304 on VSS). On run 41's placed top with cells it reads:

===========================  ==================  ==================
Worst node                   Run 33's grid       Commit ``56c720d``
===========================  ==================  ==================
slices, VDD                  24.7 mV (3.52%)     8.0 mV (1.14%)
slices, VSS                  28.1 mV (4.01%)     8.8 mV (1.26%)
the top's own cells, VDD     13.3 mV             7.5 mV
===========================  ==================  ==================

The new grid has not been routed, so its DRC and the sign-off reading are
still to come.

Run 41 is the first run on the replacement machine: the slice of commit
``ecf25e3`` (runs/slice-backend.rst) and the top of the same commit with
the grid of ``56c720d``, placed on the views of run 41's slice after its
tree. Placement gives -80.1 ps and -7.0 ns at SS with ideal clocks, hold
+40.2 ps, 2,027 port buffers at their pins and 112,472 um2 at 54%.

Run 41's tree stage ran on 6 threads in 1 h 39 min, on the views of the
slice's first ECO stage (runs/slice-backend.rst). The balance loop put the
strip's 11,908 registers at 843.8 ps and the slices' leaves at 821.7 ps,
then, after one more buffer at the slices' branch, at 883.8 ps, and ended
with a buffer at the strip's root: the overshoot of a buffer on a root net
noted for run 23 remains. The following table gives the stage.

=====================================  =======================
Figure at the tree stage               Run 41
=====================================  =======================
setup at SS before repair              -238.6 ps, -107.5 ns
hold before repair                     -101.4 ps
setup at SS after repair               -93.8 ps, -23.1 ns
hold after repair                      +4.9 ps
hold buffers                           11,808
cells                                  80,657 (1.7% SLVT)
area                                   113,902 um2, 54%
=====================================  =======================

Setup repair ended at -96.3 ps on ``eng0_rsp_tag[7]_reg/D`` with 939
endpoints failing, and took most of an hour in its first pass.

Clock slew at the register clock pins was read on this database at TT with
the stage's wire estimate (clock wires on M5). 646 of 11,968 pins are over
60 ps, up to 148.0 ps at ``u_evict_rows.merge_check_q[31]_reg``, and 601 of
them hang on 66 nets that are not leaf nets: trunk nets of gated subtrees,
such as ``clknet_2_0_0_u_snoop.held_gclk`` (a BUFx12f with 9 loads, 131.6
ps) and ``clknet_2_3_0_u_snoop.held_gclk`` (17 loads, 108.6 ps). This is
the fault that run 22 showed in the slice, where the tree stage's
port-register step, which moves registers off trunk nets onto leaf nets of
their branch, cured it (run 37, 36.9 ps in run 41's sign-off). That step
runs only where ``target(port_clock_window_ps)`` is set, which the top's
targets do not set. Setting it for the top is the next change for the
top's clock slew, to be judged at the tree stage. It is not committed,
since no tree stage of the top has run with it.

Run 41's global route started at 17:30 on 8 threads and was still in its
extra rounds to remove overflow (the eleventh of fifteen) after 36 minutes,
when these records were committed; it has no figure. The new grid's M7
pairs over the slices take a fifth of M7's tracks there, and whether they
cost the top's routability is to be judged from that stage.
