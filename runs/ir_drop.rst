Top IR drop: diagnosis and attempts
===================================

The whole ``make signoff`` of commit d764b12 (the layouts of c5d7dbc, rebuilt
from a clean clone) passed the partition and left the top open on its static
IR drop alone::

   fail drop/VDD: 2.38 % (at most 2.25), 16.65 mV at u_engine2 (238.687, 422.483)
   fail drop/VSS: 2.95 % (at most 2.25), 20.68 mV at u_engine0 (50.906, 173.198)

We read that run's own files before changing anything: the partition's power
report (``build/signoff/ldpc_engine/power/instances.tsv`` and the figures of
its ``report.json``) and the top's ``ir/VDD`` and ``ir/VSS`` voltage and
current files. ``scripts/power_classes.py`` and ``scripts/ir_path.py`` make the
tables below from them.

Where the partition's power goes
--------------------------------

Sign-off's power check gives each placement 76.43 mW. Of that, 58.93 mW is
the sum of the instance table, and 17.50 mW is the specification's macro
power, which the limits add to the ten memories on top of their Liberty.

=================  =======  ==========  ==========  ========  =====
Class              Cells    Dynamic mW  Leakage mW  Total mW  Share
=================  =======  ==========  ==========  ========  =====
Memories, Liberty  10       45.79       1.289       47.08     61.6%
Memories, added    10                               17.50     22.9%
Sequential         12,133   5.94        0.005       5.94      7.8%
Combinational      30,056   3.45        0.008       3.46      4.5%
Clock tree, gates  338      2.16        0.022       2.18      2.9%
Hold buffers       4,975    0.26        0.001       0.26      0.3%
Total                                   1.324       76.43
=================  =======  ==========  ==========  ========  =====

The seven posterior memories draw 5.5 mW each from their Liberty, nearly all
of it internal power at the clock pin, which toggles every cycle. Memories
are 84.5% of the partition's power and logic 15.5%. Leakage is 1.7%, and the
hold buffers 0.3%, so no recovery inside the partition's logic could lower
its current by more than a few percent. The memory clocks are part of the
frozen RTL.

How the partition's current enters the top
------------------------------------------

The top's run lists each engine as one instance, at the centre of its
outline (u_engine2 at 238.687, 422.483 on VDD). The current file shows where
that instance draws: at one node on each M6 pin of the net, all at the same x
near the centre (x = 236.736 in u_engine2 for VDD), and nowhere else. Each
such node takes about 5 mA. It is fed from both sides along the 0.288 um wide
M6 pin, from the top's M7 straps, which cross the pins every 10.8 um per net.
In the layout, the partition's 47,500 cells and ten memories draw over the
whole outline, and the top's M7 joins its 44 M6 pins at 1,584 vias on VDD and
1,760 on VSS.

Where the drop lies
-------------------

``scripts/ir_path.py`` finds, from the node, the path to a feed point whose
sum of current times resistance is least. The resistances are the run's own
per-layer figures and each via array's cut count from the routed DEF. On a
path on which the voltage only rises, that sum is the node's drop, and it
matched the run's figure to 0.1 mV on VDD and 0.2 mV on VSS.

VDD, u_engine2, M6 node at (236.736, 424.905)::

   path: 12 elements from ('M9', 247.08, 426.755), 16.64 mV in all
     M6     15.36 mV
     M7      0.77 mV
     V6      0.36 mV
     V7      0.13 mV
   within 20 um of the start: 16.64 mV of 16.64 mV
   branches at the start:
     M6  to M6 (235.98, 424.905): 4.892 mA, 0.998 ohm, 4.880 mV
     M6  to M6 (246.78, 424.905): 1.159 mA, 13.253 ohm, 15.360 mV

VSS, u_engine0, M6 node at (52.92, 175.497)::

   path: 221 elements from ('M9', 142.08, 226.755), 20.52 mV in all
     M6     11.11 mV
     M7      8.73 mV
     M8      0.49 mV
   within 20 um of the start: 10.03 mV of 20.52 mV
   branches at the start:
     M6  to M6 (57.78, 175.497): 1.024 mA, 6.412 ohm, 6.566 mV
     M6  to M6 (46.98, 175.497): 0.859 mA, 7.838 ohm, 6.735 mV

On VDD the whole 16.6 mV lies within 11 um of the node, whose nearest VDD
bump stands 10 um away, so none of it is lateral drop in M8 and M9. Nearly
all of it is the M6 pin between the node and the top's nearest M7 straps
(0.76 um and 10 um away). On VSS, 6.6 mV, a third, lies in the last 5 um of
M6 pin on either side of the node, and half lies within 20 um. The rest is
spread over M7 and the M8 and M9 straps towards a bump 100 um away.

The top's figure is therefore set by how the run draws each engine, at one x
of its pins, more than by the top's straps: the pins were sized to carry the
partition's current a few microns each, to the nearest top strap, not 110 mA
along their length to one column.

The flat check
--------------

``make flat-ir`` (run record *Both levels: flat static IR drop*) draws every
cell and memory where it stands, over both levels' grids, and read 6.58% on
VDD and 4.98% on VSS for the same layouts, against 3%. Its partition part was
3.3% at the posterior memories on each engine's outer edge, which the top's
M7 fed from one side, and its top part 3.7 to 4.0% at the engine corners
farthest from the bumps. So the layout misses as well, not only the model,
and the end that leaves ir as a tool item is not open.

Attempts
--------

Each attempt was judged by sign-off's power and ir checks on the top
(``signoff run ... --only power,ir``) with a whole sign-off run of the same
partition layout under build/signoff/ldpc_engine, since a top run without it
draws no current in the engines (run record *Both levels: whole sign-off from
a clean checkout*), and by ``make flat-ir``.

1. M7 over the engines (commits 9474a27 and ac1d6fe). The diagnosis puts
   the drop in the partition's M6 pins between the top's M7 straps, which
   crossed them every 10.8 um per net with 0.544 um straps. Over the engines,
   where no signal of the top runs on M7 (27 um of M7 signal wire there, of
   97.6 mm in the top), the engines' grid first laid M7 straps 1.6 um wide of
   both nets at the partition's 5.4 um M6 pitch, joined to every M6 pin they
   cross and to M8. A first try whose last strap overhung the pin edge left
   190 router violations (Lef58EolKeepOut on M6 beside the engine pins), so
   the straps stop short of it. Sign-off's drop fell from 2.38% to 1.51% on
   VDD and from 2.95% to 1.64% on VSS, and the flat drop from 6.58% to 4.03%
   and from 4.98% to 4.12%. Those runs checked power and ir alone, and the
   DRC seeds of the release layout then failed every sample on
   ``M7.W.2 : Max. horizontal width of M7 : 640nm``, 146 to 149 markers in
   each, all on these straps. The deck also forbids widths that are even
   multiples of 32 nm, so the straps became 0.608 um, the widest allowed,
   with the nets in turn every 1.08 um: the same share of M7 for each net,
   and every M6 pin joined every 2.16 um. Spliced into the routed top, that
   grid read 3.95% on VDD and 3.86% on VSS in the flat check. The release
   run's figures are in the table below.

2. Wide M7 over the whole die. The same 1.6 um straps over the spine and
   the channels, in place of the 0.544 um ones, were tried by the flat check
   on the grid of a power stage spliced into the routed top, and read 3.87% on
   VDD and 4.07% on VSS, 0.16 and 0.05 points better than over the engines
   alone. It would take 59% of the spine's M7 tracks, where the top routes its
   M7 signals, for too little, so it was not built further and has no sign-off
   run (its straps also break M7.W.2).

3. Fewer hold buffers. The top's hold buffers went from 5,747 to 1,216 and
   the partition's from 4,975 to about 3,300 to 3,700, depending on the
   placement draw (run records *Top hold buffers at their
   cause* and *Engine partition: pin-edge congestion and hold repair without
   padding*). Sign-off's power check gives the partition 76.35 mW for 76.43
   before, and the top's own cells 17.88 mW for 17.89. The flat drop of the
   top with 1,216 hold buffers equalled that with 5,747 to 0.01 mV, as the
   power breakdown foretold.

Recovering power inside the partition was not tried, because the breakdown
shows no waste that a layout change could remove: 84.5% of its power is the
memories', and hold buffers, leakage and the clock tree together are 4.9%.

======================================  =============  =============  =============  =============
Layout                                  Sign-off VDD   Sign-off VSS   Flat VDD       Flat VSS
======================================  =============  =============  =============  =============
c5d7dbc (d764b12 rebuilt)               2.38%          2.95%          6.58%          4.98%
Fewer top hold buffers (02b226c)        --             --             6.58%          4.98%
1.6 um M7 over the engines (9474a27)    1.51%          1.64%          4.03%          4.12%
0.608 um M7 over the engines (spliced)  --             --             3.95%          3.86%
Wide M7 over the whole die (spliced)    --             --             3.87%          4.07%
======================================  =============  =============  =============  =============

The flat check still misses 3%. At its worst instances, the posterior
memories on the engines' outer edges, the top's part is 2.85% on VDD and
3.04% on VSS by itself. Those memories stand 80 to 100 um from the nearest
bump of each net, on a 100 um array whose nets alternate in both directions;
M8 and M9 take the kit's widest straps at their closest spacing, and M7 over
the engines is as wide as its spacing allows. The partition's part there is
1.30% and 1.46%, against 0.75%. We list the check in signoff/pending with
these figures. Sign-off's ir check of each level passes, and the difference
between the two is the model of the hardened partition described above: the
top's run draws each engine at the column of its M6 pins' centre nodes, and
the partition's own run feeds its M6 pins everywhere.
