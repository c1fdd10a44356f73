Release 1.3: whole sign-off
===========================

``make signoff ENGINE_SIGNOFF_ARGS="-j 4 --record"
CLUSTER_SIGNOFF_ARGS="-j 4 --record"`` in a fresh clone of 9825744 with an
empty build folder. The release bars' run on the top of another clone, two
DRC seeds of the top and an earlier clone's builds shared the machine with
it. It rebuilt both levels from synthesis with their spares, signed off the
partition and then the top, and ran every own check, in one run of
5,583 s (1 h 33 min)::

   own checks failed and listed in signoff/pending: flat-ir
   own checks passed or listed
   make signoff exit 0

An earlier run of 27802ce in another fresh clone, whose layouts have the
same bytes in every stage (see Rebuilt exactly), signed off the partition
and stopped in the top's sign-off when the disk filled: its mutant and DRC
items ended in errors (``No space left on device``). 9825744 differs from
27802ce only in documents, the trials' make rules and the flat timing's list
of the spare flops' scan inputs. The release bars below ran in that earlier
clone on its layouts.

Verdicts
--------

The logs are runs/signoff_engine.txt and runs/signoff_cluster.txt::

   SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both runs wrote their figures with ``--record``, so their record checks had
nothing to compare, and the clone had no lock to compare. Both levels'
equivalence checks decide every spare flop (run record *Release 1.3: spare
segments at the chain ends*).

Figures
-------

==============================  ======================  ======================  ======================
Figure                          Release 1.2 run         Release 1.3, partition  Release 1.3, top
==============================  ======================  ======================  ======================
Setup WNS, SS (sign-off)        +69.5 / +65.9 ps        +42.5 ps                +47.4 ps
Hold WNS, FF (sign-off)         +6.9 / +3.4 ps          +7.5 ps                 +4.2 ps
IR drop, sign-off               0.47% / 1.69%, 1.58%    0.47%                   1.70% VDD, 1.58% VSS
Power (workload)                76.66 / 324.77 mW       76.77 mW                325.20 mW
Cells at synthesis              37,324 / 13,165         37,324                  13,018
Cells placed                    46,842 / 21,980         46,741                  22,171
Utilisation                     53.9% / 67.1%           53.9%                   67.1%
Coverage, lines and branches    -- / 100%, 98.8%        100%, 100%              100%, 98.8%
Mutants, all and control        96.7%, 100% / 90%,      96.7%, 100%             90% (27 of 30, 2
                                80%                                             proved equivalent),
                                                                                80% (16 of 20)
SLVT share                      0.7% / 2.7%             0.7%                    1.9%
==============================  ======================  ======================  ======================

The setup slack is lower than release 1.2's at both levels. Release 1.2's
partition was placed with the variables of the view rules that make passed
down (constraints without input drivers, both corners loaded), and release
1.3's with the stage's own (run record *Release 1.3: rebuilding a commit
exactly*). The top's synthesis reads the partition's views, so its cell
count changes with them. The top's mutant figure counts the long-burst
bench, which catches mutant 21. By the design's own bench alone, which binds
at a release, the top catches 26 of 30 (86.7%), and 25 of 30 (83.3%) with
mutant 13 counted as a survivor (run record *Mutant bar of the top*).

Own checks
----------

==========================  ============================================================
Check                       Result
==========================  ============================================================
make flat-timing            func SS setup +31.6 ps, func FF hold +5.2 ps, shift alike
make port-table             8,416 port checks, none over budget by more than 10 ps;
                            smallest margins +69.1 ps setup (u_engine0 rst_n) and
                            -0.6 ps hold (u_engine3 cfg_* outputs)
make check-clock-tree       insertion 556.7 ps, skew 46.0 ps at SS (371.5 and 50.3 ps
                            at FF), function and shift alike
make check-vt-share         SLVT 0.7% partition, 1.9% top
make flat-ir                3.948% VDD, 3.865% VSS: open, listed (top's part 3.02% and
                            3.21%, partition's part 1.07% and 1.06%)
make scan-flush             4 partition chains of 3,048 to 3,049 flops and 16 top chains
                            of 3,338 to 3,340 flops shift through
make four-state             RTL and netlist, no control output unknown
make floorplan-check        0 failures; channels 10.88 um; every chain ends with its
                            spares, 13 to 17 in the partition's, 1 to 44 in the top's
make check-spares           PASS at both levels, worst reach 18.89 um and 20.19 um;
                            every unused flop's QN reaches only spares or scan_out
make check-views            1,108 partition arcs and 250 top arcs, none out of corner
                            order
make spare-timing           410 spare scan inputs; worst hold +7.9 ps at FF, worst
                            shift setup +9,265.4 ps
==========================  ============================================================

``make spare-timing`` ran in the same clone after the run, on its flat
timing.

Release bars
------------

The release bars ran in the clone of 27802ce on its layouts, whose every
stage output equals this run's, with runs/signoff.csv as its own ``--record``
run had written it, the same file as this run's::

   signoff run signoff/ldpc_engine.toml --release -j 4 --out build/signoff/release_engine
   SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/ldpc_cluster.toml --release -j 4 --out build/signoff/release_top -D engine_...
   PASS  mutants      2 of 2 items passed, 3116 s
   PASS  drc          3 of 3 items passed, 3574 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldpc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's run took 21 min 18 s and the top's 59 min 38 s. By the
design's own bench the top caught 26 of 30 (4, 17, 19 and 21 survived; 12
and 13 were proved equivalent) and 16 of 20 in control logic, the partition
29 of 30 (one of them proved equivalent) and 20 of 20. The release bar at the top held because mutant 13's
proof ended within its CPU limit once more.

DRC coverage
------------

``make drc-coverage`` with further seeds, on the release 1.3 layouts (in the
clone of 27802ce whose build equals this run's, with ``DRC_MORE`` naming the
whole runs' folders):

=========  ====================================  =============================
Level      Runs                                  Windows checked, markers
=========  ====================================  =============================
Partition  seeds 2 to 10 and the whole run's     191 of 264 (72.3%), none
Top        seeds 2 to 9 and the whole run's      1,104 of 1,595 (69.2%), none
=========  ====================================  =============================

Every run passed with no judged marker. The release bars' run on the top
drew the whole run's windows again and adds none. The rest of the windows
were not checked.

Hand-over
---------

``make handoff`` in the same clone gathered 57 files (774 MB). Its
MANIFEST.txt gives the final DEF and GDS of both levels with these
SHA-256, the same as runs/stage_hashes_release_1_3.txt:

=========  ============  ================================================================
Level      File          SHA-256
=========  ============  ================================================================
Partition  final DEF     5b200a057286e4527bf15082d6aba34c8f694e21e55dc3c7a5b9eb541717a533
Partition  GDS           75b79d09ef39f9a36c83bf24e1773a48bcbaa6237d9479b5411e1897b2252c92
Top        final DEF     809c0dfb07a3da4ff8e738b9d13ce3b82c681c95c4c2155ac13408c68e5ebfea
Top        GDS           437570a3e6865cea74651d23941f0faa3f90a379c7e4eeb9de543fa58cabbe18
=========  ============  ================================================================

Rebuilt exactly
---------------

``make stage-hashes`` lists 66 files in 22 stages.
runs/stage_hashes_release_1_3.txt is this run's list; its header reads
``9825744-dirty`` because ``--record`` had rewritten runs/signoff.csv. It
agrees in all 66 files with a build of 27802ce in another clone at another
path, built with ``make engine-views engine-gds`` and then ``make
cluster-views cluster-gds``, and with runs/stage_hashes_a8338c8.txt. The
clone of 27802ce where the release bars ran agrees in the 58 files that its
stopped run had made, the final DEF and GDS of both levels among them.
