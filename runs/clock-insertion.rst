..
   ===========================================================================
   clock-insertion.rst
   Clock insertion, its derate and the top's clock slew
   ===========================================================================

==========================================================
Clock insertion, derate and clock slew, runs 41, 44 and 47
==========================================================

1 Insertion and its derate
==========================

The SDC derates every cell and net by 5% early and late. A path whose launch
and capture clocks part near the root carries that derate on both clock
paths, and at the top they part at the ``clk`` port, because the slices'
pins hang on a branch of their own. The port budgets count from the
register at the mean clock arrival, and OpenSTA removes no pessimism
between that reference and a port register, so every port path carries it
too.

The following table gives the insertion of run 41's top after its tree
stage, read with the placement's wire estimate and clock wires on M5 as the
tree stage sets them, one corner a session. The slice pins' arrival
includes the top's balance chain in front of them.

======  ==========  ======  ======  ======  ======  ===========
Corner  Registers   Mean    Min     5%      95%     Slice pins
        ps          ps      ps      ps      ps      ps
======  ==========  ======  ======  ======  ======  ===========
SS      11,908      875.2   838.9   852.3   902.1   416.4-417.3
TT      11,908      633.1   606.3   612.9   651.1   301.3-302.1
FF      11,908      497.9   472.6   479.1   515.6   236.5-237.2
======  ==========  ======  ======  ======  ======  ===========

The derate's share was read by timing the same database three times: as
the SDC sets it, with the clock derate set to 1.0, and with every derate at
1.0. The following table gives the worst slack of each and the mean cost
over the worst endpoints.

======  =====  ========  ============  ==========  =========  ===========  ===========
Corner  Check  As set    No clock      No derate   Endpoints  Clock        All
                         derate                               derate cost  derates cost
======  =====  ========  ============  ==========  =========  ===========  ===========
SS      setup  -94.4     -48.6         -21.4       125        70.2         97.4
TT      setup  +13.9     +72.0         +90.4       182        58.5         72.8
FF      hold   +4.9      +13.3         +14.8       42         8.3          10.4
======  =====  ========  ============  ==========  =========  ===========  ===========

The worst setup paths at SS (``eng0_rsp_ready`` into ``eng0_rsp_tag[7]_reg``)
lose 88.4 ps to the clock derate, since their reference register clocks at
873 ps and the capture register at 781 ps before derating. The clock derate
is most of the -94.4 ps.

2 Where the insertion comes from
================================

The top's own tree reaches its strip registers at 715 ps at SS before the
balance step, and the slices' leaves come at 821.7 ps, the slice pins'
arrival plus the slice's own mean latency of 466.1 ps. The balance step
then delays the strip's root to meet the slices (run 41's tree stage log):

.. code-block:: text

    clock balance: 11908 strip registers at 715.0 ps, slice leaves at 821.7 ps
    clock balance: 3 x BUFx4_ASAP7_75t_R at the root of net38635
    clock balance: 11908 strip registers at 843.8 ps, slice leaves at 821.7 ps
    clock balance: 1 x BUFx4_ASAP7_75t_R at the root of clkslice_1_out
    clock balance: 11908 strip registers at 843.8 ps, slice leaves at 883.8 ps

The insertion of both levels is therefore set by the slice, its pin and its
own tree. The path to the slice's register at the mean arrival (run 41,
routed, extracted, SS) shows the slice's share:

====================================================  ======
Segment                                               ps
====================================================  ======
``clk`` port and two buffers to the root gate         138.8
root gate subtree, with three delay buffers (70 ps)   213.5
slot gate and its subtree of three buffer levels      115.0
total at ``u_ctrl.buffer_entry[541]_reg/CLK``         467.3
====================================================  ======

3 Attempts
==========

The top's branch to the slice pins was built again on run 41's placed top,
alone on the ``clk`` port, with other buffers, spacings and wire layers.
The following table gives the arrival at ``u_slice0/clk`` at SS.

===================  ==========  =====  ===========
Buffer               Spacing um  Layer  Arrival ps
===================  ==========  =====  ===========
BUFx12f (as built)   140         M5     344.5
BUFx12f              100         M5     344.5
BUFx16f              80          M5     359.1
BUFx16f              60          M5     407.5
BUFx24               140         M5     377.1
BUFx24               200         M5     388.3
BUFx12f              140         M7     298.0
===================  ==========  =====  ===========

The branch is at its buffer optimum, and only the wire layer moves it, by
46.5 ps on M7, which the router does not yet take for clock nets.

The slice's tree was built again on run 41's placed slice with the tree
builder's options, before repair. None shortened it, as the following
table shows.

====================================  ========  ======  ======  ===========
Tree builder setting                  Mean ps   5%      95%     Buffers
====================================  ========  ======  ======  ===========
as built                              481.8     464.8   505.1   707 + 36
``-delay_buffer_derate 0``            481.8     464.8   505.1   707 + 36
``-balance_levels``                   481.8     464.8   505.1   707 + 36
``-distance_between_buffers 40``      482.8     463.3   506.9   619 + 37
clusters of 30 within 40 um           499.3     470.4   534.9   623 + 44
root gate moved to the ``clk`` pin    496.0     473.6   525.9   708 + 36
====================================  ========  ======  ======  ===========

The root gate already stood at the pin (71.1 um against 71.4 um), and the
two buffers ahead of it are the builder's tree for the port net, which
treats the gate's clock pin as one more sink beside the free registers.

4 Result and open items
=======================

Insertion is not cut yet. The top-side branch can gain about 46 ps on M7,
worth some 5 ps of derate, and the slice's tree does not move with the
builder's options. The remaining causes are structural: the slice's root
gate sits two buffers away from its ``clk`` pin, its two gating levels each
carry a subtree, and its ``clk`` pin is on the south edge, about 400 um of
wire from the top's ``clk`` pin. Each needs a slice rebuild and, for the
pin, a change of the floorplan rule that puts every slice pin on its south
edge.

5 Clock slew at the top
=======================

Run 41's tree had 625 register clock pins over 60 ps at TT on 63 nets (the
placement's wire estimate, clock wires on M5). Two kinds of net carried
them: a leaf net whose balance chain ends in a BUFx4 that then drives the
whole cluster, and a small gated group hung on one net far from its driver
(``clknet_2_3_0_u_snoop.held_gclk``, 17 registers 45 um from their driver).
The tree stage now cuts each register net that reaches further than 40 um
into groups behind a buffer of their own, before the balance, and sizes up
each register net's driver until its slew at SS is under 65 ps. Applied to
run 41's tree after the fact, the steps give the following counts.

===================================  =================  =================
Step                                 Pins over 60 ps    Pins over 60 ps
                                     at SS              at TT
===================================  =================  =================
run 41's tree                        3,814              625
drivers sized up (248)               843                129
long nets split (280 nets, 575       540                0
buffers), then drivers sized (71)
===================================  =================  =================

The port register step, enabled at the top with a 40 ps window, moved one
register of run 41's tree (run 44 was stopped there, since nothing else
changed). The port registers stand within the window of the mean before
derating, so the step does not reach the derate of section 1.

6 Run 47, the tree stage with the new steps
===========================================

Run 47 builds the top's tree again on run 41's placement with the tree
stage of commit ``90ad6aa`` (long register nets split, leaf drivers sized,
chains stitched again, port register step), on 6 threads, and the views of
run 41's slice. The figures are read as in section 1, and the following
table sets them beside run 41's.

====================================  ===============  ===============
Figure                                Run 41           Run 47
====================================  ===============  ===============
register nets split                   --               283 (577 buffers)
leaf drivers sized up                 --               81
register clock pins over 60 ps, TT    625              1
mean insertion, SS                    875.2 ps         888.1 ps
insertion 5% to 95%, SS               852.3-902.1 ps   869.4-909.7 ps
worst setup, SS                       -94.4 ps         -72.3 ps
worst setup without clock derate      -48.6 ps         -48.0 ps
clock derate cost, worst endpoints    70.2 ps          79.4 ps
hold, FF                              +4.9 ps          +5.6 ps
hold buffers                          11,808           7,995
cells                                 80,657           77,665
stage time                            1 h 39 min       1 h 34 min
====================================  ===============  ===============

The one slow pin left is a port register's own buffer
(``clkbuf_port_slice_req_opa_211_reg``), which the port step puts beside
its feed, 94.5 um from the register, after the split step has run. The
insertion grew by 13 ps, most of it the balance step's overshoot: a BUFx4
at the root of the slices' branch moved them by 62 ps against the 34 ps
step the step assumes (821.7 to 883.8 ps), and the strip's root then took
another. The worst paths are still the engine response ready inputs, whose
loss is the clock derate.

7 Run 51, the strip fed from the slices' trunk
==============================================

Run 51 places the top of commit ``baa67d2`` on the views of the placed slice
(``VIEW_STAGE=3_place``, 40 min on 4 threads, -77.8 ps of setup with ideal
clocks) and builds its tree up to repair three times on that one placement,
each on 4 threads with a slice leaf latency of 466.1 ps. The slice views
carry no tree, so paths that start or end at a slice are not read here.
Every figure comes from one session at SS with the tree stage's wire
estimate (clock wires on M5).

The tree stage of commit ``baa67d2`` balanced as follows, four delay
buffers in three rounds.

.. code-block:: text

   clock balance: 11908 strip registers at 756.9 ps, slice leaves at 810.7 ps
   clock balance: 2 x BUFx4_ASAP7_75t_R at the root of net41139
   clock balance: 11908 strip registers at 850.7 ps, slice leaves at 810.7 ps
   clock balance: 1 x BUFx4_ASAP7_75t_R at the root of clkslice_1_out
   clock balance: 11908 strip registers at 850.7 ps, slice leaves at 872.8 ps
   clock balance: 1 x BUFx4_ASAP7_75t_R at the root of net41139

A first try hung the strip's tree on the end of the slices' trunk, just
south of the slices, so that the two would share the whole trunk. The strip
then came 86 ps after the slices, and two buffers on each side of the
slices' branch were needed to meet it, which gave more insertion than
before (strip registers at 903.8 ps). Commit ``ec9c4b1`` therefore feeds the
strip's tree from the last trunk buffer that leaves its registers no later
than the slices' leaves, and adds one delay buffer a round, sized to land
nearest when it crosses over. On run 51's placement the first trunk buffer
was that tap, and no delay buffer was needed.

.. code-block:: text

   clock balance: strip registers at 756.9 ps, slice leaves at 810.7 ps
   clock balance: strip tree fed from clkslice_1_out
   clock balance: strip registers at 800.1 ps, slice leaves at 803.5 ps

The following table compares the two trees. Arrivals are late, as the
timer derates them, and the mean is the one the port budgets count from.

====================================  ===============  ===============
Figure                                ``baa67d2``      ``ec9c4b1``
====================================  ===============  ===============
delay buffers of the balance          4                0
register insertion, mean, SS          882.2 ps         798.4 ps
insertion 5% to 95%, SS               864.3-901.1 ps   780.4-817.3 ps
slice clock pins, SS                  406.1-407.3 ps   338.0 ps (u_slice0)
mean clock arrival of the SDC         825.6 ps         746.6 ps
worst setup from inputs               -200.1 ps        -189.8 ps
the same without clock derate         -127.2 ps        -124.9 ps
worst setup to outputs                -125.2 ps        -125.4 ps
worst setup inside the top            -347.4 ps        -347.4 ps
====================================  ===============  ===============

The insertion falls by 84 ps, and the strip and the slices now share the
port and the first trunk buffer (104 ps at SS). The worst path inside the
top is a clock gate's enable, whose gate clocks some 270 ps ahead of the
registers that launch it (``snoop_addr[7]_reg`` into
``u_evict_rows.g_row[24].u_static_gate.u_icg/ENA``), and does not move
with the insertion.

8 The reference register of the port budgets
============================================

The SDC gives each port budget against a reference register at the mean
clock arrival (``at_mean_arrival``). OpenSTA times that register's clock
with its late arrival on both kinds of port path, as the launch of an input
and as the capture of an output, and removes no pessimism between it and
a register of the top (0.0 ps of reconvergence pessimism on a slice input
path that shares 198 ps of tree with its reference). On run 51's older tree
the register stood at 883.6 ps against a mean of 825.6 ps, so inputs lose
and outputs gain about 5% of the mean.

The help of the sign-off command also allows the mean as a number. Read the
same way on run 51's older tree, that form moves the worst input path from
-368.9 ps to -311.0 ps and the worst output path from -125.2 ps to
-183.2 ps. It states the budget exactly, but it holds at one corner only,
and the flow times SS and FF in one session, where it would misplace every
port path at the other corner. The SDC is unchanged. Which form the top is
signed off with is open. The sign-off command reads the number form as a
budget: a copy of the slice's SDC in that form passes its ``sdc`` check
(20 of 20) and its ``slack`` check on run 50's routed slice, at +6.134 ps of
setup, as the reference form does.

On run 52's tree the worst input path shows both parts of the loss: its
reference register ``head_opb[73]_reg`` clocks at 803.8 ps, late, and its
own register ``eng0_rsp_data[3]_reg`` at 688.6 ps, early, about 40 ps apart
before derating and 76 ps more with it.
