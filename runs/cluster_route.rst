Cluster top: clock tree, routing and GDS
========================================

The first runs of ``ldpc_cluster`` through the clock tree, global and detailed
routing, fill and GDS, on the committed RTL (commit c267c96, whose core reset
leaves the synchronizer through a register after its last stage) and the views
and GDS of the routed engine partition (``CLUSTER_ENGINE_VIEW=routed``). The
engine's SS view gives its own clock tree as 191 ps (``max_clock_tree_path`` at
the sharpest edge).

Results
-------

Figures are for function mode, from the flow's own reports: estimated wires up
to global routing, and parasitics extracted from the routed layout after it.
Sign-off's run on the same layout follows in the last column.

================  =========  ==========  ==========  =========  ===============
Figure            Placed     Clock tree  Global      Routed     Sign-off
                                         route
================  =========  ==========  ==========  =========  ===============
Setup WNS (SS)    +127.4 ps  +52.1 ps    +57.2 ps    +74.4 ps   +76.0 ps
Setup TNS (SS)    0          0           0           0          0
Hold WNS (SS)     ideal      +29.4 ps    +16.7 ps    +40.0 ps   +39.3 ps
Hold WNS (FF)     ideal      +5.7 ps     -2.1 ps     +13.9 ps   +13.6 ps
Overflow          0                      0
Router markers                                       0          0
Cells             19,514                             23,658     23,658
================  =========  ==========  ==========  =========  ===============

The FF hold miss at global route is on estimated wires, and the repair on the
routed wires mends it. Shift mode meets setup by 5.7 ns, and hold by the same
margins as function mode. The die is 296.352 x 543.510 um, utilisation is
67.5% (cells, taps and the six macros over the core), and 0.7% of the cells are
SLVT. The stages take about 20 s each, and detailed routing with its repair
about a minute.

Clock tree
----------

The flow places the trunk and the H itself. The clock leaves the northwest pin
on an M6 wire along the die's north edge, above ``u_engine1``, where no cell
fits, to a first buffer at the top of the spine, and runs down the spine to the
root at the channel. Two arms of one buffer each reach the height of the engine
pins, where a BUFx24 tap beside each pin drives it. Each region (north spine,
south spine and the south strip, reached by one more buffer) has a tap for its
registers and one for its clock gates, and the tree builder adds the trees below
the taps. Trunk buffers stand 150 um apart: on M5 at SS that spacing reached the
H nodes in 286 ps, against 348 ps at 60 um.

Branches are then padded with delay buffers to the latest one, the engines
counted with their own 191 ps. Padding each clock gate apart was needed because
the builder leaves gated branches up to 190 ps later than the registers beside
them. After routing, at SS:

=========================  =======================================
Point                      Late arrival
=========================  =======================================
Engine clock pins          324 to 333 ps (port registers +191 ps)
clk registers              484 to 525 ps (median 512 ps)
axi_clk registers          508 to 512 ps
Divider register           193 ps, at the root by design
Link stations              498 to 525 ps
Configuration stations     484 to 524 ps
=========================  =======================================

Each link station lies within 20 ps of the port registers of the engines it
talks to. Configuration station 1 has registers 32 ps ahead of
``u_engine1``'s. These arrivals are from the run before the shift-clock change
below, which moved the registers by 3 ps at most (480 to 523 ps in both modes).
Sign-off reads a latency of 484 ps, a clock-pin slew of 44 ps at TT and port
registers within 16 ps of their mean. Its skew figure of 315 ps counts the
divider register, and the other registers span 43 ps.

In shift the AXI domain takes clk at the mux's test input, straight from the
divider's tap, and so arrived about 100 ps ahead of the core registers: flat
timing read 119 ps of skew in shift mode at SS. Six delay buffers at the test
input now stand for the way through the divider, and the AXI registers arrive
at 507 to 512 ps in both modes.

The divider, its output inverter, the clock buffer and the clock mux start at
the root. The way from the divider to the mux sets the latest branch, so its
cells are LVT and one size up, which took the AXI branch from 644 to 585 ps on
estimated wires.

Hold
----

The engine's first view came from its placement, with no tree, and a pattern
that read the first figure of a table as a scalar took the routed view's tree as
1 ps. With the engine pins balanced against the top's registers, the engine's
port registers came 191 ps late, and the routed top had 40,585 cells. Counting
the engine's tree brought it to 30,140, nearly all of the difference hold
buffers.

The routed top had 4,918 hold buffers on the committed RTL before the
shift-clock change, against the plan's 3,000 (5,801 on the RTL before the reset
change). In that earlier run the
largest groups ended on station 0's data inputs (570 chains), station 2's (403)
and the AXI registers (337). Branches are balanced at SS and differ by more at
FF, where hold is checked. Shift mode gets a hold pass of its own in every
stage, because in shift the AXI registers take clk through the mux ahead of the
core registers.

Routing
-------

The first global route with hold repair overflowed by 7 on the lane in front of
the input buffer, whose 768 pins face east::

   Total          9979733       1039757           10.42%             3 /  0 /  7
   [INFO GRT-9011] Tightest area (95.8, 17.1) (98.0, 19.4) um: 107% of what
   detailed routing can fill

Widening that lane from 20 to 30 um gave an overflow of 0. Detailed routing
then closes with no marker, and sign-off's router check, opens, shorts and the
M7 top layer pass. Repair runs once more on extracted wires in both modes, and
decap and filler cells fill every row after it, with a last detailed route.

The GDS takes the kit's cell layouts and the engine's GDS once for all four
instances, and the memories stay empty. Sign-off's DRC passes on 330 of the
die's 1,650 windows (232,227 markers lie in the 15 rules that stock blocks also
break), and its LVS traces every pin and port, the engines' to their pins.

Two flow faults were found on the way. Hand-built clock nets that shared their
driver's instance name lost their parasitics in sign-off's netlist, and now end
in ``_out``. The first GDS folded the engine's copies of kit cells into the
top's and lost their instances, so the engine no longer matched its own GDS.
Each cell layout now keeps its own hierarchy, sharing only kit cells, and the
engine cell draws exactly the shapes of the engine's GDS.

Power and IR drop
-----------------

A partial run, with the engines' power as their Liberty states it, gave 17.7 mW
and a static drop of 0.49%. The whole run counts each engine with its own run's
power: 323.2 mW for the cluster, 316.2 mW of it in the macros, and a drop of
1.47% on VDD and 1.33% on VSS, worst at the engines, against the top's 2.25%
share.

Whole sign-off run
------------------

Once the engine's whole run had passed on the same GDS and RTL, the whole run of
the top (``make cluster-signoff``, here with ``--record``) gave::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ldpc_cluster: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

It took 64 minutes on four cores, most of it in DRC and mutants, and counts
161,271 cells over both levels. The run after the shift-clock change passed in
the same way in 60 minutes, with the figures of the table above (DRC 0 judged
markers, 232,545 in the stock rules).

Not checked
-----------

- Timing uses the engine's views, not flat timing across both levels.
- The IR drop is fed over all the M9 supply pins, not from the bump array of
  the specification.
- DRC ran on 330 of the 1,650 windows that sign-off draws.
