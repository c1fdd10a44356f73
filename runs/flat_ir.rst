Both levels: flat static IR drop
================================

``make flat-ir`` (scripts/flat_ir.py) solves the supply grid of the top and
the grids of all four engine placements as one resistive network per rail,
fed from the assumed bump array and loaded with the power of every instance
from the sign-off power runs of both levels. It judges the whole drop from a
bump to each cell against the 3% per rail of the specification, and reports
how much of it lies above and below the partition's M6. It is the project's
own check. It runs in ``make signoff`` after both sign-off runs, whose power
reports it reads, and stands beside sign-off's ir check of each level.

Model
-----

- Wires and vias of VDD and VSS come from the SPECIALNETS of both routed
  DEFs. The partition's shapes are placed at each instance by its origin and
  orientation (u_engine0 and u_engine1 N, u_engine2 and u_engine3 FN).
- Each wire is a chain of resistors, R = Rs L / W, between the points where
  a via, a cell or a feed point lands on it. Wires of one layer that meet end
  to end are joined.
- A via is the cut resistance over its cut count. Arrays of one row (the
  M1-M2 arrays along every rail) are cut into 2 um pieces, and arrays wider
  than 0.5 um on both sides (M7-M8 and M8-M9) into a 0.5 um grid, each piece
  with its share of the cuts.
- The levels meet only where a top via lands on a partition wire. In the
  layout these are the top's M6-M7 arrays on the partition's M6 straps,
  1,584 joins on VDD and 1,760 on VSS, and no other.
- Each cell draws its total power from its own level's report over the
  supply, at its centre on its M1 rail. A memory draws its reported power
  plus the specification's macro power, shared evenly among the vias that
  land on its supply pins. Zero-power instances (fill, taps, decaps) draw
  nothing.
- The 135 feed points per rail of signoff/ldpc_cluster_bumps.toml are held
  at the supply.
- For a partition instance, the top's part of its drop is the drop at the
  join of its placement that lies nearest to it, and the partition's part is
  the rest.

The supply is 0.7 V, the VDD of the typical Liberty, since sign-off's power
check runs at the typical corner and neither configuration names another.
The loads add up to the sign-off power figures: 76.43 mW in each placement
and 323.58 mW for the cluster, 462.3 mA per rail.

Resistances
-----------

The technology LEF gives no resistance on any layer. Metal comes from the
kit's extraction rules (``RCX_RULES``), whose RESOVER table gives one figure
per layer at its minimum width. We read it in kOhm per um, the unit of the
flow's ``set_layer_rc`` figures, which agree with it within 2% on M5 to M7,
and scale it by width. M8 and M9 have no ``set_layer_rc`` line, so their
figures rest on the extraction rules alone. Vias come from the flow's RC
settings (``RC_TCL``), per cut.

=====  ==============  ===========  ==============  ======  =============
Metal  Ohm/um at min.  Min. width   Ohm per square  Cut     Ohm per cut
=====  ==============  ===========  ==============  ======  =============
M1     31.29           0.018 um     0.563           V1      17.2
M2     29.71           0.018 um     0.535           V2      17.2
M3     31.29           0.018 um     0.563           V3      17.2
M4     18.04           0.024 um     0.433           V4      11.8
M5     18.99           0.024 um     0.456           V5      11.8
M6     11.88           0.032 um     0.380           V6      8.2
M7     12.51           0.032 um     0.400           V7      8.2
M8     8.45            0.040 um     0.338           V8      6.3
M9     8.89            0.040 um     0.356
=====  ==============  ===========  ==============  ======  =============

Run
---

We ran ``make flat-ir`` and ``make flat-ir-fault`` at commit ca94ee5 on
copies of the routed DEFs and both sign-off power reports of a ``make
signoff`` run of commit d764b12. They are byte for byte those of the whole
run of commit c5d7dbc (run record *Both levels: whole sign-off from a clean
checkout*), whose sign-off figures are quoted below. A run took 34 s, about
15 s per rail, with 1.3 million nodes per rail before merging.

====  ==========  ==========================  ==========  ===========  ==========
Rail  Whole drop  Worst instance              Top's part  Partition's  Top's own
                                              there       part there   instances
====  ==========  ==========================  ==========  ===========  ==========
VDD   6.58% FAIL  u_engine3, posterior        3.28%       3.30%        1.64%
                  memory 2, east edge
VSS   4.98% FAIL  u_engine1, posterior        3.35%       1.63%        1.95%
                  memory 2, west edge
====  ==========  ==========================  ==========  ===========  ==========

Over all partition instances, the top's part reaches 3.70% on VDD and 4.02%
on VSS, against the top's share of 2.25%, and the partition's part reaches
3.32% and 1.76%, against its 0.75%. The report's lines for VDD::

   VDD: FAIL, worst 46.04 mV (6.578%) against 3% of 0.7 V, u_engine3/g_posterior[2].u_ram.u_macro at (287.004, 133.104)
     split there: top 22.97 mV (3.281%), partition 23.08 mV (3.296%)
     top's own instances: worst 11.49 mV (1.642%), top/clock_tap_u_engine3 at (181.440, 174.150)
     placement    current  joins, weighted     joins, range  worst instance  partition part
     u_engine0   110.4 mA         15.91 mV   0.83 - 25.91 mV        42.39 mV        19.22 mV
     u_engine1   110.5 mA         15.58 mV   0.89 - 23.34 mV        35.66 mV        17.75 mV
     u_engine2   110.3 mA         15.38 mV   0.77 - 23.04 mV        39.10 mV        21.61 mV
     u_engine3   110.2 mA         15.72 mV   0.71 - 25.52 mV        46.04 mV        23.27 mV

Against each level's sign-off ir figure of the same layouts:

==================================================  ===================  =====
Figure                                              VDD                  VSS
==================================================  ===================  =====
Partition alone, fed on all its M6 (sign-off ir)    0.56% (worse rail)
Top alone, each engine at one node (sign-off ir)    2.38%                2.95%
Sum of the two, at most                             2.94%                3.51%
Flat, whole drop (make flat-ir)                     6.58%                4.98%
==================================================  ===================  =====

Cause
-----

Two effects that neither level's own run sees make up the difference.

The partition's memory column is fed from one side. The posterior memories
stand in a column on each engine's outer edge, under M5 straps 1.08 um
apart, and each draws about 10 mA (5.5 mW from its Liberty and the specified
1.5 mW). The partition alone is fed on every M6 strap over its whole length,
so its M6 carries no current sideways. Flat, the M6 straps take their
current only where a top M7 strap of the same net crosses them, every
10.8 um. On VDD the nearest M7 strap runs along the column's inner side
(x = 9.18 um in the west engines, 279.18 um in the east), 6.5 to 7.8 um from
the outermost M5 strap, and the M6 between carries the whole column's
current. At the worst VDD instance the M6 rises from 25.2 mV at the join to
40.4 mV at the column's outer edge, 15 of the partition's 23 mV, and the
M5 straps and their vias add the rest. The VSS straps of M7 run over the
column (3.78 and 284.58 um), so its part stays near 12 mV.

The top's mesh is far from the bumps at the engines' corners. The joins of
each placement range from under 1 mV near a bump to 23 to 28 mV at the
engine corner farthest from the bumps of its net. Sign-off's top run puts
each engine's current on one node at its centre and read 16.7 mV on VDD and
20.7 mV on VSS there. The current-weighted mean of the joins here is 15.4 to
17.0 mV, so the top's misses come from the corners, not from the mean.

We have changed no layout. The VDD part inside the partition would shrink
with a VDD M7 strap over the middle of each memory column, or with more M6
there. The top's part is set by the bump pitch and the M8 and M9 straps,
which already take the kit's widest metal at its closest spacing. Both
misses stand in signoff/pending.

Fault run
---------

``make flat-ir-fault`` cuts the top's M7 straps where they cross u_engine2,
which leaves that placement's M6 with no join to the top. The rule passes
only if the check then fails on both rails for that reason::

   Fault: 9 M7 straps of VDD are cut over u_engine2
   VDD: FAIL, 47512 instances (109.18 mA) have no path to a bump, in u_engine2
   Fault: 10 M7 straps of VSS are cut over u_engine2
   VSS: FAIL, 47512 instances (109.18 mA) have no path to a bump, in u_engine2
   flat-ir: FAIL in 33 s (build/flat_ir/fault/report.txt)
   flat-ir-fault: the check failed as it must

With ``--drop-bump 244.828 221.755``, which leaves out the VDD bump nearest
the worst node, the VDD drop rises from 6.58% to 8.91% (62.33 mV at
u_engine3 posterior memory 4), and VSS stays at 4.98%.

Model checks
------------

- tests/test_flat_ir.py solves an M8 strap fed at one end with an M9 strap
  and a load on it, and matches the hand result to 1e-9. Without the via the
  load is reported as having no path to a bump. CI runs it.
- The solve stops if its residual exceeds 1e-9 of the load.
- A 0.25 um via grid lowers the worst drop by 0.7 mV (VDD 6.47%, VSS 4.90%).
  A 1 um step for the one-row arrays leaves it unchanged.
- Held at the supply on every M6 node of the partition, as sign-off feeds a
  partition, the model gives 0.93% at worst inside the partition (the record
  memory, u_ring), where sign-off's partition run gave 0.56%. We ran this
  once with a temporary change that is not committed. The model's resistance
  inside the partition is higher than sign-off's, so its partition part may
  be pessimistic by up to that ratio.

Left out
--------

- Package and bump resistance. The feed points are ideal.
- The metal of memory pins between the via pads, and the cells' own pins
  and V0. A cell draws at one point of its rail.
- Wires of one layer that cross at right angles or overlap side by side off
  one centre line. The check stops if a layer holds wires in both
  directions, which neither layout has. The PINS section, whose partition
  supply shapes repeat its M6 straps.
- Width dependence of resistivity beyond R = Rs L / W, temperature, and the
  current spreading across a 2 um strap inside a piece of the via grid.
- Dynamic drop and decoupling. The loads are average powers of the
  workload at the typical corner.
