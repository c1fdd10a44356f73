Both levels: whole sign-off from a clean checkout, SIGNOFF PASS
================================================================

``make signoff`` of commit 6cb6f21, in a fresh clone with an empty build
folder and the machine otherwise idle, with
``ENGINE_SIGNOFF_ARGS="-j 4 --record"`` and ``CLUSTER_SIGNOFF_ARGS="-j 3
--record"``. It rebuilt both levels from synthesis to GDS and hand-off
views, ran the sign-off command on the partition and then on the top, and
ran every own check. It took 93 min 42 s of wall time: the partition's
synthesis to GDS about one minute, its sign-off 18 minutes, the top's
synthesis to GDS about one minute, its sign-off 70 minutes (drc 4,203 s,
mutants 3,768 s), and the own checks two and a half minutes (times from the
build folder's files and the run's log).

The only change to the release run's inputs is check_lane's two bound
assertions (commit 6cb6f21), which synthesis does not read. The run made
the release run's layouts again: both levels' synthesised netlists and final
DEF files are byte for byte those of the release run (commit fed7611, run
record *Release 1.0: whole sign-off*), ``make handoff`` gives 53 of its 55
files with the same SHA-256, and the two GDS files that differ compare
equal in content (klayout's LayoutDiff). Every figure that ``--record``
wrote to runs/signoff.csv equals the committed one, so the file did not
change.

Verdicts
--------

The sign-off logs of this run are runs/signoff_engine.txt and
runs/signoff_cluster.txt::

   SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's routing check, which the kernel had stopped for memory in the
release run, passed within the whole run::

   PASS  routing      6 of 6 items passed, 1556 s

With ``-j 3`` the machine's memory in use peaked at 20.8 GB while that check
ran, its router holding 13.7 GB (sampled every 20 s).

==============================  ==================  ==========================
Figure                          ldpc_engine         ldpc_cluster
==============================  ==================  ==========================
Verdict                         SIGNOFF PASS        SIGNOFF PASS
Checks passed                   28                  29
Die area, goal                  24,690 um2 (pass)   157,431 um2 (pass)
Utilisation                     53.3%               67.0%
Cells at synthesis (sign-off)   37,324              12,976
Cells placed                    45,609              20,621
Hold buffers                    3,290               858
Setup WNS, SS                   +40.4 ps            +42.1 ps
Hold WNS, FF                    +7.3 ps             +4.6 ps (shift)
IR drop, worst rail             0.52% of 0.75%      1.69% of 2.25% (VDD)
Power (workload)                76.40 mW            323.41 mW
==============================  ==================  ==========================

Setup figures time through the memories' typical-only views and are
estimates. The top's IR figure is that of its sign-off run's report
(ir check), as in the release run; the figures here are the recorded ones
of runs/signoff.csv and the sign-off reports.

Own checks
----------

``make signoff`` ran each own check after the two sign-off runs::

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold
   func   SS           28.6        0.0      20.7       0.0           229.4           65.0
   func   FF          278.9        0.0       5.5       0.0           544.4           35.2
   Port table: 8416 port checks, 0 over budget by more than 10 ps
   Clock tree (func, SS): insertion 569.4 ps, skew 45.2 ps over 52991 flops
   Vt share (ldpc_engine): 342 SLVT of 45609 cells, 0.7% (LVT 7205, RVT 38062)
   Vt share (ldpc_cluster): 282 SLVT of 20621 cells, 1.4% (LVT 1426, RVT 18913)
   VDD: FAIL, worst 27.58 mV (3.940%) against 3% of 0.7 V, u_engine0/g_posterior[2].u_ram.u_macro at (2.652, 133.104)
   VSS: FAIL, worst 26.98 mV (3.855%) against 3% of 0.7 V, u_engine2/g_posterior[2].u_ram.u_macro at (287.196, 382.896)
   floorplan check: 0 failures
   own checks failed and listed in signoff/pending: flat-ir
   own checks passed or listed

The scan flush and the four-state run passed. The flat IR drop misses 3%
as in the release run and stays listed in signoff/pending (run record
*Top IR drop: diagnosis and attempts*).

ECO stages
----------

Both ECO stages ran on the routed databases and changed nothing::

   engine  ECO: repaired nothing, every mode and corner within its margins
   top     ECO: repaired nothing, every mode and corner within its margins

Release bars
------------

``signoff run --release`` of the partition ran on this run's partition
layout in a clone of commit bfac8c4 (which adds the unit-bench landing
check and changes no sign-off input), with ``--out build/release/ldpc_engine``
and ``-j 4``, in 19 minutes::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run followed in the same clone, on this run's top
layout and partition views, with ``--out build/release/ldpc_cluster`` and
``-j 3``, after the partition's and beside the closing run's last 15
minutes and two runs of the landing checks, in 71 minutes::

   PASS  routing      6 of 6 items passed, 1443 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its levels check read the partition's release report beside it (PASS), and
its record check compared against the committed runs/signoff.csv, which this
run's figures equal.

Partition timing views
----------------------

The flow writes each corner's timing view of the partition in a session of
its own with only that corner's Liberty loaded, from constraints without
port drivers (``make engine-views``), so that the fast view does not take the
slow corner's clock-to-output. In this run's views the first row of the
cell_rise table of the 1,102 rising-edge arcs spans 255.7 to 672.0 ps at SS,
188.4 to 472.9 ps at TT and 150.9 to 362.3 ps at FF (read from
build/engine/views/ldpc_engine_CORNER.lib), so each view has its own
corner's delays.

Not covered by this run
-----------------------

- The drc check drew the same sample of windows as the release run (53 of
  the partition's 264 and 319 of the top's 1,595, default seed); it adds no
  coverage to the seeds of run record *Engine partition: DRC sample with
  further seeds* and *Release 1.0: whole sign-off*.
- That this build repeated the release run's layouts does not show that
  every build does: earlier builds of one commit differed (README,
  weaknesses).
