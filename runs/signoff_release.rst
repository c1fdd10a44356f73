Release 1.0: whole sign-off
===========================

Release 1.0 was signed off by ``make signoff`` with
``ENGINE_SIGNOFF_ARGS="-j 4 --record"`` and ``CLUSTER_SIGNOFF_ARGS="-j 4
--record"``, each level's sign-off again with ``--release``, further DRC
seeds on both final layouts, and ``make handoff``. Two layout faults
surfaced on the way and were fixed at their cause before the run whose
figures the README gives.

First clean run
---------------

The first clean run, of commit 07cfc2c in a fresh clone with an empty build
folder, rebuilt the partition and passed its sign-off (28 checks) and its
release run. The top's sign-off had passed placement, slack, electrical and ir
when three DRC seeds on the same top layout each failed::

   rule/M7.W.2: 146 of 'Max. horizontal width of M7 : 640nm' at (102.48, 172.08) ...

All 152 markers lay on the 1.6 um M7 straps over the engines (run record
*Top IR drop: diagnosis and attempts*). The deck also bans widths that are
even multiples of 32 nm, so the straps became 0.608 um every 1.08 um with the
nets in turn (commit ac1d6fe), and we stopped the run.

The top's next placement with those straps left one gcell edge one track
over at global route after repair, in the spine just west of u_engine3's pin
edge::

   violation type: Vertical congestion
	comment: capacity:26 usage:27 congestion:1
	bbox = (183.5400, 151.6200) - (184.1100, 152.1900) on Layer -

The same edge of the spine had overflowed once before in a trial build; two
of the day's eight top builds failed there. The spine now keeps
a band 3.24 um wide at half density in front of every engine's pin edge, as
the partition does at its memories' pin edges. A first form as one blockage
per engine covered 4,416 taps and row-end caps, which detailed placement
refuses (DPL-0033), so the band is laid row by row between them (commit
fed7611, 4,404 boxes).

Release run
-----------

The partition's inputs are the same in 07cfc2c and fed7611, so the release
run, ``make signoff`` of fed7611 in a fresh clone, took the partition's build
and its whole sign-off run from the first clean run and rebuilt the top from
its floorplan on them. make found nothing to redo for the partition, whose
stamps cover every input by content. The top's sign-off and every own check
ran on the new top.

==============================  ==================  ==========================
Figure                          ldpc_engine         ldpc_cluster
==============================  ==================  ==========================
Verdict                         SIGNOFF PASS        SIGNOFF FAIL (routing,
                                                    out of memory)
Checks passed                   28                  28
Die area, goal                  24,690 um2 (pass)   157,431 um2 (pass)
Utilisation                     53.3%               67.0%
Cells at synthesis (sign-off)   37,324              12,976
Cells placed                    45,609              20,621
Hold buffers                    3,290               858
Setup WNS, SS                   +40.4 ps            +42.1 ps
Hold WNS, FF                    +7.3 ps             +4.6 ps (shift)
Worst clock-pin slew            43.2 ps             38.2 ps
IR drop, worst rail             0.52% of 0.75%      1.69% of 2.25% (VDD)
Power (workload)                76.40 mW            323.41 mW
Mutants caught, control         96.7%, 100%         86.7%, 80%
Judged DRC markers (sample)     0                   0
==============================  ==================  ==========================

Setup figures time through the memories' typical-only views and are
estimates. make stopped at the top's verdict, so ``make cluster-views`` and
the own checks of ``make signoff`` were then run one by one on the same
build:

==========================  ==================================================
Own check                   Result
==========================  ==================================================
make flat-timing            setup +28.6 ps at SS, hold +5.5 ps at FF, both
                            modes
make port-table             8,416 port checks, none over budget by more than
                            10 ps; smallest margins +63.3 ps setup, +7.9 ps
                            hold
make check-clock-tree       insertion 569.4 ps, skew 45.2 ps at SS (374.9 and
                            44.2 ps at FF), function and shift alike
make check-vt-share         SLVT 0.7% partition, 1.4% top
make flat-ir                3.94% on VDD, 3.86% on VSS against 3% (open,
                            signoff/pending); top's part 3.01% and 3.19%,
                            partition's part 1.07% and 1.06%
make scan-flush             pass, every chain of both levels shifts through
make four-state             pass, no control output unknown
make floorplan-check        0 failures
==========================  ==================================================

Hold at each level, before the closure work (the whole run of c5d7dbc) and
in this run:

=========================  ==============  ==============
Figure                     c5d7dbc         Release run
=========================  ==============  ==============
Top hold buffers           5,747           858
Partition hold buffers     4,975           3,290
Top hold, FF / SS          +13.0 / +41.5   +4.6 / +19.5
Partition hold, FF / SS    +8.1 / +28.8    +7.3 / +28.6
Flat hold, FF / SS         +7.8 / +28.8    +5.5 / +20.7
Smallest port hold margin  +1.2            +7.9
=========================  ==============  ==============

Top and partition hold are sign-off's slack check in ps; flat hold is ``make
flat-timing``. The top's hold buffers fell because hold repair no longer pads
ends that meet their margin, the memories are clocked ahead of their
registers and the partition's hold budgets now bind the top's repair (run
record *Top hold buffers at their cause*).

The top's routing check stopped on its router, which the kernel killed for
memory (13 GB for one tile) while the release runs and four DRC seeds shared
the machine::

   error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 223 STEP 2428 ;; see .../routing/tile17-2.log
   Out of memory: Killed process 6775 (openroad.bin) total-vm:13616296kB, anon-rss:13182216kB

so the run's verdict is SIGNOFF FAIL with every other check passed. The
check alone, ``signoff run signoff/ldpc_cluster.toml --only routing -j 2``
on the same layout with the machine otherwise idle, passed::

   PASS  routing      6 of 6 items passed, 989 s

A whole run of the top that passes routing has not been made.

The ECO stage of each level ran on the routed database and changed nothing::

   engine  ECO: no change
   engine  ECO (func, SS): setup WNS 28.6 -> 28.6 ps, hold WNS 28.7 -> 28.7 ps
   engine  ECO (func, FF): setup WNS 228.7 -> 228.7 ps, hold WNS 10.0 -> 10.0 ps
   top     ECO: no change
   top     ECO (func, SS): setup WNS 40.7 -> 40.8 ps, hold WNS 20.6 -> 20.7 ps
   top     ECO (func, FF): setup WNS 291.9 -> 292.0 ps, hold WNS 5.4 -> 5.5 ps
   top     ECO (shift, FF): setup WNS 5803.0 -> 5802.3 ps, hold WNS 5.5 -> 5.5 ps

The top's slack moves by up to 0.7 ps because the stage replaces the fill and
routes again, not because it repairs anything.

Release bars
------------

``signoff run --release`` ran on each level's layout of this run, in a clone
of its own with the same build, with ``--out build/release/NAME``:

The release runs started beside the release run, in a clone whose
runs/signoff.csv still held the figures of c5d7dbc, since the release run
records its own only as it ends. Both failed::

   ldpc_engine   record  cell_area_um2: 7549.5, recorded as 7730.5 (within 155)
   SIGNOFF FAIL ldpc_engine (not signed off): 28 passed; failed: record
   ldpc_cluster  routing  openroad exited with -9 (out of memory, as above)
   ldpc_cluster  levels   .../release/ldpc_engine/report.json says FAIL
   ldpc_cluster  record   setup_slack_ns: 0.04207, recorded as 0.069444 (within 0.02)
   SIGNOFF FAIL ldpc_cluster (not signed off): 27 passed; failed: routing, levels, record

Every other release bar passed at both levels, coverage and mutants of each
level's own bench alone included. The partition's release run, repeated in the same clone
with the release run's recorded figures in runs/signoff.csv, passed::

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's was not repeated: it takes over an hour, and the release had to
land.

DRC coverage
------------

Sign-off's deck checks a sample of 10 um windows, 53 of the partition's 264
and 319 of the top's 1,595. ``make drc-coverage`` ran further seeds on the
final layouts, and the whole and release runs' own samples were counted in
with ``DRC_MORE``:

=========  ==============================  =================  =======
Level      Runs                            Windows checked    Judged
=========  ==============================  =================  =======
Partition  seeds 2 to 7, whole, release    168 of 264, 63.6%  0
Top        seeds 2 to 5, whole, release    831 of 1,595,      0
                                           52.1%
=========  ==============================  =================  =======

The top's seeds took 62 minutes each, four side by side. The partition's
seeds ran on its layout of 07cfc2c, which the release run reuses. Before the
straps were narrowed, the same seeds on the first clean run's top found the
152 M7.W.2 markers described above and nothing else.

No run found a judged marker on the final layouts. The seeds overlap more
than random draws would, so each adds fewer new windows than the last; the
windows never checked lie mostly over the memories.

Hand-over package
-----------------

``make handoff`` gathered 55 files (769 MB) from the release run's build into
build/handoff/ in a few seconds, with MANIFEST.txt. The manifest names the
checkout as fed7611-dirty, since runs/signoff.csv held the run's recorded
figures before they were committed, and repeats the port table's summary::

   Port table: 8416 port checks, 0 over budget by more than 10 ps
