..
   ===========================================================================
   build-digests.rst
   Stage digests, stage times and the sign-off lanes
   ===========================================================================

==========================================
Build by content digest, 2026-12-21
==========================================

1 Stage digests
===============

Each stage of both levels is redone when the content of what it reads
changes, and not when a file's date does. A git checkout gives every
committed file a new date, so the earlier Makefile redid every stage of a
fresh clone even where ``build/`` already held it.

Every stage now has a digest beside its product, such as
``build/heron_slice/3_place.sha256``. It lists one line an input: the
SHA-256 of each script that the stage sources or reads, of the RTL for
synthesis, of the kit's LEF, Liberty, Tcl and extraction files that it
reads, of the signoff SDC helper that the SDC sources, the settings that
change the product (``CLOCK_PS``, ``VIEW_STAGE``, ``SPLIT_CASE``), and the
hash of the digest of the stage before it. The floorplan of each level
hashes the synthesized netlist itself instead, and the top's floorplan the
slice's LEF and SS view, since commit ``4f72e73``: a change of the slice's
simulation checks had redone both levels whole, and a netlist or view whose
content is unchanged now plans nothing after it. The product depends on the digest
by date, and the digest is rewritten only when its list changes, so make's
ordinary date logic works on it. The kit's files are hashed once a run into
``build/kit.sha256``, because they are large and their dates are all
1970-01-01.

``scripts/stage.sh`` runs every stage. It removes the stage's record
``NAME.done`` first and writes it, as the digest that the stage started
from, only once the tool has ended well. A digest whose list differs from
``NAME.done`` gets a new date. A stage that fails, is killed, or has a
script edited while it runs is thus redone by the next make, and a change
that is undone again plans nothing. The digests are written inside
``$(shell)`` in recipes marked ``+``, so that ``make -n`` writes them too
and plans from them without printing them.

The inputs of each stage were taken from the scripts themselves. The
following table lists those that enter at a later stage than synthesis or
the floorplan, since every stage also carries the digest of the one before.

=====================  ==================================================================
Stage                  Inputs beyond the stage before
=====================  ==================================================================
slice views            ``flow/abstract.tcl``, the corner's Liberty, ``VIEW_STAGE``
top floorplan          the slice's SS view digest, ``flow/heron_pxc.pin_order.txt``
top place              ``flow/heron_pxc.pin_order.txt``, ``flow/scan_stitch.tcl``
CTS                    FF Liberty, and at the top ``flow/heron_pxc.clock.tcl``, the
                       slice's final and FF view digests (its leaf latency)
global route and on    at the top ``flow/heron_pxc.route.tcl``, the settings of those
                       stages, which the targets file sources (since 2026-12-23)
split, ECO, final      ``rcx_patterns.rules``, and ``SPLIT_CASE`` where it is set
GDS                    the kit's GDS, the KLayout technology, and at the top the slice's
                       GDS digest
=====================  ==================================================================

2 Fresh checkout
================

The slice was synthesized and floorplanned on 2 threads in a working copy.
The repository was then cloned again at commit ``ae4bb31``, and the clone's
``build`` was pointed at the same folder. The earlier Makefile and the new
one plan the following in that clone.

.. code-block:: text

   $ make -n -f old.mk build/heron_slice/1_floorplan.odb
   mkdir -p build/heron_slice/logs build/heron_slice/reports && DESIGN=heron_slice OUT=build/heron_slice yosys -c flow/synth.tcl > build/heron_slice/logs/synth.log
   mkdir -p build/heron_slice/logs build/heron_slice/reports && DESIGN=heron_slice OUT=build/heron_slice CORNER=SS openroad -no_init -no_splash -exit -threads 4 flow/heron_slice.floorplan.tcl > build/heron_slice/logs/1_floorplan.log
   $ make -n build/heron_slice/1_floorplan.odb
   make: 'build/heron_slice/1_floorplan.odb' is up to date.

An edit of the floorplan script plans that stage alone, and taking the edit
back plans nothing again:

.. code-block:: text

   $ echo "# comment" >> flow/heron_slice.floorplan.tcl
   $ make -n build/heron_slice/1_floorplan.odb
   digest: heron_slice/1_floorplan.sha256 changed: flow/heron_slice.floorplan.tcl
   mkdir -p build/heron_slice/logs build/heron_slice/reports && DESIGN=heron_slice OUT=build/heron_slice CORNER=SS scripts/stage.sh build/heron_slice/1_floorplan.sha256 openroad -no_init -no_splash -exit -threads 4 flow/heron_slice.floorplan.tcl > build/heron_slice/logs/1_floorplan.log
   $ git checkout flow; make -n build/heron_slice/1_floorplan.odb
   make: 'build/heron_slice/1_floorplan.odb' is up to date.

3 Whole chain
=============

Placement and the later stages take hours, so the whole chain of both
levels was run with stand-in tools, placed first on ``PATH``, that only
write each stage's products, in a build folder of its own
(``build-standin``). Make, the digests and ``scripts/stage.sh`` were the
real ones. In a fresh clone over that folder,
``make -n top`` and ``make -n slice`` plan nothing. An edit of
``flow/grt.tcl`` plans the slice from global route on, its views, and the
top from its floorplan on, because the top's floorplan reads the slice's
LEF and SS view:

.. code-block:: text

   $ make -n BUILD=build-standin top; make -n BUILD=build-standin slice
   make: Nothing to be done for 'top'.
   make: Nothing to be done for 'slice'.
   $ echo "# comment" >> flow/grt.tcl
   $ make -n BUILD=build-standin top 2>&1 | grep -o '^digest.*\|stage.sh [^ ]*'
   digest: heron_slice/5_grt.sha256 changed: flow/grt.tcl
   stage.sh build-standin/heron_slice/5_grt.sha256
   digest: heron_slice/6_route.sha256 changed: heron_slice/5_grt.sha256
   stage.sh build-standin/heron_slice/6_route.sha256
   digest: heron_slice/6_split.sha256 changed: heron_slice/6_route.sha256
   stage.sh build-standin/heron_slice/6_split.sha256
   digest: heron_slice/7_eco.sha256 changed: heron_slice/6_split.sha256
   stage.sh build-standin/heron_slice/7_eco.sha256
   digest: heron_slice/final.sha256 changed: heron_slice/7_eco.sha256
   stage.sh build-standin/heron_slice/final.sha256
   digest: heron_slice/abstract_SS.sha256 changed: heron_slice/final.sha256
   stage.sh build-standin/heron_slice/abstract_SS.sha256
   digest: heron_pxc/1_floorplan.sha256 changed: heron_slice/abstract_SS.sha256
   stage.sh build-standin/heron_pxc/1_floorplan.sha256
   digest: heron_pxc/2_pdn.sha256 changed: heron_pxc/1_floorplan.sha256
   stage.sh build-standin/heron_pxc/2_pdn.sha256
   digest: heron_pxc/3_place.sha256 changed: heron_pxc/2_pdn.sha256
   stage.sh build-standin/heron_pxc/3_place.sha256
   digest: heron_slice/abstract_FF.sha256 changed: heron_slice/final.sha256
   stage.sh build-standin/heron_slice/abstract_FF.sha256
   digest: heron_pxc/4_cts.sha256 changed: heron_pxc/3_place.sha256 heron_slice/final.sha256 heron_slice/abstract_FF.sha256
   stage.sh build-standin/heron_pxc/4_cts.sha256
   digest: heron_pxc/5_grt.sha256 changed: heron_pxc/4_cts.sha256 flow/grt.tcl
   stage.sh build-standin/heron_pxc/5_grt.sha256
   digest: heron_pxc/6_route.sha256 changed: heron_pxc/5_grt.sha256
   stage.sh build-standin/heron_pxc/6_route.sha256
   digest: heron_pxc/6_split.sha256 changed: heron_pxc/6_route.sha256
   stage.sh build-standin/heron_pxc/6_split.sha256
   digest: heron_pxc/7_eco.sha256 changed: heron_pxc/6_split.sha256
   stage.sh build-standin/heron_pxc/7_eco.sha256
   digest: heron_pxc/final.sha256 changed: heron_pxc/7_eco.sha256
   digest: heron_pxc/klayout.sha256 changed: heron_slice/abstract_SS.sha256
   stage.sh build-standin/heron_pxc/final.sha256
   stage.sh build-standin/heron_pxc/klayout.sha256
   digest: heron_slice/gds.sha256 changed: heron_slice/final.sha256
   stage.sh build-standin/heron_slice/gds.sha256
   digest: heron_pxc/gds.sha256 changed: heron_pxc/final.sha256 heron_pxc/klayout.sha256 heron_slice/gds.sha256
   stage.sh build-standin/heron_pxc/gds.sha256
   $ git checkout flow; make -n BUILD=build-standin top
   make: Nothing to be done for 'top'.

With ``VIEW_STAGE=3_place`` the slice's views and the top from its
floorplan were planned, and with the default again nothing was. A stand-in
placement that exits with 1 after an edit of ``flow/place.tcl`` left
``3_place.done`` absent, and the next ``make -n`` planned placement again
after the edit had been taken back. The earlier product stayed on disk only
because the stand-in had not written it. A real stage that fails after
writing its product loses it to ``.DELETE_ON_ERROR``.

The earlier Makefile of commit ``d817d55`` was run in the same fresh
clones for comparison. The following table gives both plans.

==========================================  =================================  ========
Fresh clone over a build that holds         Earlier Makefile plans             Digests
==========================================  =================================  ========
the slice through its floorplan (real)      synthesis, floorplan               nothing
both levels (stand-in), ``make -n top``     21 runs, synthesis to the final    nothing
                                            stage of both levels
==========================================  =================================  ========

The digests alone were tried on the changes in the following table.

==============================================  ============================================
Change                                          Digests plan
==============================================  ============================================
``touch`` of every file in ``flow/``, ``rtl/``  nothing
edit of ``flow/heron_slice.floorplan.tcl``      slice floorplan
edit of ``flow/synth.tcl``                      slice synthesis and floorplan
edit of ``rtl/heron_crossbar.sv`` (top only)    nothing in the slice
edit of ``flow/grt.tcl``, ``make -n top``       slice from GRT and its views, top from its
                                                floorplan
``VIEW_STAGE=3_place``, ``make -n top``         slice views, top from its floorplan
any of these edits taken back                   nothing
stand-in placement failed, edit taken back      slice placement
==============================================  ============================================

4 Stage times
=============

``scripts/stage.sh`` adds a line to ``build/LEVEL/logs/stage_times.txt``
for every stage it runs, with its start, end, seconds, threads and result,
and ``make stage-times`` prints the last line of each stage. After the run
of section 2 it printed:

.. code-block:: text

   level        stage        start                end                  seconds     h:mm  threads  result
   heron_slice  synth        2026-12-21 18:51:49  2026-12-21 18:53:25       96     0:01    2  done
   heron_slice  1_floorplan  2026-12-21 18:53:26  2026-12-21 18:53:43       17     0:00    2  done
   heron_slice  total                                                      113     0:01
   heron_pxc    no stage has run

5 Sign-off lanes
================

``make signoff`` runs ``scripts/signoff_lanes.sh``, which starts every step
as a make of its own with its own log in ``build/signoff_steps``. A step
runs even when another has failed, unless it needs a level whose build
failed, and the target ends by naming every step that did not pass. The
steps and their cores are given in the following table. At most two lanes
run at once, and each pair that can meet sums to 15.

=================  ==========================  ==========  ===================================
Step               Make target                 Cores       Starts after
=================  ==========================  ==========  ===================================
build-slice        ``slice``                   15          --
build-top          ``top``                     11          build-slice
signoff-slice      ``signoff-slice``           4 (-j 4)    build-slice
signoff-top        ``signoff-top``             11 (-j 11)  build-top
checks, in turn    ``sram-enables``,           4           build-top and signoff-slice
                   ``fourstate``,
                   ``scan-shift``,
                   ``flat-timing``,
                   ``clock-tree``,
                   ``cell-shares``,
                   ``check-floorplan``,
                   ``power``
=================  ==========================  ==========  ===================================

The checks run on the routed levels, as before. They wait for the slice's
sign-off run so that they never share the cores with it and the top's run
at once. ``sram-enables`` and ``fourstate`` read the RTL and the
synthesized netlists, and run even when a build failed. The lanes were
checked with a stand-in for make that sleeps and exits as told: with every
step passing, with ``flat-timing`` failing (the other checks and both
sign-off runs went on, and the target named it), and with the slice's
build failing (only ``sram-enables`` and ``fourstate`` ran).

6 Critical path
===============

The three steps on the critical path need each other's results: the top
is floorplanned on the routed slice's views, and its sign-off run reads the
routed top. The known stage times are given in the following table, with
the run that measured them. Run 41's top times for synthesis, the
floorplan and grid, and placement are taken from the dates of its files.

=======================  ==========  ========  ======================================
Stage                    Time        Threads   Run
=======================  ==========  ========  ======================================
slice, synthesis         1 min       8         41
slice, place             5 min       8         41
slice, CTS               4 min       8         41
slice, GRT               4 min       8         41
slice, route             1 h 49 min  8         41, 19.0 GB
slice, split             35 min      8         41
slice, ECO and final     5 min       8         41
slice, views and GDS     --                    not recorded
slice sign-off run       28 min      -j 8      41
top, synthesis           2 min       --        41
top, floorplan and grid  34 min      2         41
top, place               44 min      4         41
top, CTS                 1 h 39 min  6         41
top, GRT                 > 36 min    8         41, not ended
top, route               1 h 44 min  11        33, 33 GB
top, split, ECO, final   --                    not recorded
top, GDS                 6 min       --        33
top sign-off run         3 h 36 min  -j 8      33
=======================  ==========  ========  ======================================

From an empty build folder the critical path is therefore at least 2 h 43
min for the slice, 5 h 25 min for the top's known stages and 3 h 36 min
for its sign-off run, 11 h 44 min in all. No ordering of the steps brings
that under six hours. The slice's sign-off run and the checks are off this
path.

From a clean checkout over a build folder that holds both routed levels,
the digests plan no stage, and the path is the top's sign-off run, 3 h 36
min at -j 8 in run 33. Beside it the slice's run and then the checks have
about 2.5 hours. The six-hour bound holds as long as the stages that a
change redoes take less than about 2 h 20 min. That covers changes to the
checks, the sign-off configuration and the top's final stage and GDS. A
change at the top's global route or earlier (at least 2 h 26 min of
stages), or any change in the slice, which redoes the whole top, takes
longer. A change at the top's detailed route comes close, because the top's
split, ECO and final stages have no recorded time.

7 Run 42 on CI's path
=====================

The targets of ``make ci-physical THREADS=4 VIEW_STAGE=3_place`` were made
once from an empty build folder, in a fresh clone at commit ``64fcf03``, on
2 threads: ``ci-flow``, ``check-floorplan-case``, and what ``ci-early``
needs (the slice's three views from its placement and the top's
synthesis). The make ended without error in 16 min 50 s. The two
``signoff run --early`` commands of ``ci-early``, which this change does
not touch, were not run. The placement check and the floorplan check
passed:

.. code-block:: text

   PASS  constraints   check_setup is clean
   PASS  placement     check_placement is clean
   PASS  supplies      supply pins without a grid net: 0
   placement check: passed
   PASS  utilization   50.1% (cells 5343 um2, macros 6671 um2, core 23988 um2; fill and decap 0 um2 left out), target 54% +- 5
   PASS  chains        20 chains of 358 to 358 flops, limit 400; 0 passed to blocks; 7160 of 7160 scan flops stitched; broken: 0
   floorplan check: passed

Both floorplan cases failed on their own item (pins, then chains), as they
must. The placement summary gave ``wns_ps 30.9``, ``tns_ps 0.0`` and
``hold_ws_ps 25.9``, with ``Design area 12014 um^2 50% utilization``.
``make stage-times`` printed:

.. code-block:: text

   level        stage        start                end                  seconds     h:mm  threads  result
   heron_slice  synth        2026-12-21 18:54:59  2026-12-21 18:56:33       94     0:01    2  done
   heron_slice  1_floorplan  2026-12-21 18:56:33  2026-12-21 18:56:51       18     0:00    2  done
   heron_slice  2_pdn        2026-12-21 18:56:51  2026-12-21 18:56:53        2     0:00    2  done
   heron_slice  3_place      2026-12-21 18:56:53  2026-12-21 19:05:20      507     0:08    2  done
   heron_slice  abstract_SS  2026-12-21 19:06:47  2026-12-21 19:07:16       29     0:00    2  done
   heron_slice  abstract_TT  2026-12-21 19:07:16  2026-12-21 19:07:40       24     0:00    2  done
   heron_slice  abstract_FF  2026-12-21 19:07:40  2026-12-21 19:08:05       25     0:00    2  done
   heron_slice  total                                                      699     0:11
   heron_pxc    synth        2026-12-21 19:08:05  2026-12-21 19:11:46      221     0:03    2  done
   heron_pxc    total                                                      221     0:03

8 Open
======

- ``make signoff`` itself was not run, so the lanes' times, the gain of -j
  11 over -j 8 for the top's sign-off run and the memory of the top's
  detailed route (33 GB at 11 threads in run 33) beside the slice's
  sign-off run are not measured.
- The six-hour bound is not met from an empty build folder, whose critical
  path is at least 11 h 44 min (section 6).
- The stages after placement were checked with stand-in tools only. The
  real stages ran through the slice's floorplan, and through its placement
  and views on the path of ``make ci-physical`` (section 7).
- The slice's build on 15 threads has not run, so its detailed route's
  memory there is not known (19.0 GB on 8 threads in run 41).
- The tools' own versions are not in the digests. After a tool update,
  ``make clean-flow`` must be run.
- A build folder made before the digests has no ``NAME.done`` records, so
  its first make redoes every stage.
- ``make -n`` writes the digests, which it must do to plan from them.
- Only one make at a time may build in one build folder. The lanes of
  ``make signoff`` share it, but only one of them builds at a time.

9 Stage times on the replacement machine
========================================

Run 64 built both levels from an empty build folder on the replacement
machine of 2026-12-23, which is faster than the one of section 6. Its
stage times, from ``make stage-times`` (the slice's split, ECO, final and
view stages were made twice, and the second time is given):

=======================  ==========  ========  ======================================
Stage                    Time        Threads   Note
=======================  ==========  ========  ======================================
slice, synthesis         46 s        --
slice, floorplan, grid   9 s         10
slice, place             3 min       10
slice, CTS               3 min       10
slice, GRT               3 min       10
slice, route             38 min      10        one marker left, as in run 55
slice, split             4 min       8         ten hold splits routed in one round
slice, ECO and final     3 min       8
slice, GDS and views     2 min       8
slice sign-off run       25 min      -j 4      beside the top's placement
top, synthesis           2 min       --
top, floorplan and grid  17 s        11
top, place               28 min      11        beside the slice's sign-off run
top, CTS                 46 min      11
=======================  ==========  ========  ======================================

The slice thus takes 53 minutes from an empty folder (about 1 h 25 min with
its sign-off run), against the 2 h 43 min of section 6, and the top reaches
its tree in 76 minutes against the 2 h 59 min of section 6. The top's
global route, detailed route and sign-off run on this machine are given in
``runs/top-backend.rst``, section 25, where they were measured.
