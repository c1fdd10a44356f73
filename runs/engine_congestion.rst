Engine partition: pin-edge congestion and hold repair without padding
======================================================================

The partition's global route stage stops on any overflow, and about one
placement draw in three stopped with 1 or 2 tracks over at the edge of the
spine-side memories. Its hold repair also inserted 4,975 buffers, many of
them on ends that already met the 5 ps margin. Both were fixed on the
103.68 x 238.14 um outline, with the tenth of the tracks kept back at global
routing as before.

Placement draws
---------------

Global placement does not give the same result twice from the same inputs,
and ``global_placement -random_seed N`` gives further draws. For this work
the seed was set in a copy of ``flow/engine/place.tcl`` that was never
committed, and each draw ran from synthesis to global route in a build
folder of its own. The default seed is 1.

Cause
-----

Of six draws of commit 052f9d1, seeds 3 and 6 stopped with 2 tracks over,
both at the lower pin corner of the check-message memory ``u_low``::

    violation type: Vertical congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (53.5800, 49.0200) - (54.1500, 49.5900) on Layer -

We wrote the route guides of the failing draws, counted the wires over each
gcell edge and listed the nets through the overflowing ones. They are the
read data of ``u_low`` and the write data that reaches its pins from below:

- ``rd_out[35]`` runs from its pin at (54.02, 51.42) to its hand-off mux at
  (71.47, 46.86), below the memory.
- ``wd_in[0]`` runs from an inverter at (55.64, 47.12) up to its pin at
  (54.02, 69.23).

Every pin of the spine-side memories is on M4 on their west edge, facing the
lanes, and the 256 read bits of each check-message memory take the lowest
18.4 um of that edge. Their data goes east, to the hand-off registers at the
spine edge. Each read wire leaves its pin westward and turns, then either
crosses back over the memory on M6 or runs down the edge and around the
corner next to the read pins to the muxes below. M6 over the memories is
full on every draw (the tightest area of 116% to 119% that the router reports
lies over the memories on most draws), so the turns at the pin edge and at that corner take the slack
that is left. The cells in front of the edge use the lower layers there: the
write drivers, the muxes and the hold buffers of the write data (about 900
of them in front of ``u_high`` in the clock tree database of seed 3). Whether
a corner edge ends 1 or 2 tracks over then depends on the draw. ``u_high``
reads at its lower corner too, which lies at the top of the pocket in front
of the record memory.

Fix
---

Placement keeps to 30% density in partial blockages set in the floorplan
stage:

- a band 6.48 um wide beyond the 2.16 um halo along the pin edge of each of
  the three spine-side memories;
- an area 8.64 um high in front of the corner next to the read pins of
  each check-message memory, found from the pins, reaching from the band's
  west side to 8.64 um past the halo's edge.

A blockage may cover no tap or row-end cap, so each area stops short of
them. The five areas cover about 1,190 um2 of rows, and the global
placement density stays at 0.62.

Attempts
--------

The hold repair without padding (below) changes the netlist at the pin
edges, so the later attempts were drawn with it.

==============================  =======  ===========  =====  ======  =====================================================
Variant                         Commit   Hold repair  Draws  Passed  Overflow of the failed draws
==============================  =======  ===========  =====  ======  =====================================================
None                            052f9d1  pads         6      4       seeds 3, 6: 2 tracks, ``u_low`` read corner
Keep-out band of 2.16 um        --       pads         3      0       seeds 3, 4, 6: 1 track, same corner
Band 4.32 um at 50%             cbfddd7  pads         8      8
Band 4.32 um at 50%             --       no padding   3      2       seed 1: 1 track, M6 into ``u_high`` at its read pins
Same, ``u_high`` mirrored (MX)  --       no padding   3      2       seed 1: 1 track
Band 6.48 um at 30%             --       no padding   8      7       seed 4: 1 track, ``u_low`` read corner
Band, areas at outer corners    bc6562b  no padding   6      4       seed 4: 1 track, ``u_high`` read corner, second route
                                                                     seed 6: 1 track, ``u_low`` read corner
Band, areas at read corners     03d810c  no padding   13     13
==============================  =======  ===========  =====  ======  =====================================================

The areas at the outer corners had passed 8 of 8 draws in an earlier form
that reached 0.9 um further east, and then failed 2 of 6 as committed, so a
batch of eight does not prove a cure. The upper memory's area had been put
at its upper corner, where its address pins are, and not at its read corner.

Draws of commit 03d810c, from the global route stage's log (seed 1 is also
the default build). Overflow is that of the first route and of the second,
incremental one after repair, and both must be 0. Rounds are the reroute
rounds that the first route needed after its rip-up. Tightest is the
router's densest area of 2.3 um, as a share of what detailed routing can
fill. Hold buffers are those that the clock tree and global route stages
inserted.

====  ========  ========  =========  ========  ========  ======  ============
Seed  Overflow  Tightest  Setup, SS  Hold, SS  Hold, FF  Rounds  Hold buffers
====  ========  ========  =========  ========  ========  ======  ============
1     0, 0      118%      +54.2      +20.7     +5.2      6       1,835 + 256
2     0, 0      117%      +64.6      +16.6     +5.1      11      2,309 + 321
3     0, 0      118%      +49.4      +23.1     +5.2      18      2,019 + 249
4     0, 0      119%      +33.0      +24.5     +5.2      7       3,017 + 296
5     0, 0      117%      +45.3      +24.2     +5.2      8       2,190 + 194
6     0, 0      118%      +34.3      +13.8     +5.2      10      1,968 + 241
7     0, 0      118%      +35.4      +17.5     +5.2      14      1,693 + 208
8     0, 0      118%      +44.1      +13.8     +5.2      7       1,747 + 233
9     0, 0      117%      +57.4      +20.0     +5.0      6       1,989 + 253
10    0, 0      118%      +34.8      +23.8     +5.2      5       1,841 + 251
11    0, 0      119%      +44.7      +19.6     +5.2      8       2,304 + 245
12    0, 0      117%      +38.5      +21.6     +5.2      4       2,642 + 255
13    0, 0      116%      +65.8      +24.7     +5.2      10      1,840 + 336
====  ========  ========  =========  ========  ========  ======  ============

Slacks are in ps. The six baseline draws needed 9 to 21 rounds and left 2
tracks on two of them. The same seed does not always give the same draw: a
rebuild of commit b64d2e9, whose settings differ from 03d810c only in a
comment, gave another draw of seed 1. It routed too, with 2,450 hold
buffers, 53.1% utilisation and +31.7 ps setup and +5.1 ps hold in the route
report, and sign-off's slack check read +47.4 ps setup and +3.5 ps hold.

Hold repair without padding
---------------------------

The partition's clock tree and global route stages repaired hold with
``repair_timing -hold -hold_margin 5``, and the route stage with the routed
repair that the top shares. The layout tool also pads ends that meet the
margin narrowly, for crosstalk and variation that no limit asks for. On the
layout of 052f9d1 the routed repair started from a worst hold slack of
+4.97 ps, found that one end under the margin and inserted 854 buffers::

    Found 1 endpoints with hold violations.
    Inserted 854 hold buffers.

The global route stage likewise inserted 1,101 buffers with its worst end at
-0.4 ps. The clock tree stage has real misses (980 ends, worst -36.4 ps at
``link_data[68]``), but padded there too.

The partition's stages now source hooks of their own, which repair only the
ends under the 5 ps margin (tools/README.rst). They stamp the partition's
stages alone. The top keeps its own hooks as they were, so its route stage
still pads.

Results
-------

Figures are from the route stage's own reports on extracted wires
(``build/engine/final/func``), the routed netlist and the stage logs. Power
is from ``signoff run signoff/ldpc_engine.toml --only power -j 4`` and the
slack from ``--only slack,electrical,placement``, each on the layout of its
column. The sign-off slack of 052f9d1 is that of the whole run of c5d7dbc,
whose partition flow and layout figures are the same (run record *Both
levels: whole sign-off from a clean checkout*).

=================================  ===========  ===========  =============
Figure                             052f9d1      cbfddd7      03d810c
=================================  ===========  ===========  =============
Pin-edge areas                     none         band         band, corners
Hold repair                        pads         pads         no padding
Hold buffers, routed               4,975        3,549        2,162
Added at clock tree                2,996        3,105        1,835
Added at global route              1,125        448          256
Added at route                     854          0            69
Cells, routed (no fill or taps)    47,502       45,428       44,481
Cell area, routed                  7,730 um2    7,561 um2    7,461 um2
Utilisation, routed                54.0%        53.3%        52.9%
Global route overflow              0            0            0
Setup WNS, SS, route report        +39.1        +36.6        +55.1
Hold WNS, FF and SS, route report  +7.8, +28.8  +5.6, +20.3  +4.9, +20.1
Setup and hold, sign-off slack     +50.1, +8.1  not run      +63.2, +2.0
Power, sign-off                    76.43 mW     not run      76.35 mW
=================================  ===========  ===========  =============

Slacks are in ps, setup at SS and hold at FF unless stated. The buffers per
stage are those that each stage reports inserting. All three columns are the
default draw, seed 1, of their flow.

The partition draws 0.07 mW less. Of its 76.4 mW, 64.6 mW is the
memories' stated power, and the combinational share that the hold buffers
belong to fell from 3.34 to 3.21 mW, while the clock share rose from 2.56 to
2.62 mW with the new tree. The top's IR drop gains next to nothing from it.
The sign-off checks passed::

    PASS  placement    4 of 4 items passed, 25 s
    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 213 s
    figures: ... cell_area_um2=7460.6 period_ns=1 setup_slack_ns=0.063227 hold_slack_ns=0.002048
    PASS  power        3 of 3 items passed, 293 s
    figures: power_mw=76.354

What remains open
-----------------

- Hold at FF reads +2.0 ps at sign-off, on a scan step inside the lanes
  (``u_lanes.g_lane[29].u_lane.q_delayed[0][3]`` to
  ``u_lanes.g_lane[5].u_lane.min_index[2]/SI``), where the route stage's own
  report gives +4.9 ps. The padding had kept sign-off at +8.1 ps. Hold
  inside the partition reads 4 to 6 ps worse in flat timing, so flat hold
  may now miss by a few ps. The cause of the 3 ps between the layout's
  extraction and sign-off's was not looked for, and the 5 ps margin was
  kept. A layout of the band alone with the same repair read +2.9 ps
  (``link_data[490]`` to ``u_records.sign_stage[490]``).
- The routed utilisation is 52.9% against the specified 54%, because the
  outline was sized with the padding in it. The die size was kept.
- The top was not rebuilt on the new partition, and flat timing, the port
  table and the top's hold were not run. Its route stage still pads hold.
- M6 over the spine-side memories stays full on every draw. The areas make
  room for the turns at the pin edge, not for more wires over the memories.
- Only the power, slack, electrical and placement checks of sign-off were
  run on the new layout. DRC, LVS, IR drop, equivalence and the CI flow
  were not run.
