Release 1.1: whole sign-off
===========================

``make signoff`` with ``ENGINE_SIGNOFF_ARGS="-j 4"``,
``CLUSTER_SIGNOFF_ARGS="-j 3"`` and ``ECO_SIGNOFF_ARGS="-j 3 --record"``, in a
fresh clone of cb7bbd1 with an empty build folder. It rebuilt release 1.0
from synthesis, signed off the partition (19 min) and release 1.0's top
(71 min), applied the ECO (under a minute) and stopped at the ECO'd top's
bump check, 94 min 22 s after its start::

   signoff/ldpc_cluster_bumps.toml does not match the ECO'd top's straps

The feed points were the same. Only the file's first line differed, since
it names the DEF that the points were taken from, release 1.0's. Commit
818e955 leaves that line out of the comparison and changes nothing else
that a build reads. The run then went on in the same clone, updated to
818e955, with the same command: the partition's and release 1.0's top's
sign-off stamps were up to date and were not run again, the patch logic and
the ECO were made again by the scripts' new text with the same DEF as
before, and the ECO'd top's sign-off (71 min) and every own check on both
tops followed, in 76 min 21 s.

Verdicts
--------

The logs are runs/signoff_engine.txt, runs/signoff_cluster.txt and
runs/signoff_cluster_eco.txt::

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ldpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ldpc_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's and release 1.0's top's record checks compared their figures
with runs/signoff.csv and passed. The ECO'd top's run wrote its 18 figures
with ``--record``, so its record check had nothing to compare.

Release 1.0 as rebuilt
----------------------

=====================================  ==================================================================
Release 1.0 final DEF of the top       ``035d0d0c3e2208b6412de043bff6f9e45935ca380dce6e58d3388460f0dc732a``,
                                       the release run's (``eco: the start DEF is release 1.0's``)
ECO'd top's final DEF                  ``2ae712dbab32b38e4b2fc513838e5fe6a1595a8eb18f4e5d54084ba6beb6d1d4``,
                                       the same as in the development builds of the ECO
=====================================  ==================================================================

ECO'd top
---------

==============================  ======================  ======================
Figure                          ldpc_cluster (1.0)      ldpc_cluster_eco (1.1)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 30        SIGNOFF PASS, 30
Cells added, removed, moved     --                      225, 0, 0 (goals pass)
Cells at synthesis (sign-off)   12,976                  13,078
Cells placed                    20,621                  20,846
Setup WNS, SS                   +42.1 ps                +42.1 ps
Hold WNS, FF                    +4.6 ps                 +4.6 ps
IR drop, sign-off               1.69% VDD, 1.57% VSS    1.69% VDD, 1.57% VSS
Power (workload)                323.41 mW               323.44 mW
Coverage, lines and branches    100%, 98.4%             99.9%, 98.2%
Mutants, all and control        26 of 30, 16 of 20      26 of 30, 16 of 20
==============================  ======================  ======================

The ECO'd top's check times: drc 4,252 s, mutants 3,639 s, gatesim 1,662 s,
routing 1,501 s. Setup figures and power rest on the memories'
typical-only views and are estimates.

Own checks
----------

=====================================  ==========================================  ==========================================
Check                                  Release 1.0's top                           ECO'd top
=====================================  ==========================================  ==========================================
Flat setup, SS / hold, FF              +28.6 ps / +5.5 ps                          +28.6 ps / +5.5 ps
Port table                             8,416 checks, 0 over by more than 10 ps     8,416 checks, 0 over by more than 10 ps
Insertion, skew (flat, SS)             569.4 ps, 45.2 ps over 52,991 flops         569.4 ps, 45.2 ps over 53,020 flops
SLVT share of the top                  1.4% (282 of 20,621)                        1.4% (282 of 20,846)
Flat IR drop                           3.94% VDD, 3.86% VSS (listed)               3.94% VDD, 3.86% VSS (listed)
Scan flush, four-state, floorplan      pass                                        pass (chain 0: 3,340 flops)
=====================================  ==========================================  ==========================================

The flat timing excerpt of the ECO'd top is runs/flat_timing_excerpt_eco.txt
and its port table runs/flat_port_table_eco.rst; the smallest port margins
are +63.3 ps setup (u_engine3 rst_n) and +7.9 ps hold (u_engine2
hin_data[350]) on both tops. The run ended::

   own checks failed and listed in signoff/pending: flat-ir flat-ir-eco
   own checks passed or listed

Hand-over
---------

``make handoff`` in the same clone afterwards gathered 56 files, 770 MB:
release 1.0's partition and the ECO'd top, with its flat timing. The
manifest names the checkout as 818e955-dirty, the difference being
runs/signoff.csv as ``--record`` wrote it, and says::

   ldpc_cluster is release 1.1, the FREEZE_LENGTH ECO made on release 1.0's
   routed top (eco_changes.csv lists the cells that it added). Its start DEF
   has SHA-256 035d0d0c3e2208b6412de043bff6f9e45935ca380dce6e58d3388460f0dc732a,
   equal to release 1.0's recorded final DEF. ldpc_engine is release 1.0's
   partition, unchanged.

Release 1.1: release bars
-------------------------

``signoff run signoff/ldpc_cluster_eco.toml --release -j 3 --out
build/release/ldpc_cluster_eco``, in the same clone on the same layout,
after the ECO'd top's run had recorded its figures, took 71 min 52 s and
ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ldpc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition and release 1.0's top were not put to the release bars again:
their layouts are release 1.0's byte for byte, which passed them in the
closing run of release 1.0 (29 and 30 checks).

Not run here
------------

The DRC seeds beyond the default sample were not run on the ECO'd top.
