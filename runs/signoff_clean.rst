Both levels: whole sign-off from a clean checkout
=================================================

``make signoff`` rebuilds both levels from the checkout to GDS and their
hand-off views, runs the sign-off command on the partition and then on the
top, and then the project's own checks. We ran it in a fresh clone with an
empty build folder, with ``ENGINE_SIGNOFF_ARGS="-j 4 --record"`` and
``CLUSTER_SIGNOFF_ARGS="-j 4 --record"``, because the revised budgets and the
narrower partition move the recorded figures.

First run
---------

The first whole run, of commit 8d9d8bf, took 71 minutes. The partition passed
(27 checks) and the top failed two::

   fail slew/func/TT: 60.39 ps (at most 60), u_llr_packer.ram_address[1]$_SDFF_PP0_/CLK; 1 of 4460 pins over
   fail drop/VDD: 5.1026 % (at most 2.25), 35.7 mV at u_engine2 (238.687, 422.483)
   fail drop/VSS: 5.3051 % (at most 2.25), 37.1 mV at u_engine2 (238.749, 422.222)

The drop was the first one fed from the specification's bump array. Top
cells next to a bump dropped 5 to 7 mV and the rest up to 36 mV, so nearly all
of it was lateral, in the M8 and M9 straps, which were 1.6 um wide every
10.8 um. We rebuilt the top with wider and denser straps and ran sign-off's
ir and clocks checks alone on each:

============================================  ===============================
M8 and M9 straps                              Result
============================================  ===============================
1.6 um every 10.8 um (first run)              5.10% VDD, 5.31% VSS
4.0 um every 10.8 um                          stopped: the kit allows 2.0 um
2.0 um every 5.4 um (0.7 um apart)            304 router spacing violations
2.0 um every 6.0 um (1.0 um apart)            1.08%
0.98 um every 3.0 um (0.52 um apart)          1.15%
============================================  ===============================

Metal over 1 um wide needs 1.0 um of spacing on M8 and M9 and 0.5 um from
0.5 um wide, so both passing grids cover a third of the layer for each net.
Commit 6afcbd6 took the 2.0 um straps, and aimed the top's tree at 50 ps of
clock slew in place of 60 ps, since routing had taken one leaf 0.39 ps over
the 60 ps limit at TT. The clocks check then read 54.4 ps at worst.

A synthesis of the top in the working build gave 12,880 cells once, where
the clean clone and three later clean builds of the same commit gave 12,917.
We did not find the cause. The run table no longer has rows from that
build (commit 1dfab85 quotes it in its message), and every figure below comes
from the clean clone.

Second run
----------

The whole run of commit 8bdf796 passed the partition again (27 checks,
setup +50.1 ps at SS, hold +8.1 ps at FF, IR 0.56%, utilisation 54.02%) and
passed at the top every check but one::

   fail drop/VDD: 2.2881 % (at most 2.25), 16 mV at u_engine2 (238.687, 422.483)
   fail drop/VSS: 3.783 % (at most 2.25), 26.5 mV at u_engine2 (238.749, 422.222)

The ir and clocks runs on the new straps had read 1.08%, but those runs drew
17.9 mW in all, against 323.6 mW in the whole run. Run with --only, the top's
power check does not take the partition's 76 mW from a partition run of
another layout, so the engines drew nothing there, and the 1.08% and 1.15% in
the table above are not comparable with the whole run. Only runs with the
partition's own run beside them, as in a whole run, count.

The array had started 50 um from the south-west corner and left the north
93 um of the die without bumps. Centred on the die, it holds 3 x 6 sites in
place of 3 x 5, and ``signoff run --only power,ir`` on the same layout, with
the same partition run beside it, read:

==========================================  =========  =========
Bump array                                  VDD        VSS
==========================================  =========  =========
From the south-west corner, 8 + 7 bumps     2.29%      3.78%
Centred, 9 + 9 bumps                        2.38%      2.95%
==========================================  =========  =========

Both miss the top's 2.25%. The worst node is each time an engine's centre:
the voltage file lists each engine as one terminal there, so sign-off draws
the engine's whole 76 mW at one node of the top's grid, where the partition
takes it through 44 M6 pin shapes over its whole area. We have not measured
how much of the drop that accounts for. M8 and M9 already take the kit's
widest straps at the closest spacing allowed, and denser M7 straps over the
engines left 181 router violations, so the top's drop stays open in
signoff/pending with the centred array's figure.

Final run
---------

The whole run of commit c5d7dbc, with the centred array and the top's drop
listed in signoff/pending, took 100 minutes on four cores and ended with exit status 0. Its figures equal those of
the run before wherever the layout is the same.

==============================  ==================  ==================
Figure                          ldpc_engine         ldpc_cluster
==============================  ==================  ==================
Verdict                         SIGNOFF PASS        SIGNOFF OPEN (ir)
Checks passed                   27                  28, ir open
Outline (um)                    103.68 x 238.14     289.656 x 543.510
Utilisation                     54.0%               67.2%
Cells at synthesis (sign-off)   37,324              12,911
Setup WNS, SS                   +50.1 ps            +69.4 ps
Hold WNS, FF                    +8.1 ps             +13.0 ps
Worst clock-pin slew            44.7 ps             54.4 ps
IR drop, worst rail             0.56% of 0.75%      2.95% of 2.25%
Power (workload)                76.4 mW             323.6 mW
Router violations, DRC          0, 0                0, 0
==============================  ==================  ==================

Setup figures time through the memories' typical-only views and are
estimates. The project's own checks in the same run:

==========================  ==================================================
Own check                   Result
==========================  ==================================================
make flat-timing            setup +39.1 ps at SS, hold +7.8 ps at FF
make port-table             8,416 port checks, none over budget by more than
                            10 ps; smallest margins +70.4 ps setup, +1.2 ps
                            hold
make check-clock-tree       insertion 565.6 ps, skew 45.1 ps at SS (370.1 and
                            45.5 ps at FF), function and shift alike
make check-vt-share         SLVT 0.7% partition, 5.2% top
make scan-flush             4 partition chains and 16 top chains of 3,311 to
                            3,313 flops shift through
make four-state             RTL and netlist, no control output unknown
make floorplan-check        0 failures
==========================  ==================================================

Sign-off's notes that bound these results: the DRC deck ran on a sample of
windows (53 of 264 in the partition), the memories are black boxes to DRC and
LVS, and 7 of the partition's 38,527 equivalence points (ring counter bits)
rest on random simulation. The mutant checks pass both bars; the survivors
that have no better test are listed in the README.
