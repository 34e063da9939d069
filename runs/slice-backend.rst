..
   ===========================================================================
   slice-backend.rst
   Scan, clock tree and routing of heron_slice
   ===========================================================================

===================================================
Slice scan, clock tree and routing, runs 10 to 22
===================================================

1 Scan
======

Scan is inserted by two scripts of the flow. ``flow/scan_swap.tcl`` rebuilds
every DFFHQN flop as the SDFH flop of the same drive after the floorplan,
and ``flow/scan_stitch.tcl`` stitches the chains by location after the
first global placement. The slice's 7,160 flops form 20 chains of 358, all
on ``clk``, with no lockup latch. At the top, 11,286 scan flops form 35
chains of 320 or 321 on ``clk`` and one of 56 on ``clk_csr``, and the eight
reset synchronizer flops stay plain. The placed slice with scan met timing
at SS with ideal clocks (run 13: +6.0 ps; run 15: +34.2 ps; run 18:
+37.0 ps). The floorplan check walks every chain from its ``scan_in`` to its
``scan_out`` and passed on runs 13 to 18.

2 Root gate and wake
====================

The first clock tree (run 11) failed at the root gate:

.. code-block:: text

   Startpoint: wake (input port clocked by clk)
   Endpoint: u_root_gate.u_icg (rising clock gating-check end-point clocked by clk)
   ...
                            -339.0   slack (VIOLATED)

``wake`` is budgeted 440 ps from the mean leaf arrival (542 ps), while the
root gate is clocked at 89 ps, a whole gated subtree (about 450 ps) earlier.
Synthesis had also placed ``wake`` at the far end of a chain of AND5 gates
that combined the enable's internal terms. Three changes followed. The
internal terms are combined apart from ``wake`` on a kept net
(``work_any``), so the ``wake`` path is one OR gate. The flow sizes every
gate on the clock port's net to ICGx4. The pending queue's busy term no
longer decodes each entry's wake: every wake but the older entry's release
comes with an event term that is already in the enable. The second critical
path (``u_pending.event_line`` through a 34-bit compare into the root gate,
-325.5 ps in run 14) went with it.

Even with the ``wake`` path down to a port buffer and one OR gate, run 13
missed by 35.2 ps at global route, because the gated subtree is longer than
the 440 ps budget allows. ``wake`` is the one slice input without a register
beside its pin, so its period is now split 300 ps in the slice and 700 ps in
the top, where a register beside the slice drives it. The slice SDC and the
slice's sign-off configuration carry that split with its reason.

3 Clock tree
============

The tree builder's dummy loads stopped the first run (``CTS-0118 No
phyiscal master cell found for dummy cell INVx5_ASAP7_75t_R``), so the flow
builds without them. Its latency balancing inserts chains of delay buffers
on the free branch and on the gated trunk. Run 15 took them out again to
shorten the gated subtree. That left the reset register (``rst_q``, on the
free clock) 550 ps ahead of the leaves, and hold repair stopped at its
buffer limit:

.. code-block:: text

   107.18 source latency rst_q_reg/CLK ^
  -662.55 target latency wb_check[63]_reg/CLK ^
  -563.37 hold skew
   [INFO RSZ-0032] Inserted 7518 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The slice therefore keeps the builder's delay buffers.

The SRAM clock pins are taken off the clock net before the tree is built,
since the builder otherwise puts them on a macro tree of their own. Each
then gets a buffer of its own beside its pin. Run 11 hung them on the
nearest leaf net, which put seven SRAMs on one leaf 126 um away and clocked
them at 957 ps against 434 ps for the flops. Runs 12 and 13 fed each from
one or three levels above the nearest leaf, which left some word SRAMs on
the gated root and 300 ps early (6,229 hold buffers in run 16). Since run 17
the feed is chosen by clock arrival: the net of the SRAM's own branch whose
arrival, with the buffer and an estimate of the wire, lands 40 ps ahead of
the mean register latency at SS. Run 17 charged distance at 0.1 ps/um and
fed the check-byte SRAM over 144 um, which left it 160 ps late at FF
(hold -89.4 ps at its write data). The charge is now 1.5 ps/um. Run 18 was
built before a later fix, so three of its SRAMs are fed through another
SRAM's buffer and land about 35 ps later than aimed.

About 5,800 hold buffers remain in run 18. Most sit on scan paths: the
chains are stitched by location before the tree exists, so neighbouring
flops on different gated branches differ by up to 100 ps, and the flow
times ``scan_en`` free so that the shift paths get their hold repair.

4 Routing
=========

Run 12, without scan, routed in 1 h 40 min at 8 threads (15 GB) and ended
with eight M4 spacing markers that no iteration removed:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_data.g_word\[3\].u_word.u_sram net:u_data.g_word\[2\].u_word.rdata\[0\]
       bbox = (17.7760, 55.1520) - (17.8000, 55.2000) on Layer M4

Each lies between the lowest read data pin of one SRAM and the blockage of
the SRAM abutted below it, in both word columns and both tag stacks. The
stacked SRAMs now stand 0.96 um apart. Run 18's first global route
overflowed on 16 edges of M3 and M5 with the stock layer adjustment of
0.25. With 0.20 it had none.

The rerun of run 18 routed in 43 min 46 s at 14 threads (15.8 GB), from
17,975 markers after the first pass to none after the fifth, with 417,173 um
of wire and 509,882 vias. Its filler step stopped the first time with
``DPL-0050 No fillers found for LVTN``, before the database was written, so
the route stage now writes the routed database first and lists fillers of
all three thresholds. The final stage's timing at SS on the extracted
parasitics:

.. code-block:: text

   wns max -50.60
   tns max -1998.04
   Startpoint: u_lineop.slot_busy_reg
   Endpoint: u_data.u_check.u_sram (rising edge-triggered flip-flop clocked by clk)
   Design area 12934 um^2 61% utilization.

The failing paths end at the check-byte SRAM and a word SRAM. The
check-byte SRAM's clock runs through word 0's SRAM buffer and then its own
(the cascade that the script has since excluded), so it is clocked about
45 ps after the mean register latency, not 40 ps before it. Its inputs then
took eight hold buffers each, which setup cannot afford. The GDS of run 18
was written (the SRAMs are empty cells, since the kit has no layout for
them), and so were its views. Utilization at the routed database is 61%,
over the 54% target, because of the 5,813 hold buffers and the repair
after the tree.

5 Run 22: the outline at 54%
============================

The outline was fixed from run 18's routed standard-cell area (6,263 um2)
at 54%, so that the core is now 130.464 by 183.870 um. The script also took
the fixes that runs 17 and 18 called for: each SRAM's clock buffer is fed
from a net of the register tree and never from another SRAM's buffer,
repair keeps 20% slew and 10% capacitance margin, and scan inputs are timed
at the shift period.

The first tree of run 22 stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 5092 endpoints with hold violations.
   final |  0 |  7531 |  0 |  +4.5% | -11.975 | -61.784 | u_data.g_word[2].u_word.u_sram/wd_in[34]
   [ERROR RSZ-0060] Max buffer count reached.

Hold repair works to its margin at FF with no setup loss allowed, and the
SRAMs' write data needs about 60 ps at FF, so it took more buffers than the
default 20% of the design allows. The margin is now 10 ps, which sign-off
of run 18 passed with room, and the limit 40%. The second tree inserted
6,833 hold buffers and left +16.6 ps and +6.8 ps of hold. Global route had
no overflow, and detailed route ended with no marker after nine passes in
1 h 8 min at 6 threads (17.8 GB peak), with 391,367 um of wire and 457,965
vias.

On extracted parasitics the final stage gave -4.1 ps on four endpoints,
and the sign-off run on that database found eleven pins over the 320 ps
slew limit at SS and sixteen at FF, all loads of one net that a BUFx10
drives to 83 pins. An ECO stage was written to meet both on the routed
database with its extracted parasitics (``repair_timing -setup -sequence
vt_swap``, then the fastest flavor for each driver whose net missed a
300 ps slew), by changing only the threshold flavor of cells, which keeps
every footprint:

.. code-block:: text

   wns max -4.08
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   slew: place5642 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL

That gave +5.4 ps at SS, but it did not stand. The tool stops (signal 11
in ``grt::GlobalRouter::addDirtyNet``) on the first swap unless the global
router's incremental mode has been started, and in that mode the swaps
took the wires off the swapped cells' nets. Sign-off's LVS then failed:

.. code-block:: text

   fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS
   fail opens: 10 of 43745 nets open: net5546 (_42637_/C on M1 at 70.173 131.085 um does not reach _42215_/C), ...

Routing those nets again with ``global_route -end_incremental`` and
``detailed_route`` reported 685,572 markers a third of the way through its
first pass at 20 GB, and was stopped. The ECO script was therefore taken
out of the flow again. The routed utilization is 53% (12,721 um2), against
61% in run 18.

The threshold-swap stage that the flow now has (``flow/eco.tcl``) makes
its swaps in a session that never starts the global router, with
``replace_cell``, and writes them onto a fresh copy of the routed database
with ``swapMaster``, since extraction rewrites the session's own wires and
drops the router's patches. It leaves clock cells, registers and cells of
port paths that meet alone, and takes a swap back if hold at either corner
would fall below 5 ps. On run 22 it made five swaps:

.. code-block:: text

   place5642   BUFx10 L to SL   slew of net5642      337.4 -> 335.5 ps at FF
   _42739_     XNOR2x2 R to L   u_exec.s7_new[42]     -4.08 -> +7.86 ps
   _50087_     AND5x1 L to SL   u_tags.pending_data   -3.65 -> +3.51 ps
   _50118_     OR5x1 L to SL    the same              +3.51 -> +9.90 ps
   place6429   BUFx2 L to SL    u_lineop fill gate    +3.79 -> +20.97 ps

``write_def`` of the routed and the swapped database differ in those five
masters alone, and the slice's LEF and Liberty views come out the same. In
sign-off setup at SS went from -4.1 ps to +5.4 ps with hold unchanged, and
equivalence, LVS, DRC and corners pass. The slew net improved from 327.1
to 320.7 ps at SS and from 337.4 to 335.5 ps at FF and still misses. The
driver puts out about 50 ps, so nearly all of the slew is in the net's
176 um of wire on M2 and M3, and faster loads only add input capacitance.
The net must be split by a buffer, which a swap cannot do.

6 Runs
======

The runs of this record compare as follows. Slack is at SS, hold at FF,
both with OCV derates and uncertainty, and both from the stage's own
report with propagated clocks. The final stage reads SS alone, so it gives
no hold figure at FF.

===  ==========================================  ======  =======  =======  ===========
Run  Change                                      Stage   WNS ps   Hold ps  Hold buffers
===  ==========================================  ======  =======  =======  ===========
11   first tree, SRAMs on the nearest leaf       CTS     -339.0   -416.6   --
12   kept wake term, ICGx4 root, SRAM buffers    GRT     0.0      +15.0    5,290
13   scan, SRAMs fed three levels up             GRT     -35.2    +15.0    413
15   delay buffers removed                       CTS     --       --       7,518 (stopped)
16   delay buffers kept, wake split 300/700      CTS     0.0      +10.7    6,229
17   SRAM feed by arrival, 0.1 ps/um             CTS     0.0      -89.4    1,091
18   SRAM gap, density 0.60, adjustment 0.20     GRT     +10.1    -1.5     5,813
18   the same, routed and extracted              final   -50.6    --       5,813
22   outline at 54%, hold margin 10 ps           GRT     +11.2    +10.0    7,449
22   the same, routed and extracted              final   -4.1     --       7,449
22   threshold swaps, wires lost, not kept       ECO     +5.4     --       7,449
22   threshold swaps on the routed wires         ECO     +5.4     --       7,449
===  ==========================================  ======  =======  =======  ===========

Run 10 stopped at the end of placement with a Tcl error (``Ambiguous
command name "e"``) while the placement script was being edited in the same
checkout; since then each run takes a copy of the scripts. Runs 11, 12 and
13 were made before scan or before the pending-queue change and are kept
for their diagnosis. Runs 14 to 17 stopped at the clock tree
and were not routed. Run 14 was stopped by a script edited under it.

Net-split stage, run 34
=======================

Run 34 takes a copy of run 22's routed slice through the new split stage
(``flow/split.tcl``, between detailed route and the swap stage), the swap
stage and the final stage. The split stage extracts the routed database,
finds the nets whose loads break the slew limit with the flow's margin, and
gives the far group of each net's loads a BUFx12f at their centroid. Only
the changed nets are routed again, in a second session in which every other
net is held as a special net, so all other wires stay as routed. That
router does not keep corner spacing to the held shapes, so the stage checks
the routed nets and routes any net with a marker again with them, at most
five rounds. On the slice four nets were split, and three rounds took the
markers from 12 to 3 to 0, re-routing 15 neighbouring nets.

The following table gives the final figures of run 22 and run 34.

================================  ========================  ========================
Figure                            Run 22                    Run 34
================================  ========================  ========================
worst slew, SS / TT / FF          320.7 / 322.4 / 335.5 ps  289.3 / 263.9 / 267.4 ps
pins over 320 ps, SS / TT / FF    5 / 6 / 15                0 / 0 / 0
setup at SS                       +5.36 ps                  +5.34 ps
hold at FF                        +3.43 ps                  +3.40 ps
================================  ========================  ========================

A sign-off run of run 34 limited to routing, antenna, drc, lvs, electrical
and slack passed each of them (antenna not applicable in the kit). The
stage took 32 minutes for three rounds and 8.8 GB. Run 34 is not the
slice that the top's run 33 uses, and the slice's full sign-off run is
still that of run 22, so the slice's slew row in ``signoff/pending`` stays
until the slice is built again through the stage. The stage stops on a net
that no cell drives and on a marker left after its last round, as its two
cases in ``tests/cases`` show (``SPLIT_CASE`` names the case).

Run 37: tag SRAM grid and port clocks
=====================================

Run 37 builds the slice from synthesis with the pending-queue fix of
``tests/cases/replay_error_fix.patch`` in the RTL, a grid of its own over
the tag SRAMs and a step of the clock tree stage that moves port registers
within their branch. It reached global route. Detailed route was stopped at
20% of its first pass, 3 min 37 s in, when the router held 12.0 GB, the
memory allowed for the run. The router's memory grows through that pass
whatever the thread count (15.8 GB at 14 threads in run 18, 17.8 GB at 6 in
run 22), and with jemalloc in place of the C library's allocator it grew the
same way. Routing the clock nets alone, as below, took 10.5 GB. The figures
below are therefore estimates, from run 22's routed database and from run
37's databases at the clock tree and global route.

IR drop
-------

Run 22's sign-off put the worst static drop of both rails on the tag SRAMs
(8.33 mV on VDD and 8.82 mV on VSS at 0.70 V). Each tag SRAM draws as much
as a word SRAM (2.82 mW at the workload, from the kit's Liberty) on an
eighth of the area. Its supply pins are eight M4 bars of each net, and the
shared SRAM grid put three M5 straps over it at the 5.4 um pitch. One or two
M6 straps of each net cross a tag SRAM, so its current went through a few M5
to M6 via stacks, the worst carrying 1.86 mA, and along the M4 bars from the
macro's centre to the straps. The next worst pins, 2.8 mV on VDD and 3.0 mV
on VSS, were cells in the top row beside the word SRAM columns, which the
tag grid does not touch.

The tag SRAMs now have a macro grid of their own with M5 straps 0.216 um
wide at a 1.08 um pitch. The drop was estimated with ``analyze_power_grid``
on run 22's routed database and extracted SPEF, with the grid rebuilt from
the stage's commands and the instance activity of run 22's sign-off
workload. The session reproduced sign-off's 1.19% and 1.26% on the unchanged
grid. The following table gives the worst drop of each rail.

=====================================  ==========  ==========  ===============
Tag SRAM grid                          VDD         VSS         Worst pins
=====================================  ==========  ==========  ===============
M5 0.120 um at 5.4 um (run 22)         1.19%       1.26%       tag SRAMs
M5 0.120 um at 1.08 um                 0.44%       0.47%       tag SRAMs
M5 0.120 um at 0.72 um                 0.41%       0.42%       top row
M5 0.216 um at 1.08 um (run 37)        0.41%       0.42%       top row
=====================================  ==========  ==========  ===============

With the run 37 grid the tag SRAMs drop 0.34% (VDD) and 0.31% (VSS). The
slice's worst pins are then the word SRAMs' clock buffers in the top row,
beside the SRAM columns, at 0.41% and 0.42% against the slice's 0.48%. On
run 37's global-route database with estimated parasitics the same session
gives 0.42% and 0.43% there. The top row lies above the last M6 strap pair,
so its rails reach M6 over about 5 um of M5 strap. That margin of about
0.05% is the next weakness of the grid.

Port clock skew and clock slew
------------------------------

Four of run 22's five port registers beyond 50 ps of the mean clock arrival,
and both of its clock pins over 60 ps of slew, were registers that the tree
builder hung straight on a trunk net of a gated subtree
(``slot_data[511]_reg`` and ``slot_data[255]_reg`` on the fill gate's
level-2 net, ``wb_data[127]_reg`` and ``wb_check[48]_reg`` on the writeback
gate's), with no leaf buffer of their own. They came 64 to 84 ps early at
SS. The fifth was the reset register, the only register of the free branch,
which the builder balances with a chain of delay buffers. It was 52 ps late
at the clock tree stage and 74 ps late when routed, because the leaves'
latency fell 21 ps with the extracted wires while the chain's did not.

The clock tree stage now moves, after the SRAM clocks are hung, every
register on a trunk net, every register alone on its branch and every port
register more than 45 ps from the mean. Each goes onto a leaf net of its own
branch within a cluster's diameter, or onto a buffer of its own fed like an
SRAM's from a net of its branch, whichever costs least while landing within
the window, and only when that lands it nearer the mean. A buffer for a
register stands beside its feed's driver, because a first trial with it
beside the register put 50 um of wire on a leaf net and raised that leaf's
clock slew to 59 ps at SS. The buffers that a move leaves driving nothing
are removed with ``remove_buffers``. Removing them with
``odb::dbInst_destroy`` crashed the repair that follows (signal 11 in
``rsz::RepairDesign::repairDriver``).

In run 37 the step moved three registers:

.. code-block:: text

   port registers: 2960, mean clock arrival 481.3 ps, registers to move: 3
   slot_data\[256\]_reg                      -86.4 ps, joins clknet_leaf_21_u_lineop.fill_clk     24.0 um away, about -12 ps
    -81.7 ps  wb_data\[511\]_reg                       fed from clknet_leaf_13_u_lineop.u_wb_gate.gclk   50.4 um away, about 508 ps
    +29.8 ps  rst_q_reg                                fed from delaynet_35_clk                       1.9 um away, about 477 ps
   idle clock buffers removed: clkbuf_1_0__f_clk_regs, clkbuf_0_clk_regs, clkbuf_regs_0_clk
   [INFO RSZ-0026] Removed 3 buffers.

The following table compares the clock at the port registers of both runs at
SS, midway between early and late arrival, from the tree stage's placement
estimate.

=====================================  ==================  ==================
Figure at the clock tree stage         Run 22              Run 37
=====================================  ==================  ==================
port registers                         2,967               2,960
earliest port register                 -76.1 ps            -28.9 ps
latest port register                   +52.5 ps (reset)    +51.9 ps
reset register                         +52.5 ps            -17.5 ps
worst clock pin slew                   93.9 ps             49.8 ps
=====================================  ==================  ==================

The latest register of run 37 is ``wb_data[511]_reg`` on its own buffer,
whose landing the cost estimate put at +27 ps, since it charges 0.3 ps/um
for wire that the buffer drives. In run 22 every register of the writeback
gate's subtree came about 40 ps earlier against the mean when routed than at
the tree stage. Both runs' figures at the tree stage differ from the routed
ones by up to 42 ps register by register.

For a closer estimate the clock nets alone were routed in detail on the
global-route database of each run, with every other net held as a special
net without guides (10.5 GB), and extracted. Against run 22's routed and
extracted slice this shifts port registers by -54 to +50 ps at SS (21 ps
standard deviation) and puts the reset register 54 ps too late, and it reads
clock slew far too low (the stray registers' 16 ps became 63 to 96 ps), so
it judges arrival and not slew. The following table gives it at SS.

=====================================  ==================  ==================
Clock nets alone, routed, at SS        Run 22              Run 37
=====================================  ==================  ==================
trunk registers                        -80.3 to -81.5 ps   none
earliest other port register           -52.1 ps            -45.3 ps
reset register                         +127.4 ps           +77.8 ps
reset register, routed slice           +73.8 ps            not routed
=====================================  ==================  ==================

With run 22's shift applied register by register, run 37's port registers
would lie between about -41 and +27 ps at SS and the reset register near +24
ps. Clock slew at the registers is not estimated. The trunk registers that
carried run 22's slew misses are gone, and run 22's next worst clock pin was
56.1 ps at SS and 41.4 ps at TT.

Stages
------

The following table gives the stages of run 37 against run 22.

=========  ==========  ========  ========  ===========  ==========
Stage      Time        WNS ps    Hold ps   Hold bufs    Cells
=========  ==========  ========  ========  ===========  ==========
synthesis  1 min       --        --        --           34,178
place      7 min       +40.0     +25.1     --           --
CTS        4 min       +11.5     +7.4      6,093        40,885
GRT        5 min       +10.9     +10.0     1,013        41,938
route      stopped     --        --        --           --
=========  ==========  ========  ========  ===========  ==========

Run 22 gave +23.4 ps at placement, +16.7 ps and +6.8 ps at the tree stage
and +11.2 ps and +10.0 ps at global route, with 34,150 cells from synthesis
and 42,277 at global route. Placement ran on 2 threads, global route on 4
and the tree stage on 5. Global route had no overflow.
``signoff run --early`` passes on run 37's global-route database. The three slice misses
of ``signoff/pending`` that these changes address, and the slew miss that
the split stage took in run 34, stay listed until a routed slice passes.

The top's tree is balanced to the routed slice's mean register latency,
430.5 ps at SS in run 22 (``reports/clock_latency.txt``). Run 37's mean is
37 ps above run 22's at the tree stage (491.1 against 454.1 ps, latest
arrival) and 21 ps above it with the clock nets alone routed (351.6 against
331.0 ps), so its views are expected to put the slice's leaves about 20 to
40 ps later than the top was balanced to. No view of run 37 was written.

Run 41: the slice to sign-off
=============================

Run 41 builds the slice of commit ``ecf25e3`` (the RTL and scripts of run
37) from synthesis to GDS on 8 threads, on a replacement machine, and then
runs the ECO stage, the final stage and the views again with the stage of
commit ``c9d2d6a``. The following table gives its stages.

=========  ==========  ========  ========  ===========  ==========
Stage      Time        WNS ps    Hold ps   Hold bufs    Cells
=========  ==========  ========  ========  ===========  ==========
synthesis  1 min       --        --        --           34,178
place      5 min       +40.0     +25.1     --           --
CTS        4 min       +13.7     +7.4      6,216        41,008
GRT        4 min       +10.2     +10.0     519          41,556
route      1 h 49 min  --        --        --           --
split      35 min      --        --        --           --
ECO        3 min       +0.4      +4.4      --           --
final      2 min       0.0       +8.5      --           --
=========  ==========  ========  ========  ===========  ==========

Global route had no overflow (25.8% of the resources). Detailed route took
1 h 44 min of its time in its passes at a peak of 19.0 GB, and ended with
one marker, an M3 spacing between the ``clk`` and ``rst_n`` pins at the
south edge that the router reports and sign-off's DRC deck does not. The
split stage took the three nets whose far loads came within 20% of the slew
limit (net6464 at 268.1 ps, net5794 at 265.9 ps and net6735 at 256.2 ps at
FF) and routed them in four rounds to no marker. The ECO and final figures
are from the stage of commit ``c9d2d6a``; the final stage reads SS alone,
and its hold is at SS.

Sign-off
--------

The first full sign-off run read the ECO stage of ``ecf25e3``. It failed
only on slack: setup at SS missed by 0.8 ps on two port paths (``own_valid``
into ``u_lineop.u_own_fifo.storage[158]_reg`` and ``[157]``) and hold at SS
by 2.7 ps at one scan input (``scan_in[5]`` into
``u_pending.g_entry[2].stored[93]_reg/SI``), and on four pending rows under
which nothing failed any more:

.. code-block:: text

   drop/VDD               0.40514 % (at most 0.48), 2.84 mV at clkbuf_ram_u_data_g_word_4_u_word_u_sram
   drop/VSS               0.42271 % (at most 0.48), 2.96 mV at clkbuf_ram_u_data_g_word_4_u_word_u_sram
   port_skew/func/SS/clk  0.042794 ns (at most 0.05), wb_data[511]_reg/CLK at 0.4729, mean 0.4301
   slew/func/TT           36.857 ps (at most 60), busy_row[38]_reg/CLK; 0 of 7160 pins over
   slew/func/SS           0 pins over; worst _37493_/A1 0.2995 ns (at most 0.32)

The ECO stage had judged both slack misses otherwise (+6.0 ps of setup and
-14.0 ps of hold), because it read the SDC before the extracted wires and so
counted the port budgets from a register 11.4 ps earlier than sign-off's.
Commit ``c9d2d6a`` reads the SDC after the SPEF and adds a hold step of
slower flavors. On the same routed database it swaps seven cells:

.. code-block:: text

   before  setup SS  -28.50 ps  TNS  -191.66 ps  hold  -2.42 ps  slew SS  299.5 ps  FF  249.7 ps
     swap   _54577_       OA211x2_ASAP7_75t_R  -> OA211x2_ASAP7_75t_L  setup to u_lineop.u_own_fifo.storage[158]_reg/D
            endpoint slack -1.07 ps -> 16.18 ps
     swap   place6663     BUFx3_ASAP7_75t_L    -> BUFx3_ASAP7_75t_R    hold to u_pending.g_entry[2].stored[93]_reg/SI
            endpoint hold slack -2.42 ps -> 8.01 ps
   after   setup SS    0.41 ps  TNS     0.00 ps  hold   4.39 ps  slew SS  299.5 ps  FF  249.7 ps
   swaps: 7 on 7 cells (2 L to SL, 4 R to L, 1 L to R)

The second full sign-off run (``signoff run signoff/heron_slice.toml -j 8
--record``, 28 minutes, configuration of commit ``c9d2d6a``) read the
database of that stage and ended ``SIGNOFF PASS heron_slice: 27 passed``,
with frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. Its main figures:

.. code-block:: text

   setup/func/SS   0.000643 ns (at least 0), own_valid to u_lineop.u_own_fifo.storage[64]_reg/D
   hold/func/SS    0.00852 ns (at least 0), scan_in[5] to u_pending.g_entry[2].stored[93]_reg/SI
   hold/func/FF    0.004375 ns (at least 0), fill_data[48] to slot_data[48]_reg/D
   drop/VSS        0.42271 % (at most 0.48), 2.96 mV at clkbuf_ram_u_data_g_word_4_u_word_u_sram
   port_skew       0.042794 ns (at most 0.05) at SS; clock slew 36.857 ps (at most 60) at TT
   power           44.22 mW on the run test=workload, mode func, corner TT
   mutants         26 of 30 caught (at least 85%), 15 of 20 in control (at least 70%)
   coverage        99.883% of lines, 99.841% of branches
   drc             ran 258 rules, 0 judged markers; lvs, gatesim 24 of 24, rtl and equiv pass

Setup at SS is met by 0.6 ps on a port path, whose budget the ECO stage
meets to 0 ps only, and hold by 4.4 ps at FF, so the slice keeps little
margin for the top's flat timing, where hold inside a block was 4 to 6 ps
worse than alone in earlier runs of the kit. The record of the run is the
slice's rows of ``runs/signoff.csv``; its pictures are
``runs/heron_slice_final.png`` and the drop maps
``runs/heron_slice_ir_VDD.png`` and ``runs/heron_slice_ir_VSS.png``.

The top's tree stage of run 41 was started on the views of the first ECO
stage, before commit ``c9d2d6a``. The two differ in the seven swapped cells
and the port-path arcs through them.

Run 45: the slice of the current RTL
====================================

Run 45 builds the slice of commit ``a13b4ad`` from synthesis to GDS on 8
threads, with the fill-error fix of ``c74bbe5``, the two-edge reset
condition of its checks (``9f3184e``), the scan chains stitched again in
the tree stage (runs/scan-restitch.rst) and an ECO stage that closes hold
to 6 ps. Its split stage was first run with commit ``4f72e73`` and stopped
when its detailed route left one M2 short between the split net
``split_net_10216`` and the held net ``_02527_``. With commit ``a13b4ad``
the stage routes such a held net again with the split nets. The following
table gives the stages.

=========  ==========  ========  ========  ===========  ==========
Stage      Time        WNS ps    Hold ps   Hold bufs    Cells
=========  ==========  ========  ========  ===========  ==========
synthesis  1 min       --        --        --           33,862
place      7 min       +43.7     +26.3     --           --
CTS        4 min       +11.3     +8.4      3,173        37,694
GRT        4 min       +10.7     +10.0     --           37,993
route      1 h 40 min  --        --        --           --
split      1 h 25 min  --        --        --           --
=========  ==========  ========  ========  ===========  ==========

The detailed route ended its 64 passes with one marker. The split stage of
commit ``a13b4ad`` then routed the 14 nets that it changed in five rounds of
about ten minutes, each with every other net held. Each round's detailed
route ended without a marker, but the check of the routed nets against the
held ones found corner-spacing markers, and the held nets named by them
joined the next round: 17 markers after the second round, 11 after the
third, 10 after the fourth and 10 after the fifth, when the stage stopped:

.. code-block:: text

   split: route 5, 10 markers between routed and held nets
   Error: split.tcl, 652 split: markers between routed and held nets remain after route 5

The slice of the current RTL therefore has no GDS, views or sign-off run.
The rounds do not converge, because each round's new held neighbours bring
new corners. The next step is to route the split nets with every net
within a few tracks of their guides freed from the start, or to split only
where the routed slice breaks a slew limit, which run 45 was not read for.

Run 45 read after routing
-------------------------

The split stage reads the routed and extracted slice before it edits
anything. For run 45 it read:

.. code-block:: text

   routed  setup SS  -71.54 ps  TNS -1736.05 ps  hold   1.51 ps  slew SS  367.3 ps  FF  381.9 ps

Every pin over the 320 ps limit at SS sits on one of two nets, which the
following table gives.

=========  ==============  =====  ========  ================  ==========================
Net        Driver          Loads  Slew ps   Driver slew ps    Loads
=========  ==============  =====  ========  ================  ==========================
net5568    BUFx10          103    367.3     --                AOI21 write-data selects
net6574    BUFx24          100    351.4     48.1              scan enables of the
                                                              pending queue
=========  ==============  =====  ========  ================  ==========================

The first net had 82 loads after the tree stage. Setup repair at global
route removed one buffer (``RSZ-0059 Removed 1 buffers``) and put 21 more
loads on it, and its global-route report already showed 450.4 ps, since
electrical repair had run before setup repair and did not run again. The
second net read under the limit on the global routes. With about 100 fF of
pins behind one driver, the routed wire's resistance, with a via to each
load, weighs more than the estimate gives it. The worst setup path
(-71.5 ps at SS into ``u_data.g_word[5].u_word.u_sram/wd_in[4]``) runs
through two buffers of 49 and 80 loads on its way to the line buffer's
write data.

Commit ``9f1035c`` therefore bounds the loads of a net to 32 for the flow's
repair at placement, tree and global route (``target(max_fanout)``; sign-off
has no fanout limit), and runs electrical repair again after setup repair
at global route.

Run 48, fanout bound of 32
--------------------------

Run 48 builds the slice from synthesis with commit ``9f1035c`` on 12
threads for synthesis and 9 after it. The fanout bound keeps every signal
net at 32 loads or fewer after global route, where run 45 had 59 nets over
64. The following table compares the two runs stage by stage.

=======================  =============  =============
Figure                   Run 45         Run 48
=======================  =============  =============
Synthesis cells          --             33,862
Placement setup ps       +43.7          +28.7
Placement hold ps        --             +25.3
Tree setup / hold ps     +11.3 / +8.4   +5.3 / +8.2
Tree hold buffers        3,173          3,807
GRT setup before repair  --             -20.3
GRT setup / hold ps      +10.7 / +10.0  +10.2 / +10.0
GRT overflow             0              0
Electrical misses (GRT)  --             0
Cells after GRT          --             39,229
Utilization              --             52%
=======================  =============  =============

Run 48's detailed route was cut off when its machine was replaced, so the
fanout bound has no routed figure yet. Run 49 builds the same commit again
on the replacement machine at 10 threads and was stopped in its detailed
route. Its placement reads as run 48's (+28.7 ps of setup, +25.3 ps of
hold at FF), and its tree stage, 133 s long, stitched 20 chains again
(shift paths over the 10 ps window 3,307 to 305) and ends at +5.0 ps of
setup and +8.1 ps of hold. Its global route, 149 s long, ends without
overflow at +10.6 ps of setup and +7.4 ps of hold (-18.3 ps and -19.9 ps
before repair, 37 buffers in 20 nets and 4 hold buffers), with no
electrical miss, 39,314 cells and 12,498 um2 at 52% utilization.

Run 50, the slice of the current sources routed and signed off
---------------------------------------------------------------

Run 50 builds the slice from synthesis with the sources of commit
``baa67d2`` (slice RTL and flow as in ``8f501cd``) on 10 threads, on the
machine of run 49. The following table gives its stages.

============  ==========  ==========================================================
Stage         Time        Result
============  ==========  ==========================================================
synthesis     67 s        33,849 cells
placement     389 s       +28.7 ps setup, +25.3 ps hold at FF, 12,011 um2
tree          285 s       +5.3 / +8.2 ps, 3,807 hold buffers, 12,462 um2
global route  305 s       -18.5 / -4.9 ps before repair, +10.4 / +10.0 ps after
                          (36 buffers in 20 nets, 391 hold buffers), overflow 0
detail route  1 h 14 min  one M3 spacing marker between the ``clk`` and ``rst_n``
                          pins at the slice's edge, no antenna violation
split         455 s       one net split, its reroute without marker
ECO           125 s       +0.29 to +6.13 ps setup, +6.15 ps hold, five swaps
final, GDS    122 s       mean register latency 456.4 ps at SS
============  ==========  ==========================================================

Run 49 of the same sources and thread count gave a tree stage 0.3 ps away
and 4 hold buffers at global route where run 50 gives 391, so the two runs
do not repeat each other exactly.

The first sign-off run on run 50 (``signoff run signoff/heron_slice.toml
-j 4``, 40 min) passed 26 checks and failed two:

.. code-block:: text

   FAIL  clocks   port_skew/func/SS/clk: 0.054017 ns (at most 0.05),
                  u_lineop.u_own_fifo.storage[127]_reg/CLK at 0.4751, mean 0.4211;
                  37 of 2955 port registers over
   FAIL  ir       drop/VSS: 0.48071 % (at most 0.48), 3.36 mV at
                  clkbuf_ram_u_tags_g_way_0_u_tag_u_sram (57.591, 11.34)

The late port registers all hang on four leaf nets (``clkbuf_leaf_64`` to
``clkbuf_leaf_68_gclk_regs``) below one buffer, ``clkbuf_3_0__f_gclk_regs``.
The tree stage's port step places port registers within 45 ps on the
placement's wire estimate, and the routed wires put these 4 to 9 ps further
out. Commit ``83c3783`` adds a last step to the ECO stage that swaps the
buffer above the latest port register, then its leaf buffer, one flavor
faster while the worst port register comes nearer the mean. On run 50 one
swap moves the worst port register from 54.0 ps to 41.9 ps, and setup and
hold stay at +6.13 ps and +6.15 ps. The second sign-off run, on the ECO
stage of ``83c3783``, passes ``clocks``.

The drop on VSS misses by 0.005 mV at two clock buffers that stand at the
west end of a row cut by the tag SRAM of way 0: the SRAM's clock buffer
and the leaf buffer ``clkbuf_leaf_67_gclk_regs`` (3.25 mV), at 57.6 um,
11.3 um, where the M1 rail starts at the macro's edge. VDD reads 0.405%.
The slice's power is 44.2 mW, as in run 41, which read 0.42% on VSS, so
the miss comes from where the tree stage put these buffers rather than
from more current. No ECO swap changes the current there, and moving the
buffers off the row's end, or a strap at that end, needs the slice built
again from its grid or its tree.

Run 53, an M5 pair at the rows cut by the SRAMs
-----------------------------------------------

The drop of run 50 sits at the west end of a row that the tag SRAM of way 0
cuts. The core grid's M5 pairs stand every 5.4 um and are removed over each
SRAM and its halo, so that row segment starts 3.43 um from its first VSS
strap and is fed from one side only. The SRAM's clock buffer (14.3 uW) and
a leaf buffer (12.0 uW) stand at that end. The segments by both tag stacks
and by the inner edges of both word columns end 3.4 to 4.1 um from a pair.
Commit ``effc26f`` adds one pair 0.2 um inside every row end whose regular
pair is more than 1.5 um away, four pairs in all, which on the floorplan
puts a via stack to M5 0.11 um from the row end by way 0.

Run 53 builds the slice of that commit from its grid on 10 threads. The
placement and the tree stage give exactly run 50's figures, and the
following table gives the rest.

============  ==========  ==========================================================
Stage         Time        Result
============  ==========  ==========================================================
placement     428 s       +28.7 ps setup, +25.3 ps hold at FF, as run 50
tree          241 s       +5.3 / +8.2 ps, 3,807 hold buffers, as run 50
global route  283 s       -20.5 / -4.2 ps before repair, +10.1 / -0.2 ps after
                          (36 buffers in 20 nets, 1 hold buffer), overflow 0
detail route  71 min      one marker, no antenna violation
split         96 s        no net to split
ECO           109 s       +6.71 ps setup, +0.49 ps hold, no swap kept
============  ==========  ==========================================================

The ECO stage found its worst port register 53.5 ps late, the same
register as run 50 (``u_lineop.u_own_fifo.storage[127]_reg``) under the same
buffer, and took back both swaps it tried:

.. code-block:: text

   swap   clkbuf_3_0__f_gclk_regs   BUFx12f_R -> BUFx12f_L   worst 41.6 ps, setup -4.67 ps
   swap   clkbuf_leaf_67_gclk_regs  BUFx8_R   -> BUFx8_L     worst 50.9 ps, setup +2.92 ps

Its hold step had not run at all, because it read only the VIOLATED lines
of the report, and a slack of +0.49 ps under the 6 ps floor is reported as
MET. Commit ``27c06a3`` reads both, and sets the slice's port window at the
tree stage to 40 ps, since routed wires put these registers 8 to 9 ps
later than the tree stage's estimate in both runs. Run 53 had no sign-off
run, so its drop was not measured.

Run 55, the port window at 40 ps and the ECO hold floor
-------------------------------------------------------

Run 55 builds the slice of commit ``6e9e8eb`` from its floorplan on
10 threads. The narrower port window moved two registers at the tree
stage, and the routed slice again had ``u_lineop.u_own_fifo.storage[127]_reg``
late, at +54.8 ps. The following table gives its stages.

============  ==========  ==========================================================
Stage         Time        Result
============  ==========  ==========================================================
placement     474 s       +28.7 ps setup, +25.3 ps hold at FF, as run 50
tree          298 s       +5.0 / +8.1 ps, 3,807 hold buffers
global route  351 s       -24.1 / -3.8 ps before repair, +11.0 / -1.1 ps after
                          (38 buffers in 21 nets, 1 hold buffer), overflow 0
detail route  74 min      one marker, no antenna violation
split         101 s       no net to split
ECO           114 s       +7.13 ps setup, +3.24 ps hold, worst port register
                          +42.0 ps, slew 331.1 ps at SS
============  ==========  ==========================================================

The ECO stage's hold step now runs, and found no swap that lifts the two
shift paths under its 6 ps floor (``slot_data[88]_reg/SI`` at 3.24 ps). Its
setup swap raised setup from +0.49 ps to +7.13 ps, which left room for the
port clock swap of ``clkbuf_3_0__f_gclk_regs`` (54.8 ps to 42.0 ps).

One net misses the 320 ps slew limit at SS, 331.1 ps on ``_02292_``, the QN
net of ``slot_data[272]_reg``, which drives a scan input beside it and one
AOI21 50 um away. The split stage leaves nets with fewer than three loads,
and the ECO stage does not swap flops. A trial of the split stage that
buffered such nets a quarter of the way out from the driver split 20 nets
(331.1 to 261.6 ps) and failed after its fifth route with one spacing
marker left between a routed and a held net (``net7275``, ``net7344``),
after 64 minutes. The trial was taken back, so the slice of the committed
flow is run 55 with this miss. A fix that buffers the one net over the
limit alone, or sizes the flop at placement, is not yet tried.

Run 57, the far load buffered beside its driver
-----------------------------------------------

Run 57 takes run 55's routed slice (commit ``6e9e8eb``) through the split
stage of commit ``b87e7bd`` and the stages after it, on 8 threads. The split
stage now splits a net whose far group is a single load when a load misses
the limit itself (not the aim of 256 ps that it holds nets of three or
more loads to), with a BUFx4f beside the driver that takes the far load:

.. code-block:: text

   split: loads over 256.0 ps (limit 320.0 ps less 20%)
   split: _02292_                   331.1 ps  driver slot_data[272]_reg/QN        loads   1 near,   1 far, BUFx4f at 103.00 15.00 um
   split: _02311_ is left, its far group holds one load and it is within the limit
   ...
   split: route 1, 40930 nets held, 2 routed
   split: 1 nets split, 0 DRC markers

Twenty nets of one or two loads between 256 and 320 ps were left, as the
stage left them before. The following table gives the stages after route.

============  ==========  ==========================================================
Stage         Time        Result
============  ==========  ==========================================================
split         287 s       one net split, routed in one round without a marker
ECO           141 s       +7.13 ps setup, +3.24 ps hold, worst port register
                          +42.0 ps, slew 316.1 ps at SS (run 55: 331.1 ps)
final         131 s       --
views         4 min       GDS, LEF, SDC and Liberty at SS, TT and FF
============  ==========  ==========================================================

A first version of the stage also put one BUFx2 beside each endpoint under
the ECO stage's 6 ps hold floor whose setup slack left room
(``slot_data[88]_reg/SI`` at 3.24 ps, ``slot_data[257]_reg/SI`` at 4.49 ps and
``s2_request[120]_reg/D`` at 5.04 ps). Its detailed route among the held
nets kept two markers from its second to its ninth iteration, about
100 s an iteration of the 64 allowed, and was stopped after 16 minutes.
The hold step was taken out, so the slice's hold stays at +3.24 ps, under
the floor that flat timing wants.

Run 57's sign-off run
---------------------

``signoff run signoff/heron_slice.toml -j 4 --record`` on run 57's
databases, with the configuration of commit ``b87e7bd``, ended in 55 min:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 898 s
   PASS  slack        36 of 36 items passed, 901 s
   PASS  ir           2 of 2 items passed, 1701 s
   PASS  clocks       10 of 10 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 3065 s
   PASS  mutants      2 of 2 items passed, 3308 s
   SIGNOFF PASS heron_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the same databases failed only on its two pending rows
(``heron_slice:electrical:*`` and ``heron_slice:ir:drop/VSS``), under which
nothing failed any more, and the rows were removed. The run's own figures:

=============================  ==============================================
Figure                         Run 57
=============================  ==============================================
setup at SS                    +7.1 ps, ``s2_line[6]_reg`` to
                               ``miss_victim_addr[19]_reg``
hold at FF                     +3.2 ps, ``wb_data[48]_reg`` to
                               ``slot_data[88]_reg/SI`` (shift path)
hold at SS                     +12.1 ps, ``req_opb[30]`` into
                               ``u_ctrl.buffer_entry[770]_reg``
slew at SS                     316.1 ps at ``_37164_/A1`` (at most 320)
port skew at SS                42.0 ps, ``u_lineop.u_own_fifo.storage[127]_reg``,
                               none of 2,955 over 50 ps
clock slew at TT               39.7 ps at ``wb_data[362]_reg/CLK``
static drop                    0.273% on VDD, 0.312% on VSS (2.18 mV), at
                               the tag SRAMs of ways 2 and 3
power                          44.2 mW, 36.9 mW of it the SRAMs' stated figures
placed cells                   39,332
=============================  ==============================================

The drop maps are ``runs/heron_slice_ir_VDD.png`` and
``runs/heron_slice_ir_VSS.png`` (``make ir-map IR_LEVEL=heron_slice``),
the routed picture ``runs/heron_slice_final.png``. The worst VSS point of
run 50 (0.48071% at the west end of the row cut by way 0's tag SRAM) is no
longer the worst: the worst drop now sits at the tag SRAMs' own pins.
The project's checks on run 57's netlist: ``make scan-shift-slice``
(``SCAN SHIFT PASS  20 of 20 chains, 7161 flops shifted``) and ``make
fourstate-slice`` (``FOURSTATE PASS  29 outputs known at every sample after
reset acted``).
