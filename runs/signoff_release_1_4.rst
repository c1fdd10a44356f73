Release 1.4: whole sign-off
===========================

``make signoff ENGINE_SIGNOFF_ARGS="-j 4 --record"
CLUSTER_SIGNOFF_ARGS="-j 4 --record"`` in a fresh clone of 420711e with an
empty build folder. It rebuilt both levels from synthesis with their spares,
signed off the partition and then the top, and ran every own check under the
new judgement of listed checks, in one run of 6,288 s (1 h 44 min 48 s)::

   flat-ir: open (exit 2), within its pending row: VDD_drop_pct 3.95 (listed 3.95), VSS_drop_pct 3.86 (listed 3.86)
   own checks open and listed in signoff/pending: flat-ir
   own checks passed or listed
   make signoff exit 0 after 6288 s

The landing checks, the partition's release bars and a development build of
the same commit's layouts shared the machine with it at times.

Flat insertion delay and the AXI clock
--------------------------------------

The first layout of the mended RTL, with release 1.3's flow, passed every
sign-off check but missed the flat insertion delay: ``make check-clock-tree``
read 608.6 ps at SS against 600 ps, at an engine register::

   Clock tree (func, SS): insertion 608.6 ps, skew 50.5 ps over 53434 flops: insertion over 600 ps

That layout's top sign-off, started while the partition's own run was
still going, failed only levels and record: levels found no finished
partition run to vouch for its GDS, power then counted the top's own
instances alone (18.35 mW), and its cell area was 2.06% over release 1.3's
record. The release run below signs off the partition before the top.

The top's clock-tree stage pads every branch to the latest one, and the
latest was the divider branch, the AXI registers behind the clock mux. Its
mean arrival was 636.1 ps, where release 1.3's layout gave 585.9 ps
(rebuilt with release 1.3's commit and the same partition). The mux output
arrived at about the same time in both (376.1 and 375.3 ps); the tree below
it differed. The tree builder built the whole way from the mux at the root
to the AXI registers in the south strip, some 250 um, and took it to 6
levels for 210 sinks where release 1.3 had 4 levels for 208 (two more spare
flops, spare_g17's, took axi_clk on the new placement)::

   release 1.3   Sinks 208  Path depth 4 - 4  Latency 208.9 - 213.2 ps, wire 733 um
   first 1.4     Sinks 210  Path depth 6 - 6  Latency 255.5 - 258.5 ps, wire 791 um

The flow now builds that way itself: a trunk buffer at the mux, a run of
trunk buffers down the spine to the strip's height and east to the middle of
the AXI registers, and one BUFx12f leaf buffer for each group of up to 32 of
them by place. A run with the tree builder below its last buffer gave 3
levels there but left the aim at 637.8 ps, since the run and the builder's
tree added up to as much; with leaf buffers in place of that tree, the
feeder's data gate set the aim again, at 604.1 ps.

That placement left one M3 gcell edge a track over after the global route's
repair, at (179.0, 139.1) um, just west of the 3.24 um low-density band in
front of u_engine3's pins. Release 1.3's layout had its tightest area at the
same place, (176.7, 144.8) to (179.0, 147.1) um at 101%. The band is now
6.48 um, two gcells. Global route then had no overflow (tightest 99% at
(174.4, 175.6) um) and the route was clean.

==================================  ============  ============  ============
Figure                              Release 1.3   First 1.4     Release 1.4
==================================  ============  ============  ============
Balancing aim, first round          585.9 ps      636.1 ps      611.3 ps
Global route overflow               0             0             0
Flat insertion, SS                  556.7 ps      608.6 ps      580.8 ps
Flat skew, SS                       46.0 ps       50.5 ps       43.7 ps
Flat setup SS, hold FF              +31.6, +5.2   +26.0, +4.8   +31.6, +5.4
==================================  ============  ============  ============

Verdicts
--------

The logs are runs/signoff_engine.txt and runs/signoff_cluster.txt::

   SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both runs wrote their figures with ``--record``, so their record checks had
nothing to compare, and the clone had no lock to compare. Both levels'
equivalence checks decide every register, the spare flops among them, with
no point left to simulation at the top.

An earlier top sign-off of the same layouts in the development folder, with
release 1.3's bench and before runs/signoff.csv was written again, passed
every check but record (setup slack +73.7 ps against the recorded +47.4 ps);
the lock check passed there.

Figures
-------

==============================  ======================  ======================  ======================
Figure                          Release 1.3 run         Release 1.4, partition  Release 1.4, top
==============================  ======================  ======================  ======================
Setup WNS, SS (sign-off)        +42.5 / +47.4 ps        +42.5 ps                +73.7 ps
Hold WNS, FF (sign-off)         +7.5 / +4.2 ps          +7.5 ps                 +5.0 ps
IR drop, sign-off               0.47% / 1.70%, 1.58%    0.47%                   1.70% VDD, 1.58% VSS
Power (workload)                76.77 / 325.20 mW       76.77 mW                325.38 mW
Cells at synthesis              37,324 / 13,018         37,324                  13,081
Cells placed                    46,741 / 22,171         46,741                  21,541
Utilisation                     53.9% / 67.1%           53.9%                   67.1%
Coverage, lines and branches    100%, 100% / 100%,      100%, 100%              100%, 98.8%
                                98.8%
Mutants, all and control        96.7%, 100% / 90%,      96.7%, 100%             86.7% (26 of 30, 1
                                80%                                             proved equivalent),
                                                                                80% (16 of 20)
SLVT share                      0.7% / 1.9%             0.7%                    4.3%
==============================  ======================  ======================  ======================

The partition is release 1.3's to the byte, so its figures repeat. The top
has 63 more cells at synthesis for the burst record's new end path and the
reset terms. Its setup slack grew and its cell count fell with the new
placement. By the design's own bench alone the top catches 25 of 30 mutants
(83.3%) and 16 of 20 in control logic: 4, 13, 17 and 19 survived, and 12
was proved equivalent. Mutant 13's sequential proof ran into its 55 s CPU
limit in this run (45.2 s in the proof's own count when it stopped) and in
the development run, where release 1.3's runs had decided it within 42.7 to
50.4 s (run record *Mutant bar of the top*). The top's release bars were not
run, since their mutant bar could not pass.

Own checks
----------

==========================  ============================================================
Check                       Result
==========================  ============================================================
make flat-timing            func SS setup +31.6 ps, func FF hold +5.4 ps, shift alike
make port-table             8,416 port checks, none over budget by more than 10 ps;
                            smallest margins +61.2 ps setup (u_engine2 cfg_ring_valid)
                            and -1.8 ps hold (u_engine1 hout_data[75]); 31 hold
                            ports of u_engine1's hout_* over by at most 1.8 ps
make check-clock-tree       insertion 580.8 ps, skew 43.7 ps at SS (383.0 and 46.7 ps
                            at FF), function and shift alike
make check-vt-share         SLVT 0.7% partition, 4.3% top
make flat-ir                3.950% VDD, 3.864% VSS: open, within its row (top's part
                            3.02% and 3.21%)
make scan-flush             4 partition chains of 3,048 to 3,049 flops and 16 top chains
                            of 3,339 to 3,341 flops shift through
make four-state             RTL and netlist, no control output unknown
make floorplan-check        0 failures; channels 10.88 um; every chain ends with its
                            spares, 13 to 17 in the partition's, 1 to 45 in the top's
make check-spares           PASS at both levels, worst reach 18.89 um and 21.08 um;
                            every unused flop's QN reaches only spares or scan_out
make check-views            1,108 partition arcs and 250 top arcs, none out of corner
                            order
make spare-timing           410 spare scan inputs; worst hold +10.5 ps at FF, worst
                            shift setup +9,248.4 ps
==========================  ============================================================

``make spare-timing`` ran in the same clone after the run, on its flat
timing. The flat IR check ended with make's exit status 2 over the script's
1, wrote its figures as its last step, and the loop judged it open because
both lie at the figures of its row.

Release bars
------------

The partition's release bars ran in the development folder on its layouts,
whose every stage output equals this run's, with release 1.4's bench::

   signoff run signoff/ldpc_engine.toml --release -j 4 --out build/signoff/release_engine
   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and record checks passed there (17 of 17 recorded figures). The
top's release bars were not run (see Figures).

Landing checks
--------------

``.ci/run`` on a clone of 420711e, while this run and the development
sign-off shared the machine: 16 passed, 0 failed, 1,174 s. On a clone of
07b6599, whose changes from 420711e are records and documents, on an almost
idle machine: 16 passed, 0 failed, 959 s.

DRC coverage
------------

``make drc-coverage LEVEL=cluster SEEDS="2 3"`` on the development build,
whose final GDS is this run's (d16e1fb4), with ``DRC_MORE`` naming that
folder's whole sign-off, which drew the same windows as this run:

=========  ====================================  =============================
Level      Runs                                  Windows checked, markers
=========  ====================================  =============================
Top        seeds 2 and 3 and the whole run's     627 of 1,595 (39.3%), none
=========  ====================================  =============================

Every run passed with no judged marker. The partition's layout is release
1.3's, where seeds 2 to 10 and the whole run's sample checked 191 of 264
windows (72.3%). The rest of the windows were not checked.

Hand-over
---------

``make handoff`` in the same clone gathered 57 files (768 MB). Its
MANIFEST.txt gives the final DEF and GDS of both levels with these SHA-256,
the same as runs/stage_hashes_release_1_4.txt:

=========  ============  ================================================================
Level      File          SHA-256
=========  ============  ================================================================
Partition  final DEF     5b200a057286e4527bf15082d6aba34c8f694e21e55dc3c7a5b9eb541717a533
Partition  GDS           75b79d09ef39f9a36c83bf24e1773a48bcbaa6237d9479b5411e1897b2252c92
Top        final DEF     e05b0ccb17debc4e8c4c4ff7cafe6e17874d8ec731a906b38f97a184ac792681
Top        GDS           d16e1fb4e983f7de9579fab7f258dd3607de233d822074015c6d531b0ea4561b
=========  ============  ================================================================

Rebuilt exactly
---------------

``make stage-hashes`` lists 66 files in 22 stages.
runs/stage_hashes_release_1_4.txt is this run's list; its header reads
``420711e-dirty`` because ``--record`` had rewritten runs/signoff.csv. Its
34 partition files equal runs/stage_hashes_release_1_3.txt's, and all 66
agree with the development build in another folder, which built the same
layouts with other goals, stage by stage as the top's flow changed, on a
machine where other runs came and went.

Not run
-------

- The top's release bars, and DRC windows beyond those above.
- ``make spare-order-trial`` on release 1.4's top stops in its stitch call
  (``dbITerm_connect: the object was destroyed``); it runs at 1fdd84a on
  release 1.2's top, and the cause was not followed up. ``make spare-use-trial``
  ran on the development build and passed (equivalence, spare check with two
  flops used, scan flush), and its spare check failed the change without the
  move.
