Post-route ECO stage
====================

Both levels now end their layout with an ECO stage on the routed database.
The route stage writes ``build/<level>/route/route.{odb,def,v}``, and the ECO
reads it and writes ``build/<level>/final/final.{odb,def,v}``, which the GDS,
the views, the reports and sign-off read as before. ``make engine-eco`` and
``make cluster-eco`` run it, and ``make signoff`` runs it at both levels
through the final database.

What the stage does
-------------------

The stage works in one session with both modes and both corners loaded. Each
mode reads its own sign-off constraints and has a scene at SS and at FF, so
that a repair sees function and shift together and cannot break one mode
while it mends the other.

- Fill and decaps are removed, the routed wires are extracted with the kit's
  extraction rules, and the worst setup and hold slack of each mode and corner
  and the slew, capacitance and fanout violations are recorded.
- Slew, capacitance and fanout are repaired if any limit is broken, setup if
  some scene has less than the route stage's 10 ps margin, and hold if some
  scene has less than its 5 ps margin. At the top, function mode is held to
  the engines' port budgets during repair, as at routing. Ends that hold
  repair leaves below zero get a buffer each in front of their pin.
- Only new, resized and moved cells are legalised, with every other cell
  locked. The wires of every net on those cells are destroyed, global routing
  is closed incrementally, and the detailed router wires the nets that have
  none. A route that leaves a violation or an antenna fault stops the stage.
- Fill goes back in. At the top the router runs once more if the fill differs
  from the routed layout's, since a decap's M1 can break spacing to a wire.
- The database, DEF and netlist are written before any extraction. The final
  wires are then extracted and every mode and corner is timed again.

The stage writes ``eco_changes.csv`` (one line per added, removed, resized or
moved cell, with masters and locations) and states in its log what it
changed, or ``ECO: no change``, followed by the worst slack of each mode and
corner before and after. It fails if a mode or corner ends below zero and
worse than on the routed layout, or if a slew, capacitance or fanout
violation is added.

Hold repair also pads ends that meet the margin narrowly. A first version of
the stage called every repair unconditionally, and on the partition, where no
end missed a margin, it added 849 buffers and resized 183 cells, rerouted
2,083 nets and left the worst hold slack at 7.8 ps. Each repair now runs only
where it is needed.

Current layouts
---------------

On the layouts of this branch (partition rebuilt from its synthesis, top from
scratch, both at the default 8 threads) nothing needs repair at either level:

::

   engine eco: 25 s
   ECO: repaired nothing, every mode and corner within its margins
   ECO: no change
   ECO (func, SS): setup WNS 39.1 -> 39.1 ps, hold WNS 28.8 -> 28.8 ps
   ECO (func, FF): setup WNS 230.3 -> 230.3 ps, hold WNS 7.8 -> 7.8 ps
   ECO (shift, SS): setup WNS 9039.1 -> 9039.1 ps, hold WNS 28.8 -> 28.8 ps
   ECO (shift, FF): setup WNS 9230.3 -> 9230.3 ps, hold WNS 7.8 -> 7.8 ps
   ECO: slew, capacitance and fanout violations 0, 0, 0 -> 0, 0, 0

   cluster eco: 20 s
   ECO: repaired nothing, every mode and corner within its margins
   ECO: no change
   ECO (func, SS): setup WNS 65.0 -> 64.9 ps, hold WNS 41.1 -> 41.2 ps
   ECO (func, FF): setup WNS 284.8 -> 284.8 ps, hold WNS 13.3 -> 13.3 ps
   ECO (shift, SS): setup WNS 5510.3 -> 5510.2 ps, hold WNS 41.1 -> 41.2 ps
   ECO (shift, FF): setup WNS 5748.1 -> 5748.1 ps, hold WNS 13.3 -> 13.3 ps
   ECO: slew, capacitance and fanout violations 0, 0, 0 -> 0, 0, 0

The fill that goes back in is the same as the route stage's, so nothing is
routed, and at both levels the final DEF is byte for byte the route stage's.
The small moves at the top come from extraction, which prices the nets far
from the worst slack quickly. The stage's slacks differ a little from those
of the routed reports and of sign-off, which time one corner a session (at
the top 64.4 ps of setup at SS in function mode in the report, against
65.0 ps here).

The stage takes 25 s on the partition and 20 s on the top, where the route
stages take 17 s and 28 s. Sign-off's slack and electrical checks on the
final layouts (``signoff run --only slack,electrical -j 4``, the top with the
partition's routed views) pass at both levels with the figures of the last
clean sign-off:

=========  ===========  ==========  ==========  ===================
Level      Setup (SS)   Hold        Electrical  Run time
=========  ===========  ==========  ==========  ===================
Partition  +50.1 ps     +8.1 ps     13 of 13    3 min 53 s
Top        +69.4 ps     +13.0 ps    13 of 13    1 min 45 s
=========  ===========  ==========  ==========  ===================

Sign-off extracts the wires afresh and reads 11 ps more setup slack on the
partition than the stage's own extraction, which therefore errs on the safe
side.

Forced repairs
--------------

To see the path that changes the layout, we ran the same scripts on the same
routed databases with a tighter hold margin (scratch runs, not part of the
flow):

==========================  ====================  ====================  ==============================
Figure                      Partition, 10 ps      Top, 15 ps            Partition, ends under 8 ps
                            hold margin           hold margin           padded by hand
==========================  ====================  ====================  ==============================
Ends under the margin       2                     5                     1
Cells added                 955                   402                   1
Cells resized               261                   56                    0
Cells moved                 1                     0                     0
Nets rerouted               2,452                 1,067                 2
Route violations            0                     0                     0
Hold, FF, before / after    +7.8 / +10.0 ps       +13.3 / +17.1 ps      +7.8 / +9.3 ps
Setup, SS, before / after   +39.1 / +38.9 ps      +65.0 / +64.4 ps      +39.1 / +39.1 ps
==========================  ====================  ====================  ==============================

The top's run took 38 s. Both modes moved together at every corner, and hold
repair again padded far more ends than missed the margin.

Not checked
-----------

- The retry on a pin without an access point (DRT-1231) has not been met, so
  the way its message is read has not been seen to work.
- The failure on a worse slack was seen once on made-up figures, by calling
  the summary alone: a hold slack going from +7.8 to -1.2 ps and one added
  capacitance violation each stopped it with exit 1. No real layout has
  failed it.
- A shift-only miss has not occurred, so a repair that serves shift alone has
  not been seen.
- A rebuild of the partition from the same synthesis in another working build
  stopped at global routing with 2 tracks of overflow, where ours left none.
  We did not find why.
