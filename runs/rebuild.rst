Release 1.3: rebuilding a commit exactly
========================================

Two clean builds of one commit, in clones and build folders at different
paths, now give the same bytes for every stage output of both levels, from
the synthesized netlist to the GDS and the hand-off views. Before the fixes
below, the partition's placement depended on the goal that make was given,
and each GDS held the time of its writing. Three whole builds and twenty
place-stage repeats after the fixes agree.

Method
------

Each build ran in a clone under /var/cache whose ``build`` link pointed to an
empty folder, with ``make engine-views engine-gds`` and then ``make
cluster-views cluster-gds CLUSTER_ENGINE_VIEW=routed`` unless a row says
otherwise. ``make stage-hashes`` then lists the SHA-256 of 66 files in 22
stages, 11 per level (synthesis, floorplan, scan, power grid, placement,
clock tree, global route, route, ECO, GDS, views). Each stage's database,
DEF and netlist are listed where the stage writes them, the top's global
route with its route guides in place of a DEF. ``scripts/compare_stage_hashes.py``
compares two lists and names the first stage that differs::

   First difference: engine place
   Differs: engine place engine/place/place.odb
   Differs: engine place engine/place/place.def
   ...
   Stage hashes differ: 58 of 66 files

The machine was shared throughout. A sign-off run of the partition and
mutant proofs of another checkout kept the load average between 10 and 22 on
the 15 cores, and our own runs used at most 8 threads at a time.

Causes and fixes
----------------

Stage variables passed down by make
   Make passes a target's own variables on to the prerequisites that it
   builds. The timing views set ``SDC_NO_DRIVERS`` (constraints without the
   port drivers, meant for the views alone), and the partition's clock tree
   and later stages set ``FAST_CORNER_LIBS`` (both corners loaded). A whole
   build reaches every earlier stage through these targets, so the stages
   took settings that depended on the goal:

   ====================================  =================================  =============================
   Goal                                  Partition placed with              Top placed with
   ====================================  =================================  =============================
   ``make engine-views``, cluster-views  no drivers, SS and FF              no drivers
   ``make signoff`` (release runs)       drivers, SS and FF                 drivers
   ``make engine-place`` (landing)       drivers, SS                        drivers
   ====================================  =================================  =============================

   We ran the place stage of 1fdd84a on one ``power.odb`` with each set of
   variables in turn. The settings alone decide the result (``place.def``
   SHA-256, first 8 digits):

   ======================================  =========  =========
   Variables beside the stage's own        Partition  Top
   ======================================  =========  =========
   none                                    61298375   8233a081
   ``SDC_NO_DRIVERS=1``                    e4a6643e   fd2d321e
   ``FAST_CORNER_LIBS``                    a388a535   --
   both                                    00b1b260   --
   ======================================  =========  =========

   The build's own placements were 00b1b260 and fd2d321e, and ``make
   engine-place`` in a further clone gave 61298375. Its log shows the
   difference from the first timing-driven pass on::

      [INFO GPL-0107] Timing-driven: repair_design delta area: 354.688 um^2 (+4.64%)   (engine-place)
      [INFO GPL-0107] Timing-driven: repair_design delta area: 291.644 um^2 (+3.81%)   (engine-views)

   The partition's synthesis, floorplan, scan and power grid came out the
   same either way. The earlier rebuild of release 1.0 in another clone was
   made with ``make engine-views engine-gds``, where the release run had been
   ``make signoff``, and its commit had the same rules, which fits its other
   placement. It was not built again here. Every target-specific variable of the two
   levels' rules is now private to its target, and the per-corner and
   per-mode view and report rules name their targets, because make drops an
   exported private variable of a pattern. Every stage now sees its own
   settings alone: the placement has the input drivers and the slow corner,
   as the stage's rule states.

Dates in the GDS
   KLayout writes the time of writing into the library and every structure
   header. Two streams of one DEF therefore differed, and the GDS of the
   second clone held 2026-12-26 16:57:30 where another build of the same
   flow files held 16:51:24. Both levels' stream scripts now write with
   ``gds2_write_timestamps`` off, so the dates are zeros.

Thread count
   We placed one ``power.odb`` of 1fdd84a twice at each of 1, 4 and 8
   threads. Every run of a level gave one result (partition 61298375, top
   8233a081), and a whole build of the same flow files at 8 threads in the
   working checkout agreed
   with ours at 4 threads in every file but the two GDS. The count had no
   effect, but it came from the command line, so the Makefile now sets 4 for
   synthesis and layout, warns about a THREADS given to make, and the
   landing checks use that value.

Checked without effect
   - Paths: three clones at different paths gave the same files, so no
     stage writes its folder into an output.
   - Environment: the third build below ran under another HOME and TMPDIR,
     with ``LC_ALL=C``, another TZ and USER, and agreed.
   - Time limits: the detailed routes of both levels are bounded by
     ``route_time_limit`` (3,600 s), and also inside the routed repair and
     the ECO. The longest route took 29 s of wall time. A route that the
     limit stops still has violations, and those fail the stage.
   - Input order: file lists come from the design files in their written
     order, make's wildcards feed only the stage stamps, and the flow's Tcl
     dictionaries keep their insertion order, so no directory listing or
     hash order reaches a layout.

Place-stage repeats
-------------------

Each level's place stage ran five times in each clone from the clone's own
``power.odb`` of a8338c8, at 4 threads. The second clone's set ran beside the
third whole build.

=========  ======  ==============  =====  ==========  ==========  ==========
Level      Clone   Load (1 min)    Runs   place.odb   place.def   place.v
=========  ======  ==============  =====  ==========  ==========  ==========
Partition  first   9.8 to 14.0     5      9bb02107    61298375    d0945e35
Partition  second  20.7 to 21.9    5      9bb02107    61298375    d0945e35
Top        first   13.7 to 14.1    5      12621abd    f8d4f8ef    cc44ce9e
Top        second  16.9 to 21.9    5      12621abd    f8d4f8ef    cc44ce9e
=========  ======  ==============  =====  ==========  ==========  ==========

All twenty runs agree with each other and with the placements of the three
whole builds below. No placement varied within a clone, so no stage needed a
single thread.

Whole builds
------------

================================  ==========  =======  ====================  ==========================
Build                             Commit      Threads  Goals                 Against its commit's first
================================  ==========  =======  ====================  ==========================
Second clone                      1fdd84a     4        views                 --
Working checkout                  1fdd84a     8        views                 64 of 66 equal, GDS differ
First clone                       a8338c8     4        views                 --
Second clone                      a8338c8     4        views                 66 of 66 equal
Third clone                       a8338c8     4        landing order, env.   66 of 66 equal
================================  ==========  =======  ====================  ==========================

The landing order is ``make engine-place``, ``engine-gds``, ``engine-views``,
then ``make cluster-place``, ``cluster-gds`` and ``cluster-views``, which
placed the partition differently before the fix. The first clone's build of
1fdd84a is left out, since its GDS were streamed by the corrected script,
changed during that build. runs/stage_hashes_1fdd84a.txt and
runs/stage_hashes_a8338c8.txt hold the second clone's list of 1fdd84a and
the first clone's of a8338c8. Their first difference is the partition's
placement, and 58 of 66 files differ: every partition file from there on but
its LEF, and every file of the top, whose synthesis reads the partition's
timing views.

The fixed placement changes both layouts, so a8338c8 is a new base. The
layout stages' own figures:

=========  =====================  ==================  =================  ===========  ============
Level      Build                  Setup WNS (SS, ps)  Hold WNS (FF, ps)  GR overflow  Placed cells
=========  =====================  ==================  =================  ===========  ============
Partition  1fdd84a, engine-views  +46.3               +10.1              0            45,770
Partition  a8338c8                +31.6               +10.1              0            46,235
Top        1fdd84a, views         +60.9               +5.2               0            30,261
Top        a8338c8                +46.0               +5.2               0            31,218
=========  =====================  ==================  =================  ===========  ============

Setup and hold are the ECO stage's function-mode figures, and the cells are
the placed DEF's components. The landing checks' flow lane (its nine steps,
the stage hash fault run among them) passed on the third clone's build, with
the early sign-off of both levels, the floorplan and spare checks and the
partition's equivalence.

Release 1.2
-----------

A clean clone of fdc08b4, without these fixes, was built in the order of
``make signoff`` without the sign-off command (``make
build/engine/signoff/inputs.sha``, ``make engine-views engine-gds``, then
``make build/cluster/signoff/inputs.sha`` and ``make cluster-views`` with
``CLUSTER_ENGINE_VIEW=routed``), at 8 threads as in the release run. Its final DEFs equal the recorded
ones:

==============  ================  =================
File            Recorded          Rebuilt
==============  ================  =================
Partition DEF   d04be8ec...646f   d04be8ec...646f
Top DEF         c72ec734...7875   c72ec734...7875
Partition GDS   bb29ead4...bfb    6d5b87c0...c8c
Top GDS         9931c4fd...b7d    30e61e32...be7
==============  ================  =================

The GDS hashes cannot be reproduced while each file holds its writing time.
With the 12 date words of every library and structure header set to zero,
the release run's GDS and the rebuilt one give the same SHA-256 at each level
(518c02ea... and b9d79feb...), and the corrected stream scripts give exactly
these files from the rebuilt DEFs, so only the dates differ.

A second clean clone of fdc08b4 built with ``make engine-views engine-gds``
first, at 8 threads, gave the partition DEF 3e438f53... and the top DEF
4d6f9e5a..., with the partition's placement as the first difference. Release
1.2's base is therefore rebuilt from its commit in the order of make signoff,
and another order places the partition otherwise. The fixed flow places it otherwise, so release 1.2's
hashes stay that release's, and those of a8338c8 or a later commit are
recorded anew when it is signed off.

Release 1.3 builds
------------------

Release 1.3 was signed off on 9825744, whose layout files are those of
a8338c8. Four more whole builds, each in a fresh clone at a path of its own
with an empty build folder, were listed by ``make stage-hashes``:

=====================================  ==========  ===========================  ==========================
Build                                  Commit      Goals                        Against a8338c8's list
=====================================  ==========  ===========================  ==========================
Release run                            9825744     ``make signoff``             66 of 66 equal
Second clone, other path               27802ce     views, then stage-hashes     66 of 66 equal
First release clone (stopped run)      27802ce     ``make signoff``             58 of 58 made, equal
Fresh clone after a refactor           5ef1f49     views, then stage-hashes     66 of 66 equal
=====================================  ==========  ===========================  ==========================

The first release clone's run stopped in the top's sign-off, before the
top's views, so its list lacks the top's eight view files. 5ef1f49 gives the
scan-chain procedures one nearest-flop search and leaves the order as it
was; its build agrees in every file. The release run's list is
runs/stage_hashes_release_1_3.txt, and its final DEF and GDS hashes are
those of run record *Release 1.3: whole sign-off*. With the three builds of
a8338c8 above, seven whole builds of these layout files, in seven clones, in
three goal orders and under loads of up to 22 on the 15 cores, agree in
every file that each made.

Not run
-------

- The thread count was varied on 1fdd84a's place stage and on whole builds
  (4 and 8), not on a8338c8's other stages.
- Releases 1.0 and 1.1 were not rebuilt in ``make signoff``'s order.
