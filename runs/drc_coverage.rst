Engine partition: DRC sample with further seeds
================================================

Sign-off's drc check runs the kit's deck on a sample of the die's 10 um
windows, 53 of the partition's 264 and 319 of the top's 1,595, and each
``--seed`` draws another sample. We ran five seeds on the routed partition
that commit d764b12 builds (GDS sha256 6cfde99dd692f870), with
``make drc-coverage LEVEL=engine SEEDS="1 2 3 4 5"``. Seeds 1 to 3 ran side by
side, then seeds 4 and 5, each with ``-j 4`` on the shared machine.

Every run passed, with no judged marker. The markers that the runs found lie
in the rules that stock blocks break too, which sign-off does not judge.

=======  =========  ============  ==============  ==============  ===============
Seed     Windows    New windows   Checked so far  Stock markers   drc check time
=======  =========  ============  ==============  ==============  ===============
1        53         53            53 (20.1%)      24,096          1,265 s
2        53         37            90 (34.1%)      23,800          1,262 s
3        53         28            118 (44.7%)     24,725          1,257 s
4        53         20            138 (52.3%)     24,209          841 s
5        53         14            152 (57.6%)     23,676          856 s
=======  =========  ============  ==============  ==============  ===============

The union holds 67,324 distinct stock markers in 12 rules, the largest being
V4.M5.AUX.2 (18,270), V5.M6.AUX.2 (17,160), LIG.S.4-5 (9,746) and M1.S.2
(9,735).

Coverage
--------

Each run's window layouts are placed on the die's grid (11 x 24 windows of
9.43 x 9.92 um) by the area of the shapes that they hold, since a window's
layout carries every cell and wire that touches it, whole. The five samples
overlap more than independent draws over all 264 windows would (178 expected),
so later seeds add less. The 112 windows left unchecked lie mostly over the
posterior column on the west edge and over the check-message macros, and
along the north and south edges. The memories have no layout, so a window over
one holds little but the wires and straps that cross it. Whether later seeds
reach these windows at the rate of the others was not measured.

A window layout that cannot be placed, a window count that differs from the
run's report, or a run on another GDS stops the coverage script. Each of the
last two was seen to stop it once.

Time
----

A seed takes 14 to 21 minutes on the partition with two or three seeds side by
side at ``-j 4``, and the script adds about a minute for five runs. The top's
seeds were not run. In the whole sign-off run of commit c5d7dbc (run record
*Both levels: whole sign-off from a clean checkout*) the top's drc check took
4,082 s against the partition's 1,507 s, 2.7 times as long, so a seed of the
top is estimated at 40 to 60 minutes. At the partition's rate of new windows,
more than half of the top's windows needs five seeds besides sign-off's own,
two rounds of three side by side, about two hours.

Not checked
-----------

- The 112 partition windows that no seed drew.
- The top, and the final layouts of both levels, which come later.
- The inside of the memories, which the deck takes as black boxes.
