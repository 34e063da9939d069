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
stage reports it. Overflow is the global router's total. The DRC count is
the detailed router's markers at the end of routing. Run 18's hold is from
global route, since its final stage reads SS alone. Area is
standard-cell plus macro area, and for the top it counts the slices as
macros.

===  =========================  ==========  =======  ===========  ======  ========  ======  ===========
No.  Run                        Stage       WNS ps   TNS ps       Hold    Overflow  DRC     Area um2
===  =========================  ==========  =======  ===========  ======  ========  ======  ===========
1    slice, first RTL           place       -269.2   -400,945.8   +0.2    --        --      --
2    slice, S2 paths shortened  place       -211.3   -35,217.4    +0.8    0         --      --
3    slice, ABC speed script    place       +75.7    0            +0.6    --        --      11,372
4    top, first placement       place       --       --           --      33,420    --      --
5    top, north pins moved      place       -445.6   -685,680.5   +25.2   56        --      --
6    slice, commit 9ca7ebc      place       +47.0    0            +0.3    --        --      11,411
7    top, commit 9ca7ebc        place       -167.3   -17,011.7    +25.3   --        --      98,889
8    top, commit d4d6a75        place       -172.2   -26,620.2    +25.2   --        --      98,851
9    top, commit fda9d6b        place       -215.6   -14,580.9    +25.1   --        --      --
11   slice, first clock tree    CTS         -339.0   --           -416.6  --        --      --
12   slice, no scan             route       0.0      0            +15.0   0         8       --
13   slice, scan                GRT         -35.2    --           +15.0   0         --      --
15   slice, delay buffers out   CTS         --       --           --      --        --      --
16   slice, wake split 300/700  CTS         0.0      0            +10.7   --        --      --
17   slice, SRAM feed by time   CTS         0.0      0            -89.4   --        --      --
18   slice, commit a67f8e6      final       -50.6    -1,998.0     -1.5    0         0       12,934
19   top, RTL of 13:17          place       -153.0   -883.7       +37.0   --        --      --
20   top, commit a67f8e6        CTS         -250.0   -187,399.5   --      --        --      --
21   top, commit 0d946a9        place       -29.7    -106.2       +35.6   --        --      --
22   slice, outline at 54%      final       -4.1     -7.7         +10.0   0         0       12,721
23   top, outline 1.6:1         place       -65.1    -279.2       +40.0   --        --      111,936
23   the same                   CTS         -165.8   -34,284.0    +4.8    --        --      112,959
23   the same                   GRT         --       --           --      158,957   --      --
24   top, clock cells kept      CTS         -137.7   -992.6       +7.6    --        --      112,876
25   top, density 0.40          place       -268.4   -7,750.0     +40.8   10,626    --      112,082
26   top, density 0.25          place       -164.9   -11,000.3    +39.7   1,658     --      112,081
27   top, band under slices     place       --       --           --      --        --      --
28   top, commit 879130b        place       -329.3   -56,338.4    +38.3   324       --      112,465
29   top, slice row blocked     place       -234.1   -43,731.2    +39.6   0         --      112,510
29   the same                   CTS         -86.8    -54,354.2    +7.0    --        --      --
29   the same                   GRT         -417.9   -280,919.9   -87.2   0         --      113,627
30   run 29, M2 and M3 at 0.45  GRT         -533.3   -324,097.7   -95.3   0         --      --
31   run 29, resistance-aware   GRT         -102.9   -45,111.6    -18.5   0         --      --
32   run 29's tree, stage       GRT         -285.9   -46,197.3    +10.0   0         --      114,005
33   the same, test_mode buf.   GRT         -252.5   -46,652.4    +2.6    0         --      114,018
33   the same                   final       -271.3   -135,110.0   -64.5   --        0       114,018
34   run 22, net-split stage    final       +5.3     0            +3.4    --        0       --
36   top, design slew limit     place       -238.5   -69,183.6    +40.0   --        --      112,767
37   slice, tag grid, port      CTS         +11.5    0            +7.4    --        --      12,656
     clocks, replay fix
37   the same                   GRT         +10.9    0            +10.0   0         --      12,735
38   top, writeback check       place       -123.3   -28,745.1    +40.2   --        --      112,740
39   run 36, port buffers at    place       -238.5   -70,588.4    +40.0   --        --      112,974
     their pins
39   the same                   CTS         -87.1    -68,764.6    +2.8    --        --      114,296
40   top, commit 05ee503        place       -123.3   -31,681.2    +40.3   --        --      112,920
41   slice, commit ecf25e3,     final       0.0      0            +8.5    0         0       12,708
     ECO of c9d2d6a
41   top, commit ecf25e3, grid  place       -80.1    -7,045.9     +40.2   --        --      112,472
     of 56c720d
41   the same                   CTS         -93.8    -23,078.1    +4.9    --        --      113,902
42   slice, stage digests       place       +30.9    0            +25.9   --        --      12,014
43   run 41's slice, chains     CTS         0.0      0            +7.8    --        --      12,443
     stitched again
44   top, port step at the top  CTS         --       --           --      --        --      --
45   slice, commit 4f72e73      CTS         +11.3    0            +8.4    --        --      12,391
45   the same                   GRT         +10.7    0            +10.0   0         --      12,414
45   the same                   split       --       --           --      --        --      --
46   top, data resets removed   place       -162.3   -43,389.9    +14.9   --        --      112,397
47   run 41's placed top, tree  CTS         -74.1    -24,224.3    +5.6    --        --      113,771
     stage of 90ad6aa
47   the same                   GRT         -77.6    -12,549.1    +10.0   0         --      114,302
48   slice, commit 9f1035c      place       +28.7    0            +25.3   --        --      --
48   the same                   CTS         +5.3     0            +8.2    --        --      --
48   the same                   GRT         +10.2    0            +10.0   0         --      12,491
49   slice, commit 8f501cd      place       +28.7    0            +25.3   --        --      --
49   the same                   CTS         +5.0     0            +8.1    --        --      --
49   the same                   GRT         +10.6    0            +7.4    0         --      12,498
50   slice, commit baa67d2      place       +28.7    0            +25.3   --        --      12,011
50   the same                   CTS         +5.3     0            +8.2    --        --      12,462
50   the same                   GRT         +10.4    0            +10.0   0         --      12,494
50   the same, ECO of 83c3783   final       +6.1     0            +6.2    0         1       12,413
51   top on placed slice views  place       -77.8    -10,748.6    +40.7   --        --      112,856
51   the same, strip on trunk   CTS         -396.4   -417,167.0   -346.8  --        --      113,516
52   top, commit b50d4d2        place       -137.2   -35,890.0    +41.0   --        --      112,884
52   the same                   CTS         -107.8   -37,853.4    +5.7    --        --      114,091
52   the same                   GRT         -88.8    -15,496.4    -28.7   0         --      --
53   slice, commit effc26f      GRT         +10.1    0            -0.2    0         --      12,499
53   the same                   final       +6.7     0            +0.5    0         1       12,499
54   run 52, inputs held        place       -390.2   -258,762.4   +38.0   --        --      112,638
54   run 52, outputs held       place       -369.3   -56,375.8    +40.9   --        --      112,849
55   slice, commit 6e9e8eb      CTS         +5.0     0            +8.1    --        --      12,462
55   the same                   final       +7.1     0            +3.2    0         1       12,499
56   run 52, port window 20 ps  CTS         -106.8   -43,195.3    +5.6    --        --      --
57   run 55, split of b87e7bd   final       +7.1     0            +3.2    0         1       12,499
58   top, commit b87e7bd        place       -127.5   -39,866.6    +40.6   --        --      112,941
58   the same                   CTS         -94.6    -15,541.6    +6.9    --        --      114,230
58   the same                   GRT         -77.4    -19,589.5    -18.0   0         --      --
59   top, commit 5b4df79        place       -256.6   -38,972.8    +39.6   --        --      112,799
59   the same                   CTS         -238.6   -188,711.2   +7.9    --        --      113,983
60   top, commit ec70f98        place       -53.1    -12,168.5    +37.5   --        --      112,845
60   the same, tree of 0eff4ac  CTS         -54.3    -36,937.7    +6.9    --        --      114,096
61   top, commit 6870914        place       -163.0   -78,065.3    +37.2   --        --      113,210
62   top, commit 97b4cff        place       -53.1    -12,168.5    +37.5   --        --      112,845
62   run 60's tree, flow's GRT  GRT         -75.4    -15,227.7    +10.0   0         --      114,446
62   the same, setup repair     GRT         -37.0    -1,056.2     +10.0   0         --      114,456
62   the same, no setup repair  route       --       --           --      --        22,602  --
63   run 62, tree of f69b848    CTS         -59.7    -26,393.8    +4.3    --        --      113,962
64   slice, commit b6b0c4c      final       +5.1     0            +0.1    0         1       12,502
64   the same, split 2334f3c    final       +5.1     0            +3.7    0         1       12,503
64   top of 2334f3c             place       -49.1    -3,142.0     +39.5   --        --      112,723
64   the same                   CTS         -48.1    -11,545.6    +3.6    --        --      113,888
64   the same                   GRT         -184.2   -114,573.3   -40.6   232       --      --
64   the same, first pass only  route       --       --           --      --        58,746  --
65   top of acaecf8             place       -49.1    -3,141.8     +39.5   --        --      112,723
65   the same                   CTS         -48.2    -11,590.4    +3.6    --        --      113,922
65   the same                   GRT         -51.5    -9,917.1     -20.3   0         --      --
66   slice, commit 107d64c      final       +6.7     0            +0.6    0         1       12,500
66   top of fde651a             place       -140.2   -207.6       +41.8   --        --      112,767
66   the same                   CTS         -51.1    -15,216.4    -4.5    --        --      113,936
66   the same                   GRT         -167.7   -68,416.8    -19.2   324       --      --
67   run 66's slice, 3aae2f3    final       +3.0     0            +0.6    0         1       12,500
67   top of 615cb70             place       -162.3   -376.2       +39.9   --        --      --
67   the same                   CTS         -52.1    -22,401.1    -95.6   --        --      113,904
67   the same                   GRT         --       --           --      648       --      --
66   the same, first pass only  route       --       --           --      --        56,347  --
66   the same, second pass      route       --       --           --      --        15,647  --
68   top of 2ae9ca8             place       -162.3   -376.2       +39.9   --        --      --
68   the same                   CTS         -52.7    -22,666.4    -95.6   --        --      113,905
68   the same                   GRT         -99.3    -29,637.1    -31.3   0         --      --
68   the same, pass 14 stopped  route       --       --           --      --        1,970   --
69   run 68, unrepaired tree    CTS         -446.5   -293,678.4   -91.4   --        --      --
70   run 68, tree of 70a1ae9    CTS         -54.7    -11,526.2    -5.4    --        --      113,941
70   the same, repair stopped   GRT         -116.8   -22,242.6    -14.2   0         --      --
71   top, commit 31c9d1f        place       -231.4   -26,222.2    +36.6   --        --      113,106
71   the same                   CTS         -78.3    -50,733.8    +6.4    --        --      114,189
71   the same                   GRT         -31.4    -1,088.4     +10.0   0         --      114,570
71   the same, pass 11 stopped  route       --       --           --      --        2,194   --
72   run 71, adjustment 0.15    GRT         -23.7    -1,150.9     +10.0   0         --      114,659
72   the same, pass 7 stopped   route       --       --           --      --        870     --
73   slice, commit c7e5b00      final       +3.5     0            +6.0    0         1       12,496
73   top of c7e5b00             place       -214.6   -50,540.9    +36.5   --        --      113,119
73   the same                   CTS         -69.6    -35,078.1    +5.4    --        --      114,212
73   the same                   GRT         -33.8    -527.6       +2.5    0         --      114,720
73   the same, pass 41 stopped  route       --       --           --      --        2       --
74   run 73's grid, e8ccfc2     place       -152.2   -31,132.3    +36.7   --        --      113,124
74   the same                   CTS         -63.0    -19,295.7    +6.3    --        --      114,242
===  =========================  ==========  =======  ===========  ======  ========  ======  ===========

A dash marks a figure that the run did not produce. Runs 2 and 5 were made
on snapshots of the RTL taken between two commits, and their records say
which. Runs 7 to 9 place the top on the slice of run 6. From run 11 on, slack
comes from the stage's report with propagated clocks and hold is at FF.
Run 14 was stopped by a script edited under it and gave no figure. Run 20's
placement gives -31.6 ps and -126.6 ps with ``test_mode`` held at its
functional value (runs/top-backend.rst); its clock tree stage was stopped
during hold repair, after setup repair had left -250.0 ps. Runs 19 and 20
place the top on views of run 18's slice after its clock tree. Run 22 is the
slice of the frozen RTL with the scripts of commit ``c5b0437``; its hold is
from global route. Run 23 is the top of the frozen RTL with the same
scripts, on the views of run 22's slice after its tree; its global route
overflowed and it was not routed (runs/top-backend.rst). Run 24 builds the
tree again on run 23's placement with commit ``896f63d``. Run 25 places the
top with a density of 0.40 and routability-driven placement, settings that
are not in the committed flow; its overflow is from a global route of that
placement. Run 26 places run 23's netlist at a density of 0.25 with the
same placer options, and run 27 adds a partial blockage under the slices;
run 27 was stopped in global placement (runs/top-backend.rst). Runs 28
and 29 place the RTL of commit ``879130b``, run 28 with the channels
blocked during global placement and run 29 with the whole row of the
slices blocked (commit ``7a5a3e8``); their overflow is from a global route
of 15 rounds on the placement. Run 29's global route after its tree
(commit ``a578699``) gives its figures before repair, which was stopped.
Runs 30 and 31 route run 29's tree again without repair, with M2 and M3 at
an adjustment of 0.45 and with the router's resistance-aware layer
assignment.
Runs 32 and 33 are the global-route stage with its repairs on run 29's
tree, with the scripts of commits ``1ed369d`` and ``859ef2f``; their slack
is after repair. Run 33 was routed in detail and taken to GDS with the
scripts of ``859ef2f``; its final hold figure is at SS, the only corner the
final stage reads. Run 36 places the top again with commit ``a68d0eb``
(runs/top-backend.rst, section 9).
Run 38 places the RTL of commit ``50aeadb`` with run 36's scripts, run 39
places run 36's netlist with the scripts of commit ``05ee503`` and builds
its tree, and run 40 places the RTL of ``50aeadb`` with the scripts of
``05ee503`` (runs/top-backend.rst, sections 12 to 14); run 40's tree
stage was cut off when its machine was replaced. Run 41 is the first run on
the replacement machine: the slice of commit ``ecf25e3``, and the top of
that commit with the grid of ``56c720d`` placed on the views of run 41's
slice after its tree (runs/top-backend.rst, section 15). The slice's run 41
row is its final stage after the ECO stage of ``c9d2d6a``, with hold at SS;
its sign-off run passes (runs/slice-backend.rst).
Run 37 builds the slice with the replay-error fix, the tag SRAM grid and
the port register step of the tree stage. Its detailed route was stopped
at the run's memory limit, so it has no routed figure
(runs/slice-backend.rst).
Run 42 places the slice of commit ``d817d55``'s RTL and scripts on 2
threads along CI's path, with the stage digests of commit ``64fcf03``
(runs/build-digests.rst).
Run 43 builds the tree of run 41's placed slice again with commit
``774e6be`` and stitches the chains again before repair, which halves the
hold buffers (runs/scan-restitch.rst). It was not routed.
Run 44 builds run 41's top tree again with the port register step on and
was stopped, since the step moved one register (runs/clock-insertion.rst).
Run 45 builds the slice from synthesis with the chains stitched again after
its tree (runs/scan-restitch.rst); its split stage stopped after five
rounds with ten spacing markers against held nets (runs/slice-backend.rst). Run 46 places the top without the resets
of its data registers, on the views of run 41's slice
(runs/data-resets.rst). Run 47 builds the tree of run 41's placed top again
with the tree stage's new steps (runs/clock-insertion.rst). Run 48 builds the
slice from synthesis with a fanout bound of 32 loads in the flow's repair;
its detailed route was cut off when its machine was replaced. Run 49
builds the same slice sources again on the replacement machine on 10 threads,
which gives run 48's placement, a tree stage within 0.3 ps of it and a
global route without overflow, and was stopped in its detailed route (runs/slice-backend.rst).
Run 50 builds the slice of commit ``baa67d2`` to GDS on 10 threads; its
final row is after the ECO stage of commit ``83c3783``, with hold at FF
from its sign-off run, which passes 27 checks and misses the VSS drop by
0.0007% (runs/slice-backend.rst). Run 51 places the top of ``baa67d2`` on
the views of the placed slice and builds its tree three times up to repair
(runs/clock-insertion.rst, section 7); its CTS row is the tree fed from the
slices' trunk, before repair, with the slice's paths timed on views without
a tree. Run 52 builds the top of commit ``b50d4d2`` on run 50's slice after
its first ECO stage; its global route ends without overflow at -88.8 ps
before repair, and its repair was stopped with its session
(runs/top-backend.rst). Run 53 builds the slice of commit ``effc26f``, with
an M5 pair at each row end that an SRAM's halo cuts, from its grid; its
placement and tree repeat run 50's, and its final row is from its ECO
stage, with hold at FF (runs/slice-backend.rst). Run 54 places run 52's
top twice with port registers held at their pins through the
timing-driven pass (runs/top-backend.rst, section 19). Run 55 builds the slice of commit ``6e9e8eb`` from its floorplan; its final
row is from its ECO stage, with hold at FF, and one net misses the slew
limit (runs/slice-backend.rst). Run 56 builds the
tree of run 52's placement again with the top's port window at 20 ps
(section 20). Run 57 takes run 55's routed slice through the split stage of
commit ``b87e7bd``, which buffers its one slew miss, and is signed off
(``SIGNOFF PASS heron_slice``, runs/slice-backend.rst). Run 58 builds the
top of ``b87e7bd`` on run 57's views, with its output and merge registers
held through placement (runs/top-backend.rst, section 21); its CTS row
is after repair, as the tree stage reports it, and its GRT row before the
global-route stage's repair, as run 52's. Run 59 builds the top of commit
``5b4df79`` with the same placement holds (section 22); its global route
stopped on an error of the router (GRT-0183) in its overflow rounds. Run 60 holds the output registers' private input logic
with them and flattens the small gated subtrees (section 23); its global
route stopped on the same error in its eighth round. Run 61 spreads the merge
registers along the slices' edge and is not taken (section 23). Run 62
is the first make of the route settings' own file (``97b4cff``): its
placement is run 60's byte for byte, and its GRT rows are the flow's
global-route stage run outside make on run 60's tree, without and with
its setup repair, after the stage's repairs; its route row is the
detailed router's marker count after its second pass, where it was
stopped (section 24). Run 63 builds the tree of commit ``f69b848`` on run
62's placement (section 24). Run 64 builds both levels from an empty build
folder on a replacement machine: the slice of commit ``b6b0c4c``, whose
sign-off run failed hold by 0.2 fs, then the same slice from its split
stage with the hold splits of ``2334f3c``, which passes its sign-off run
(runs/slice-backend.rst), and the top of ``2334f3c`` on that slice's views
(runs/top-backend.rst, section 25). Run 65 builds the top of ``acaecf8``,
whose legalization keeps the slice row's gaps apart, in a build folder of
its own, to its global route, which ends without overflow; its GRT row
is before the stage's repair, as run 64's (section 25). Run 64's route row is the detailed
router's marker count after its first pass, outside make, where it was
stopped.
Run 66 builds both levels of commit ``fde651a`` from an empty build folder
on another replacement machine; its slice failed its sign-off run on port
skew, and run 67 takes that slice's route through the ECO stage of
``3aae2f3`` and passes (runs/slice-backend.rst). The top rows of runs 66
to 68 are section 26 of runs/top-backend.rst, and their GRT rows are before
the stage's repair. Run 66's route rows are its detailed router's marker
counts outside make on its route with overflow. Run 68's route row is the
flow's route stage, stopped in its pass 14 with the count of the pass
before, and run 69's CTS row is run 68's placement through the tree stage
of commit ``70a1ae9``, before its repair, where it was stopped (section
27).
Run 70 takes run 68's placement through the tree stage of ``70a1ae9`` in
the flow; its GRT row is before the stage's repair, which stopped on an
error of the router (GRT-0183). Run 71 places the top of ``31c9d1f``,
which keeps a band under the slices' pin edge free of cells, on run 67's
slice; its GRT row is after the stage's repair, and its route row is the
flow's route stage, stopped in its fifth pass with the count of the pass
before (runs/top-backend.rst, section 28).

2 Records
=========

The records are in this folder, one for each decision:

- ``trial-synthesis.rst``: cell counts of the first synthesis and the choice
  of ``PENDING_DEPTH``.
- ``slice-placement.rst``: runs 1 to 3 and 6.
- ``top-placement.rst``: runs 4, 5 and 7 to 9, and the top's open paths.
- ``slice-backend.rst``: scan, clock tree and routing of the slice, runs 10
  to 18, 22, 34, 37, 41, 45, 48 to 50, 53, 55, 57, 64 to 67 and 73, the
  passing sign-off runs of runs 41, 57, 64, 67 and 73 and run 50's
  sign-off runs.
- ``top-backend.rst``: the top's placement, clock tree and routing, runs
  19 to 41, 52, 54, 56 and 58 to 74, its sign-off runs, and the clock
  tree trials.
- ``scan-restitch.rst``: runs 43 and 45, the scan chains stitched again
  after the clock tree.
- ``verification.rst``: the protocol models, the testbench, the mutants,
  coverage and the project's own checks.
- ``build-digests.rst``: the stage digests that decide when make redoes a
  stage, the stage times, the sign-off lanes and their critical path, and
  run 42.
- ``clock-insertion.rst``: the clock insertion of both levels and its
  derate, the trials to shorten it, the top's clock slew steps, runs 44,
  47 and 51, and the reference register of the port budgets.
- ``full-load.rst``: the line rate of the workload's full-load phase, its
  bound and its limit, and the quarter-load phase's gap.
- ``data-resets.rst``: the top's data registers without reset, their
  counts by unit, the cells at synthesis before and after, and the checks
  on commit ``9140211``.
- ``signoff.csv``: the main figures of each level's last full sign-off
  run, written by ``signoff run CONFIG --record``: the slice's run 57
  (commit ``b87e7bd``), which passes, and the top's run 33 with its final
  stage made again (configuration of commit ``35b6374``).
  Each later run is held to them within 2%, and the file is written again
  by that command whenever a change moves them.
