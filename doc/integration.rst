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

Heron-PXC is the coherent atomic proxy cache of the SmartNIC, a hard block
planned at about 482 um by 300 um in ASAP7 that runs at 1.0 GHz. It faces two
engines on its request and response ports and the CXL.cache link on six
channels, all on its long south edge, and it is controlled through a register
port on its own 100 MHz clock on the north edge. Inside it four placed copies
of one slice partition stand in a row along the north, over a datapath strip
along the south edge.

The signals, encodings, registers and ordering rules at the pins are given in
the Heron-PXC interface specification. How the block is built, and the
derivation of its sizes and margins, is given in the Heron-PXC
specification.

2 Clocks and resets
===================

2.1 Clocks
----------

The block needs the clocks in the following table. Both enter on the north
edge.

=============  ===========  ===========  ==============================================
Clock          Functional   Scan shift   Relation
=============  ===========  ===========  ==============================================
``clk``        1.0 GHz      100 MHz      core clock of the engines and the link
``clk_csr``    100 MHz      100 MHz      asynchronous to ``clk``
=============  ===========  ===========  ==============================================

The engine and CXL.cache ports are timed on ``clk`` and the register port on
``clk_csr``. The block allows 30 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks, which must cover the jitter of the clock source
and the skew that the chip tree leaves at the ``clk`` pin. The Liberty views
of the block will carry the insertion delay from the clock pin to the port
registers, and the chip tree must balance the neighbours against it.

2.2 Resets
----------

Both resets are active low and may be asserted and released at any time
without regard to either clock. Each passes through a reset synchronizer in
the block. Its clock must run while it is asserted, for at least four cycles,
because the flops behind the synchronizer reset synchronously and the core
reset reaches the slice flops through two more registers.

``rst_n`` resets the core and the CXL.cache agent. The link partner must reset
its CXL.cache state for this block on the same event. Lines owned by the
block are lost without writeback, and outstanding RdOwn, DirtyEvict and
snoops are abandoned on both sides, so the host must send no GO, data or
snoop for a transaction from before the reset. Host software flushes the
cache before a planned reset.

During ``rst_n`` the valid and ready outputs of the engine and CXL.cache ports
are low, and they fall with ``rst_n`` without waiting for a clock edge. They
stay low after release until the tag sweep has ended, and the engine request
readies rise exactly 69 ``clk`` cycles after ``rst_n`` rises. Neighbours must
accept a ready held low for that time. A register access in progress during ``rst_n`` waits for the
core and completes after the reset ends.

``rst_csr_n`` resets only the ``clk_csr`` side of the register handshake. An
access cut by it is dropped, and a write then takes effect once or not at
all. The core keeps running. The two resets may overlap in any order.

3 Power
=======

The block has one supply, VDD and VSS, with no power gating. It takes power
from bumps over its area through M9 and M8 meshes, and it needs the bump
sites in the following table from the package.

=====================  =================================================
Item                   Requirement
=====================  =================================================
bump grid              50 um pitch over the whole outline, about 60 sites
rail assignment        VDD and VSS on alternate sites, in a checkerboard
pad                    16 um on each site
layers                 M8 and M9 reserved for the block power meshes
=====================  =================================================

The block keeps static IR drop within 3% of the supply on each rail at 1.25
times its full load, measured from the bumps inward, so any drop above the
bumps is outside its budget. The power of the idle, quarter-load and
full-load phases will be measured at TT with testbench activity, and its
SRAM share will be an estimate (section 8). Neither the power nor the IR
drop has been measured yet.

4 Pins
======

4.1 Edges and layers
--------------------

The pin edges are given in the following table.

======  =====  =========================================================
Edge    Pins   Ports
======  =====  =========================================================
south   1,744  ``eng0_``, ``eng1_`` (532) and the six CXL.cache channels
               (1,212)
north   245    ``clk``, ``clk_csr``, ``rst_n``, ``rst_csr_n``, ``csr_``,
               ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======  =====  =========================================================

The south pins follow the pin order of the fabric neighbour, interleaved by
byte, so each channel is spread along the whole edge. The pin file
(``flow/heron_pxc.pins.txt``), which fixes the order, layer and position of
each pin, is written at RTL freeze.
Until then the pins are grouped by channel and byte lane, and their
positions are provisional. The north pins stand over the three channels
between the slices.

The block routes signals on M1 to M7 and uses M8 and M9 for power, so no chip
signal can cross it.

4.2 Port registers, drivers and loads
-------------------------------------

Each engine and CXL.cache port has its register inside the block within about
20 um of its pin. The valid and ready outputs pass one gate after their
register, which holds them low during the core reset (section 2.2). The block
is timed with a BUFx4_ASAP7_75t_R (RVT) driving each input and a 4 fF load on
each output. A neighbour with a weaker driver or a longer route to the pin
must close its share of the budget with that difference.

5 Port budgets
==============

The budgets at the ports are given in the following table. Each input delay
is the part of the cycle that the neighbour may use, and each output delay
the part that the neighbour needs, counted from the mean arrival of the
clock at the port registers of the block. The minimum delays are 0.

=============================  =======  ===========  ============
Ports                          Clock    Input delay  Output delay
=============================  =======  ===========  ============
``eng0_``, ``eng1_``           clk      450 ps       450 ps
``d2h_``, ``h2d_``             clk      550 ps       500 ps
``csr_``                       clk_csr  4.0 ns       4.0 ns
=============================  =======  ===========  ============

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold at FF as
well. ``rst_n`` and ``rst_csr_n`` are asynchronous and have no budget. The
scan ports are timed in shift mode only.

6 Scan
======

The scan ports and modes are given in the following table.

==================  =====  =================================================
Port                Width  Use
==================  =====  =================================================
``scan_en``         1      1 in shift mode, 0 in functional mode
``test_mode``       1      1 in shift mode, bypasses the reset synchronizers
``scan_in``         116    chain inputs
``scan_out``        116    chain outputs
==================  =====  =================================================

Chains 0 to 35 are the top's own and chains 36 to 115 pass through the four
slices, 20 each. No chain holds more than 400 flops. In shift mode both
clocks run at 100 MHz, and ``rst_n`` and ``rst_csr_n`` reach the flops
without passing the synchronizers, so the tester controls the resets
directly. Only shift mode is constrained, and no at-speed capture mode is
defined.

The chains are stitched by location in the placement stage and ordered
again after the clock tree, so that consecutive flops share as much of the
clock tree as they can. The tree stage writes the order of every chain to
``reports/scan_chains.txt``. Each SDFH flop passes its bit inverted, so a
chain of odd length inverts the pattern.

7 Hand-off views
================

The views in the following table will be delivered for each level, where
NAME is ``heron_pxc`` or ``heron_slice``. They are written from the routed
database of the level. Neither level has been routed yet, so none of these
views is built, and the Makefile has no target for them yet.

===========  ======================  ===========================================
View         File                    Source
===========  ======================  ===========================================
GDS          ``NAME.gds``            routed database with the kit cell and SRAM
                                     layouts merged
LEF          ``NAME.lef``            abstract of the routed database
Liberty      ``NAME_ss.lib``,        timing model at each corner
             ``NAME_tt.lib``,
             ``NAME_ff.lib``
netlist      ``NAME.v``              final netlist with scan and clock tree
SPEF         ``NAME.spef``           extraction with the RC rules of the kit
SDC          ``NAME.func.sdc``,      constraints of each mode
             ``NAME.shift.sdc``
===========  ======================  ===========================================

The pin file of the top and the IR map join these views at hand-off. The
Liberty views rest on the typical-only SRAM views (section 8), so their
figures on SRAM paths will be estimates. The abstract and timing model of
the placed slice that the flow writes today serve only the placement of the
top and are not hand-off views.

The four slices are one hardened block, instantiated in the top without
parameter overrides. ``SLICE_PENDING_DEPTH`` in the shared package sets the
pending-queue depth of the slice and the request credits that the top holds
for it, so both sides always agree. A change of that constant means
hardening the slice again and rebuilding the top.

8 SRAM figures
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

9 Open items
============

The following items are open at the time of writing:

- The pin file is written at RTL freeze, and pin positions are provisional
  until then.
- The slice outline is set from the synthesized cell area, and the top
  outline grows with it. The placed outlines are given in the run records
  Slice placement and Top placement.
- The 60 ps allowance for skew at the slice boundary is planned and will be
  checked by flat timing, which has not been run.
- The top does not yet meet the period at placement (run record Top
  placement).
- Clock trees, routing and the hand-off views of both levels have not been
  built (section 7).
- SRAM timing, SRAM power and the IR drop rest on typical-only views and the
  stated SRAM power, and stay estimates.
- No at-speed capture mode is defined.
- The block is not signed off. The README and the run records give the
  status of each check.
