Engine partition: narrower outline
==================================

The partition routed at 52.2% utilisation on its 106.92 x 238.14 um outline,
against the plan's 54%. The tree, hold buffers and repair add about 7% to the
placed cell area, where the outline had been sized for 15%. A first try at
103.68 um, before the port budgets were revised, left 2 tracks of overflow at
global routing (run record *Engine partition: first routed layout*).

Second try
----------

With the revised port budgets (run record *Partition port budgets: the one
revision*) we built the partition again at 103.68 x 238.14 um, with every
other setting unchanged. Global routing left no overflow at 26.9% usage, and
the detailed router none of its violations. Placement sign-off
(``signoff run --only placement``) read 54.02% utilisation. We did not isolate
why the same outline routed this time; synthesis and placement both changed
with the new port constraints (37,334 cells at synthesis against 37,114).

======================================  ===================  ===================
Figure                                  106.92 um, 3ac5573   103.68 um, d353831
======================================  ===================  ===================
Port budgets                            first                revised
Core area                               24,721 um2           23,957 um2
Cells, routed (no fill or taps)         46,813               47,502
Cell area, routed                       7,699 um2            7,730 um2
Utilisation, routed                     52.2%                54.0%
Global route overflow                   0                    0
Setup WNS, global route, SS             +49.9 ps             +36.7 ps
Hold WNS, global route, FF              +9.2 ps              +5.6 ps
======================================  ===================  ===================

The top's die narrows to 289.656 x 543.510 um, with the same 80.1 um spine and
10.88 um channels, and flat timing of both levels meets setup by 39.1 ps at SS
and hold by 7.8 ps at FF, with no port over its budget by more than 10 ps,
568.6 ps of insertion delay and 53.2 ps of skew.

Floorplan check
---------------

``make floorplan-check`` then failed twice on the new layouts::

   FAIL engine: placed utilisation 51.9% is outside 48.5% to 50.5%
   FAIL top: 14 of 16 scan chains run from scan_in to scan_out

The first came from the check's growth estimate, still the plan's 15%. It
now uses the 7% that both outlines showed, and bounds the placed figure at
50.9% to 52.9%. The second came from its trace, which followed at most eight
repeaters after a flop or a partition's scan output. The revised scan_out
budget makes repair buffer the long wires from u_engine2's and u_engine3's
``scan_out[3]`` to their last top flop with more than eight. The trace now
follows up to 64, and finds 16 whole chains. The same limit explains the
chains 4, 9, 11 and 15 that the check had reported broken with the placed
partition's abstract: with the deeper trace, a top placed on the abstract
also has 16 whole chains. The scan flush on the final netlists is what shows
that the chains shift.
