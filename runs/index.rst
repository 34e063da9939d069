..
   ===========================================================================
   index.rst
   Table of the flow runs of Heron-PXC
   ===========================================================================

===================
Heron-PXC run table
===================

1 Runs
======

Every run that decided something is listed in the following table. Slack is
at SS with OCV derates and uncertainty and ideal clocks, as the placement
stage reports it. Overflow is the global router's total after placement. No
run has reached detailed routing, so there is no DRC count yet. Area is
standard-cell plus macro area, and for the top it counts the slices as
macros.

===  =========================  ==========  =======  ===========  ======  ========  =====  ===========
No.  Run                        Stage       WNS ps   TNS ps       Hold    Overflow  DRC    Area um2
===  =========================  ==========  =======  ===========  ======  ========  =====  ===========
1    slice, first RTL           place       -269.2   -400,945.8   +0.2    --        --     --
2    slice, S2 paths shortened  place       -211.3   -35,217.4    +0.8    0         --     --
3    slice, ABC speed script    place       +75.7    0            +0.6    --        --     11,372
4    top, first placement       place       --       --           --      33,420    --     --
5    top, north pins moved      place       -445.6   -685,680.5   +25.2   56        --     --
===  =========================  ==========  =======  ===========  ======  ========  =====  ===========

A dash marks a figure that the run did not produce. Runs 2 and 5 were made
on snapshots of the RTL taken between two commits, and their records say
which.

2 Records
=========

The records are in this folder, one for each decision:

- ``trial-synthesis.rst``: cell counts of the first synthesis and the choice
  of ``PENDING_DEPTH``.
- ``slice-placement.rst``: runs 1 to 3.
- ``top-placement.rst``: runs 4 and 5, and the top's open paths.
- ``verification.rst``: the protocol models, the testbench and the mutants.
