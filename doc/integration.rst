..
   ===========================================================================
   integration.rst
   Integration notes for Heron-PXC in the SmartNIC
   ===========================================================================

===============================
Heron-PXC integration notes
===============================

1 Block
=======

Heron-PXC is the coherent atomic proxy cache of the SmartNIC, a hard block in
ASAP7 that runs at 1.0 GHz. It faces two engines on its request and response
ports and the CXL.cache link on six channels, all on its long south edge, and
it is controlled through a register port on its own 100 MHz clock from the
north edge. Inside it four placed copies of the hardened slice
``heron_slice`` (``u_slice0`` to ``u_slice3``) stand in a row along the north
edge, north of a datapath strip along the south edge that holds the crossbar,
the ownership tracker, snoop dispatch, the ECC units and the two line SRAMs.

The outlines of both levels are given in the following table.

=================  ============================  =======  ==============
Level              Outline                       Ratio    Runs
=================  ============================  =======  ==============
``heron_pxc``      584.9 by 365.6 um (die)       1.60:1   23 to 47
``heron_slice``    130.464 by 183.870 um (core)  --       22 and later
=================  ============================  =======  ==============

The signals, encodings, registers and ordering rules at the pins are given in
the Heron-PXC interface specification. How the block is built, and how its
sizes and margins are derived, is given in the Heron-PXC specification.

The slice of the current sources is signed off (run 67), and its views are
written from its final database. The top of the current sources is routed
globally but not yet in detail, so no hand-off view of the top exists.
Section 10 lists what is open. Every measured figure below names the run of the run table that made
it.

2 Clocks
========

2.1 Clock pins
--------------

The block takes the clocks in the following table. Both pins stand on the
north edge, over the channel between slices 1 and 2.

=============  ===========  ===========  ==============================================
Clock          Functional   Scan shift   Relation
=============  ===========  ===========  ==============================================
``clk``        1.0 GHz      100 MHz      core clock of the engine and CXL.cache ports
``clk_csr``    100 MHz      100 MHz      register port clock, asynchronous to ``clk``
=============  ===========  ===========  ==============================================

The block synchronizes the register handshake itself, so the chip needs no
phase or frequency relation between the two clocks. Timing is signed off
with 30 ps of setup and 8 ps of hold uncertainty on both clocks, which must
cover the jitter of the clock source and the skew that the chip tree leaves
at the pins.

2.2 Insertion
-------------

``clk`` runs from its pin down the channel between slices 1 and 2 and along
the strip. The slices take it on their south edges from a branch of their
own, and the top's tree balances the strip registers to the slices' leaves.
The resulting insertion from the ``clk`` pin is long, and the figures in the
following table give its size.

===============================================  ===========  =========  =========  =====
Clock arrival from the ``clk`` pin               SS ps        TT ps      FF ps      Run
===============================================  ===========  =========  =========  =====
top registers, mean, routed and extracted        838.7        600.9      468.8      33
slice leaves in the top, mean of each copy       819.7 to     586.1 to   456.7 to   33
                                                 828.7        593.9      463.5
top registers, mean, after the tree stage        875.2        633.1      497.9      41
the same, current tree stage                     888.1        --         --         47
slice port registers, mean, from the slice pin   430.1        --         --         41
===============================================  ===========  =========  =========  =====

Run 33 is the top of earlier sources on run 22's slice, and its figures come
from the project's clock-tree check. Runs 41 and 47 are read at the tree
stage with the placement's wire estimate, run 47 with the current tree
stage. The last row is the slice alone, from its sign-off run. The port
budgets of section 5 count from the mean clock arrival at the port
registers, so a chip-level tree must balance the neighbours' registers to
the block's insertion. The Liberty views carry that insertion as the clock
tree path of the ``clk`` pin. No run has reported the insertion of
``clk_csr``.

3 Resets
========

Both resets are active low. Each may be asserted and released at any time
without regard to either clock, and each reaches only reset synchronizers in
the block, which assert with the pin and release on a clock edge. Every
other flop resets synchronously on the edges of its own clock, and every
clock gate is held open while its domain is in reset, so the clock must be
running when the reset is released. The core reset reaches the slice flops
through one register in the top and one in the slice. The testbench holds
``rst_n`` low for 10 to 20 ``clk`` cycles and ``rst_csr_n`` for one to three
``clk_csr`` cycles, and no shorter reset has been tested.

3.1 Core reset alone
--------------------

``rst_n`` resets the core, the four slices and the CXL.cache agent. The link
partner must reset its CXL.cache state for this block on the same event.
Lines owned by the block are lost without writeback, and outstanding RdOwn,
DirtyEvict and snoops are abandoned on both sides, so the host must send no
GO, data or snoop for a transaction from before the reset. Host software
flushes the cache before a planned reset.

While ``rst_n`` is low the valid and ready outputs of the engine and
CXL.cache ports are low. They fall with ``rst_n`` without waiting for a clock
edge, because each port group (engine 0, engine 1, the link) has a
synchronizer of its own whose output gates them. After release the slices
sweep their tag rows, and the engine request readies rise 69 ``clk`` cycles
after ``rst_n`` rises, or 67 with ``test_mode`` high. Neighbours must accept
a ready held low for that time. The register port keeps running, but
``csr_ack`` never rises while ``rst_n`` is low. An access in progress is
acknowledged only after the reset ends, a read then returns the value at
reset, and a write is in effect once it is acknowledged.

3.2 Register port reset alone
-----------------------------

``rst_csr_n`` resets only the ``clk_csr`` side of the register handshake.
``csr_ack`` is low while it is asserted. An access cut by it is dropped, and
a write then takes effect once or not at all. The core keeps running, keeps
its register values and goes on serving the engine and CXL.cache ports.

The testbench asserts both resets together at power-on and each alone in
mid-traffic, with an access offered in the first cycle after each reset ends
(bench runs ``reset_core`` and ``reset_csr``). Both pass on the bench of commit
``c62795b``. The four-state check finds every output known after reset on
the synthesized netlists of both levels.

4 Pins
======

4.1 Edges and layers
--------------------

The pins of the top stand on two edges, as the following table gives. All
are on M5.

======  =====  ==================================================================
Edge    Pins   Ports
======  =====  ==================================================================
south   1,744  ``eng0_`` and ``eng1_`` (532), the six CXL.cache channels (1,212)
north   317    ``clk``, ``clk_csr``, ``rst_n``, ``rst_csr_n``, ``scan_en`` and
               ``test_mode`` (6), ``csr_`` (79), ``scan_in`` and ``scan_out``
               (232)
======  =====  ==================================================================

The south pins follow the fabric neighbour's order from west to east. Engine
0 stands at the west end and engine 1 at the east end, and between them the
two 512-bit data channels are interleaved by byte, with the narrow
CXL.cache fields between bytes 31 and 32 of the line. The slice row blocks
M1 to M6 along the north edge, so each north pin stands over one of the
three channels between the slices, as the following table gives.

==========================  ==========================================================
Channel                     North pins
==========================  ==========================================================
between slices 0 and 1      scan chains 36 to 75 (slices 0 and 1), ``csr_``
between slices 1 and 2      scan chains 0 to 35 (the top's), clocks, resets,
                            ``scan_en``, ``test_mode``
between slices 2 and 3      scan chains 76 to 115 (slices 2 and 3)
==========================  ==========================================================

The slice's pins all stand on its south edge, on M3 and M5.

4.2 Pin file
------------

The pin file, ``flow/heron_pxc.pins.txt``, gives every pin of the top its
edge, layer and position. It is written by ``make pin-file`` from the top's
floorplan database, where every pin is placed at a fixed position, and the
floorplan check holds the placed pins to it (run 52 passes with none moved). The positions follow from the
outline, which the slice's outline sets.

4.3 Port registers, drivers and loads
-------------------------------------

Each engine and CXL.cache port has its register inside the block, planned
within about 20 um of its pin, and the port buffers stand within 7.5 um of
their pins (run 39). The valid and ready outputs pass one gate after their register,
which holds them low during the core reset. The block is timed with a
BUFx4_ASAP7_75t_R (RVT) driving each input, a 4 fF load on each output and a
320 ps slew limit on every net. A neighbour with a weaker driver or a longer
route to the pin must close its share of the budget with that difference.

5 Port budgets
==============

5.1 Top ports
-------------

The budgets at the top's ports are given in the following table. Each input
delay is the part of the cycle that the neighbour may use, and each output
delay the part that the neighbour needs, counted from the mean arrival of the
clock at the block's port registers. The minimum delays are 0.

==================================  =======  =====  ===========  ============
Ports                               Clock    Mode   Input delay  Output delay
==================================  =======  =====  ===========  ============
``eng0_``, ``eng1_``                clk      func   450 ps       450 ps
``d2h_``, ``h2d_``                  clk      func   550 ps       500 ps
``csr_``                            clk_csr  func   4.0 ns       4.0 ns
``scan_in[35]``, ``scan_out[35]``   clk_csr  func   1.0 ns       1.0 ns
other ``scan_in``, ``scan_out``     clk      func   100 ps       100 ps
every port                          its own  shift  4.0 ns       4.0 ns
==================================  =======  =====  ===========  ============

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold at FF as
well. ``rst_n`` and ``rst_csr_n`` are asynchronous and have no budget. In
functional mode the scan ports carry nothing, so the outside takes only a
tenth of the period there. Chain 35 holds the ``clk_csr`` flops and is timed
on that clock.

The top's last sign-off run (run 33, earlier sources) missed these budgets
on two groups of ports. Output setup failed by 24.6 ps at
``eng0_rsp_data[63]``, and hold failed by 53.4 ps at SS and 33.1 ps at FF on
the engine request inputs into their skid registers. On the current flow
the engine response ready inputs are the worst paths after the tree stage
(run 47), and most of their loss is the clock derate (section 10).

5.2 Slice boundary
------------------

Every path across the slice boundary runs from a flop on one side to a flop
on the other in one period. The slice constraints give each side half the
period less 60 ps, which is the allowance for the skew left between the
top's strip registers and the slice's leaves. The slice budgets are given in
the following table, counted from the mean clock arrival at the slice's port
registers.

=========================  =====  ===========  ============
Slice ports                Mode   Input delay  Output delay
=========================  =====  ===========  ============
every port but ``wake``    func   440 ps       440 ps
``wake``                   func   300 ps       --
every port                 shift  4.0 ns       4.0 ns
=========================  =====  ===========  ============

``wake`` is the one slice input without a register beside its pin. It feeds
the enable of the slice's root clock gate, whose clock runs a gated subtree
ahead of the leaves, so the top's register and wire must deliver it within
300 ps. The top drives it from a register beside the slice.

The skew allowance has been measured on routed levels of earlier sources.
With run 22's slice in run 33's top, the strip registers facing the slices
clock 10.0 to 23.2 ps after the slices' leaves at SS, TT and FF, within the
60 ps. Flat timing of the same two levels fails, at -554.8 ps of setup from
the top into the slices and -255.1 ps from the slices into the top. The
paths into the slices fail on nets that no slew limit covered in run 33.
Hold from the slices into the top is met by 0.6 ps at FF.

6 Power, grid and bumps
=======================

6.1 Grid
--------

The block has one supply, VDD and VSS, with no power gating. The grid of the
top is given in the following table. M8 and M9 carry power alone, and the
block routes signals on M2 to M7, so no chip signal can cross it.

=========  =====================================================================
Layer      Top grid
=========  =====================================================================
M1, M2     rails of the standard-cell rows
M5, M6     0.12 um and 0.288 um straps at 5.4 um
M7         0.544 um pairs at 10.8 um over the strip, at 5.4 um over the slices
M8, M9     2.0 um pairs at 8.33 um, a sixth of the bump pitch
=========  =====================================================================

Each slice has M1 and M2 rails and M5 and M6 straps, and its supply pins
are its M6 straps, which the top's M7 pairs reach. This grid is that of
commit ``56c720d``, on which run 41 placed the top and run 47 built its
tree.

6.2 Bumps
---------

The bump sites that the block needs from the package are given in the
following table.

===============  ================================================================
Item             Requirement
===============  ================================================================
grid             50 um pitch, 11 columns by 7 rows centred on the outline, 77
                 sites
rails            VDD and VSS on alternate sites in a checkerboard, 39 VDD and
                 38 VSS, VDD at the south-west site
pad              16 um on each site
feed             M9 pairs at 8.33 um, one under each column of pads with VSS
                 3.6 um west and VDD 0.4 um east of the pad centre
===============  ================================================================

The grid stage writes the sites to ``build/heron_pxc/bumps.txt``.
``make bump-sources`` turns them into the feed points on the M9 straps under
each pad that sign-off uses, 312 on VDD and 304 on VSS
(``signoff/heron_pxc.bumps.toml``, from the grid of commit ``56c720d``).

6.3 IR drop and power
---------------------

Static IR drop may reach 3% of the supply on each rail at 1.25 times full
load, measured from the bumps inward, so any drop above the bumps is outside
the block's budget. The block shares it as 1.92% for the top and 0.48% for
the slice at full load. The measured drop is given in the following table.

=========================================  =========  =========  ==============
Worst static drop                          VDD        VSS        Run
=========================================  =========  =========  ==============
slice, sign-off                            0.41%      0.42%      41
top, sign-off, earlier grid                3.80%      4.02%      33
top, grid of ``56c720d``, placed estimate  1.14%      1.26%      41
=========================================  =========  =========  ==============

The last row comes from OpenROAD's analyzer on the placed top with the
sign-off feed points. The grid of ``56c720d`` has not been routed or signed
off. The drop maps of the two sign-off runs are
``runs/heron_slice_ir_VDD.png`` and ``runs/heron_pxc_ir_VDD.png``, with their
VSS twins.

The power of the workload's three phases is given in the following table,
from the routed slice of run 22 in each copy and the routed top of run 33,
at TT with testbench activity on the phase windows before commit
``c62795b``. The SRAM share is counted from the stated power of each enable
and is an estimate.

==================  ==============  ==============  ==========
Phase               Standard cells  SRAMs           Total
==================  ==============  ==============  ==========
full load           61.2 mW         58.9 mW         120.1 mW
quarter load        19.9 mW         15.5 mW         35.4 mW
idle                5.1 mW          0 mW            5.1 mW
==================  ==============  ==============  ==========

Idle and quarter load take 8.4% and 32.5% of the standard-cell power at
full load, against limits of 15% and 40%. The power check of the top's
sign-off run reads 214.7 mW at full load, with each slice at the 44.2 mW of
its own run (run 33). The full-load phase carries 429 lines per 1,000
cycles in each direction of the link, 43% of line rate, which is what the
slices' miss tables allow (Heron-PXC specification, section 10.7).

7 Scan and test
===============

7.1 Ports and modes
-------------------

The scan ports are given in the following table.

==================  =====  =================================================
Port                Width  Use
==================  =====  =================================================
``scan_en``         1      1 in shift mode, 0 in functional mode
``test_mode``       1      1 in shift mode, passes the resets around their
                           synchronizers
``scan_in``         116    chain inputs
``scan_out``        116    chain outputs
==================  =====  =================================================

In shift mode both clocks run at 100 MHz, and ``rst_n`` and ``rst_csr_n``
reach the flops without passing the synchronizers, so the tester controls
the resets directly. Every clock gate takes its test enable from
``scan_en``. Only the functional and shift modes are constrained, and no
at-speed capture mode is defined.

7.2 Chains
----------

The chains are numbered as the following table gives. No chain holds more
than 400 flops.

==============  ==========  ========  ===========================  ========
Chains          Owner       Clock     Flops                        Runs
==============  ==========  ========  ===========================  ========
0 to 34         top         clk       320 to 327 a chain           33
35              top         clk_csr   56                           33
36 to 115       slices      clk       358 a chain, 20 a slice      22, 41
==============  ==========  ========  ===========================  ========

All 116 chains shifted on the routed netlists of run 22's slice and run
33's top, 40,138 flops in all. The chains are stitched by location in the
placement stage and stitched again in the tree stage, so that consecutive
flops share as much of the clock tree as they can. Each level writes the
order of every chain to ``build/LEVEL/reports/scan_chains.txt``. Each SDFH
flop passes its bit inverted, so a chain of odd length inverts the pattern.

8 Hand-off views
================

``make views`` writes the hand-off set of each level into
``build/heron_slice/views/`` and ``build/heron_pxc/views/``. It takes them
from the level's final stage and refuses any other stage. The views are
given in the following table, where NAME is ``heron_slice`` or
``heron_pxc``.

=======  ========================  ======================================================
View     File                      Use and source
=======  ========================  ======================================================
GDS      ``NAME.gds``              layout for the chip's stream-out, with the kit's cell
                                   layouts merged. The SRAMs stay empty cells, since the
                                   kit has no layout for them. The top's holds the
                                   slices' GDS.
LEF      ``NAME.lef``              abstract for the parent's floorplan and routing,
                                   written at SS, with every layer that the level uses
                                   blocked over its outline
Liberty  ``NAME_SS.lib``,          timing model at each corner, each written in a session
         ``NAME_TT.lib``,          of its own corner from the functional SDC without input
         ``NAME_FF.lib``           drivers and the extracted parasitics
netlist  ``NAME.v``                final netlist with scan and clock tree, without filler,
                                   tap and decap cells
SPEF     ``NAME.spef``             parasitics extracted with the kit's rules
SDC      ``NAME.func.sdc``,        constraints of each mode, written out resolved on the
         ``NAME.shift.sdc``        extracted wires, so that they name the register at
                                   the mean clock arrival and are read without the
                                   sign-off command's SDC procedures
=======  ========================  ======================================================

The Liberty views leave out input drivers because the timing model would
otherwise fold a driver into every input arc, and the parent times its own
driver again. They rest on the typical-only SRAM views, so their figures on
SRAM paths are estimates (section 9). The pin file (section 4.2), the bump
feed points (section 6.2) and the IR maps join these views at hand-off.
The chain order list of section 7.2 is not part of the set.

The following table gives the run and commit that last wrote each view. The
slice's are of the current sources, written by ``make views`` from run 57's
final database, which passes its sign-off run. The top's are not.

=======  ============================================  ============================================
View     heron_slice                                   heron_pxc
=======  ============================================  ============================================
GDS      run 57, RTL of ``9f3184e``, flow of           run 33, scripts of ``859ef2f`` on the RTL
         ``b87e7bd``                                   of ``879130b``, with run 22's slice
LEF      run 57, as for the GDS                        not recorded
Liberty  run 57, as for the GDS                        not recorded
netlist  run 57, as for the GDS                        run 33, as for the GDS
SPEF     run 57, as for the GDS                        run 33, as for the GDS
SDC      run 57, as for the GDS                        not recorded
=======  ============================================  ============================================

Run 57's slice passes its full sign-off run (``SIGNOFF PASS heron_slice``,
28 checks). Run 33's top is the last top routed and taken through a full
sign-off run, with the misses listed in section 10.

The four slices are one hardened block, instantiated in the top without
parameter overrides. ``SLICE_PENDING_DEPTH`` in the package ``heron_pkg``
(6) sets the pending-queue depth of the slice and the request credits that
the top holds for it, so both sides always agree. A change of that constant
means hardening the slice again and rebuilding the top.

9 SRAM figures
==============

The SRAM power and timing that the block uses are given in the following
table. They are estimates, because the kit ships typical-only Liberty for
the SRAMs and no other corner.

===============  ======  ===================  =============================
Macro            Copies  Power while enabled  Timing view
===============  ======  ===================  =============================
fakeram7_64x28   16      0.8 mW               typical only, derated 10%
fakeram_256x64   36      3.0 mW               typical only, derated 10%
fakeram7_64x256  2       5.0 mW               typical only, derated 10%
===============  ======  ===================  =============================

Each figure of power, timing or IR drop that includes the SRAMs is marked as
an estimate wherever it is reported.

10 Open items
=============

The following items are open. The README and the run records give the
status of each check, and ``signoff/pending`` lists every sign-off miss with
its figure.

- The block is not signed off on the current sources. The slice is (run
  73, and before it runs 67 and 64); its hold at FF, +5.9 ps at a scan
  input, is under the 6 ps that its ECO stage keeps for flat timing.
- No top of the current sources is routed in detail. Run 73 (on run 73's
  slice) is routed globally without overflow, and after its global-route
  stage it misses setup by 33.8 ps, on the engine 0 request inputs, meets
  hold by 2.5 ps, and has no pin over the slew or load limits. Its
  detailed router's last markers gather in the block of the response
  merge registers under slice 2, and the run was stopped before it ended.
  The last finished top layout is that of run 33, on earlier sources.
- ``make views`` writes the slice's set and has no top of the
  current sources to write.
- The top's timing in its last sign-off run (run 33) misses setup by
  271.3 ps, hold by 53.4 ps at SS and 33.1 ps at FF, and slew on 2,731
  pins. Port skew reaches 55.0 ps on 18 registers against 50 ps, and clock
  slew 154.1 ps against 60 ps on 508 pins. Run 47's tree leaves one clock
  pin over 60 ps at TT, on the placement's wire estimate.
- The top's insertion at SS was cut from 882 ps to 798 ps by feeding the
  strip's tree from the slices' trunk (run 51), but the engine response
  input paths still lose about 76 ps to the derate of the reference
  register's clock and their own (run 52).
- The top's IR drop in sign-off is 3.80% on VDD and 4.02% on VSS against
  1.92% (run 33). The grid of ``56c720d`` reads 1.14% and 1.26% placed
  (run 41), an estimate until a routed top is signed off.
- Flat timing across the slice boundary fails on the routed levels of runs
  22 and 33 and has not been run on the current sources.
- The top's gate-level runs on its final netlist wait for a routed top of
  the current RTL.
- Power at idle and quarter load has not been measured again since the
  workload's quarter-load phase was corrected in commit ``c62795b``.
- The insertion of ``clk_csr`` and the shortest reset that acts have not
  been measured.
- No at-speed capture mode is defined.
- SRAM timing, SRAM power and the IR drop rest on typical-only views and the
  stated SRAM power, and stay estimates.
