Runs
====

One row per run that decided something. Setup is at SS and hold at FF unless a
row says otherwise, both with 5% OCV and 30 ps of setup uncertainty. Figures
that time through the memories rest on their typical-only views and are
estimates. A row over several placement seeds gives the worst figure among
them. The record named in each row gives the cause, the fix and the report
lines.

Partition (ldpc_engine)
-----------------------

=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================
Run                                      Stage           WNS (ps)   TNS (ps)  Hold (ps)       Overflow  DRC    Area (cells, util.)     Record
=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================
First placement, stand-in schedule       placement       -37.7      -112.8    not timed       not run   --     --                      engine_first_placement.rst
Full RTL, repair after placement         placement       +41.8      0         +21.9 (ideal)   0 (est.)  --     7,163 um2, 50.1%        engine_first_placement.rst
Clock tree, SLVT tree, memory branch     clock tree      +35.6      0         +7.2            --        --     7,529 um2, 51.5%        engine_clock_tree.rst
Tenth of tracks kept back                global route    +49.9      0         +9.2            0         --     --                      engine_routed.rst
Detailed route, constraints re-read      route           +50.3      0         +7.4            0         0      7,699 um2, 52.2%        engine_routed.rst
Whole sign-off, SIGNOFF PASS             sign-off        +57.8      0         +6.6            0         0      7,699 um2, 52.2%        signoff_engine.txt
Revised port budgets, 106.92 um          global route    +62.8      0         +8.7            0         --     --                      port_rebudget.rst
103.68 um outline (d353831)              global route    +36.7      0         +5.6            0         --     --                      engine_outline.rst
103.68 um outline (d353831)              route           --         --        --              0         0      7,730 um2, 54.0%        engine_outline.rst
Whole sign-off, clean clone (8bdf796)    sign-off        +50.1      0         +8.1            0         0      7,730 um2, 54.0%        signoff_clean.rst
Whole sign-off, clean clone (c5d7dbc)    sign-off        +50.1      0         +8.1            0         0      7,730 um2, 54.0%        signoff_clean.rst
ECO stage, no change                     ECO             +39.1      0         +7.8            --        0      7,730 um2, 54.0%        eco_stage.rst
DRC seeds 1 to 5, 152 of 264 windows     sign-off drc    --         --        --              --        0      --                      drc_coverage.rst
Seeds 3 and 6 of 052f9d1                 global route    --         --        --              2         --     --                      engine_congestion.rst
Pin-edge band, 8 seeds (cbfddd7)         global route    +29.5      0         +6.9            0         --     --                      engine_congestion.rst
Pin-edge band (cbfddd7)                  route           +36.6      0         +5.6            0         0      7,561 um2, 53.3%        engine_congestion.rst
Read corners, no padding, 13 seeds       global route    +33.0      0         +5.0            0         --     --                      engine_congestion.rst
Read corners, no padding (03d810c)       route           +55.1      0         +4.9            0         0      7,461 um2, 52.9%        engine_congestion.rst
Read corners, no padding (03d810c)       sign-off slack  +63.2      0         +2.0            --        --     7,461 um2; 76.35 mW     engine_congestion.rst
Hold margin 10 ps (9eeb31c)              sign-off slack  +89.4      0         +5.6            --        --     3,679 hold buffers      signoff_release.rst
Release run (07cfc2c, fed7611)           sign-off        +40.4      0         +7.3            0         0      7,549 um2, 53.3%        signoff_release.rst
DRC seeds 2 to 7, release layout         sign-off drc    --         --        --              --        0      --                      signoff_release.rst
Closing run, clean clone (6cb6f21)       sign-off        +40.4      0         +7.3            0         0      7,549 um2, 53.3%        signoff_closing.rst
Release bars, closing layout (bfac8c4)   sign-off        +40.4      0         +7.3            0         0      7,549 um2, 53.3%        signoff_closing.rst
Spare groups, development build          ECO             +61.9      0         +10.2           0         0      420 spares              spare_cells.rst
Release 1.2 run (fdc08b4)                sign-off        +69.5      0         +6.9            0         0      7,699 um2, 53.9%        signoff_release_1_2.rst
DRC seeds 2 to 6, release 1.2 layout     sign-off drc    --         --        --              --        0      --                      signoff_release_1_2.rst
DRC seeds 2 to 10, release 1.2 layout    sign-off drc    --         --        --              --        0      191 of 264 windows      signoff_release_1_2.rst
Rebuild, own stage variables (a8338c8)   ECO             +31.6      0         +10.1           0         --     46,235 components       rebuild.rst
Release 1.3 run (9825744)                sign-off        +42.5      0         +7.5            0         0      7,697 um2, 53.9%        signoff_release_1_3.rst
Release bars, 1.3 layouts (27802ce)      sign-off        +42.5      0         +7.5            0         0      7,697 um2, 53.9%        signoff_release_1_3.rst
DRC seeds 2 to 10, release 1.3 layout    sign-off drc    --         --        --              --        0      191 of 264 windows      signoff_release_1_3.rst
Release 1.4 run (420711e)                sign-off        +42.5      0         +7.5            0         0      7,697 um2, 53.9%        signoff_release_1_4.rst
Release bars, 1.4 layout                 sign-off        +42.5      0         +7.5            0         0      7,697 um2, 53.9%        signoff_release_1_4.rst
=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================

Top (ldpc_cluster)
------------------

=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================
Run                                      Stage           WNS (ps)   TNS (ps)  Hold (ps)       Overflow  DRC    Area (top's cells)      Record
=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================
Engine as a box with budget arcs         placement       +5.6       0         +29.1 (ideal)   0         --     2,158 um2               cluster_placement.rst
Placed engine abstract                   placement       +96.4      0         +10.4 (ideal)   0         --     2,397.5 um2             cluster_placement.rst
Routed engine views                      placement       +71.5      0         ideal           0         --     20,941 cells            cluster_route.rst
Own trunk and H, padded branches         clock tree      +60.2      0         +26.2 (SS)      --        --     --                      cluster_route.rst
Routed engine views                      global route    +37.5      0         +12.3           0         --     --                      cluster_route.rst
Routed engine views                      route           +49.2      0         +6.6            0         0      25,637 cells            cluster_route.rst
Sign-off, layout and timing groups       sign-off        +66.3      0         +12.3           0         0      3,172.6 um2, 67.5%      cluster_route.rst
Revised budgets, repair not held         route           +68.8      0         +31.9 (SS)      0         0      23,344 cells            port_rebudget.rst
Repair held to the budgets (7881790)     route           +56.5      0         +27.6 (SS)      0         0      23,998 cells            port_rebudget.rst
Whole run, first bump feed (8d9d8bf)     sign-off        +57.9      0         +12.7           0         0      3,187.8 um2; IR 5.31%   signoff_clean.rst
Whole run, 2 um M8/M9 straps (8bdf796)   sign-off        +69.4      0         +13.0           0         0      3,270.9 um2; IR 3.78%   signoff_clean.rst
Whole run, centred bumps (c5d7dbc)       sign-off        +69.4      0         +13.0           0         0      3,270.9 um2; IR 2.95%   signoff_clean.rst
ECO stage, no change                     ECO             +64.9      0         +13.3           --        0      24,232 cells            eco_stage.rst
Early memories, hold budgets (99b6720)   route           +40.5      0         +7.9            0         0      22,543 cells            hold_at_cause.rst
Early memories, hold budgets (99b6720)   sign-off slack  +44.7      0         +7.9            --        --     --                      hold_at_cause.rst
No routed padding, node taps (fe520b0)   route           +30.6      0         +5.1            0         0      19,745 cells            hold_at_cause.rst
No routed padding, node taps (fe520b0)   sign-off slack  +32.3      0         +4.4            --        --     --                      hold_at_cause.rst
Release run (fed7611)                    sign-off        +42.1      0         +4.6            0         0      20,621 cells, 67.0%     signoff_release.rst
DRC seeds 2 to 5, release layout         sign-off drc    --         --        --              --        0      --                      signoff_release.rst
Closing run, clean clone (6cb6f21)       sign-off        +42.1      0         +4.6            0         0      20,621 cells, 67.0%     signoff_closing.rst
Spare groups, development build          ECO             +55.7      0         +5.2            0         0      1,062 spares            spare_cells.rst
Release 1.2 run (fdc08b4), OPEN equiv    sign-off        +65.9      0         +3.4            0         0      21,980 cells, 67.1%     signoff_release_1_2.rst
Release bars (fdc08b4), FAIL equiv       sign-off        +65.9      0         +3.4            0         0      21,980 cells, 67.1%     signoff_release_1_2.rst
DRC seeds 2 to 9, release 1.2 layout     sign-off drc    --         --        --              --        0      1,100 of 1,595 windows  signoff_release_1_2.rst
Rebuild, own stage variables (a8338c8)   ECO             +46.0      0         +5.2            0         --     31,218 components       rebuild.rst
Spare order on release 1.2's top         sign-off equiv  --         --        --              --        --     6 of 6 items            spare_order.rst
Release 1.3 run (9825744)                sign-off        +47.4      0         +4.2            0         0      22,171 cells, 67.1%     signoff_release_1_3.rst
Release bars, 1.3 layouts (27802ce)      sign-off        +47.4      0         +4.2            0         0      22,171 cells, 67.1%     signoff_release_1_3.rst
DRC seeds 2 to 9, release 1.3 layout     sign-off drc    --         --        --              --        0      1,104 of 1,595 windows  signoff_release_1_3.rst
First 1.4 layout, builder's AXI tree     sign-off        +36.2      0         +4.9            0         0      22,285 cells, 67.1%     signoff_release_1_4.rst
Release 1.4 run (420711e)                sign-off        +73.7      0         +5.0            0         0      21,541 cells, 67.1%     signoff_release_1_4.rst
DRC seeds 2 and 3, release 1.4 layout    sign-off drc    --         --        --              --        0      627 of 1,595 windows    signoff_release_1_4.rst
Release bars, closing layout (bfac8c4)   sign-off        +42.1      0         +4.6            0         0      20,621 cells, 67.0%     signoff_closing.rst
=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================

ECO'd top (ldpc_cluster_eco, release 1.1)
-----------------------------------------

The ECO stage's figures are from its own timing on extracted wires, function
mode, against the start layout's +40.8 ps setup and +5.5 ps hold.

=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================
Run                                      Stage           WNS (ps)   TNS (ps)  Hold (ps)       Overflow  DRC    Area (cells added)      Record
=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================
Mux before the response registers        ECO             -21.3      --        +5.5            --        0      231                     eco_freeze_length.rst
OR into the read data, area mapping      ECO             +9.6       0         +5.5            --        0      224                     eco_freeze_length.rst
Repair of new cells to 10 ps             ECO             +40.8      0         +5.5            --        0      225                     eco_freeze_length.rst
Layout and timing groups (dev build)     sign-off        +41.9      0         +4.6            0         0      224; electrical fails   eco_freeze_length.rst
Own scan-enable buffer, repair to start  ECO             +39.2      0         +5.5            --        0      225                     eco_freeze_length.rst
Release 1.1 run (cb7bbd1, 818e955)       sign-off        +42.1      0         +4.6            0         0      225, 20,846 cells       signoff_release_1_1.rst
Release bars, release 1.1 layout         sign-off        +42.1      0         +4.6            0         0      225, 20,846 cells       signoff_release_1_1.rst
=======================================  ==============  =========  ========  ==============  ========  =====  ======================  ============================

Both levels flat
----------------

=======================================  ==============  =========  ========  ==============  =====================================  ============================
Run                                      Mode, corner    WNS (ps)   TNS (ps)  Hold (ps)       Port budgets                           Record
=======================================  ==============  =========  ========  ==============  =====================================  ============================
First flat run, routed levels            func SS / FF    +43.3      0         +6.6 (FF)       1,506 of 4,208 ports over, before      flat_timing_first.rst,
                                                                                              the rebudget                           flat_port_table.rst
Signed-off layouts of both levels        func SS / FF    +50.3      0         +9.6 (FF)       2,001 of 4,208 setup over, before      flat_port_table.rst
                                                                                              the rebudget; insertion 536.5 ps,
                                                                                              skew 53.0 ps func, 127.4 ps shift
Top with the delayed shift clock         func SS / FF    +50.3      0         +9.6 (FF)       1,990 of 4,208 setup over, before      flat_port_table.rst
(commit cf74732)                                                                              the rebudget; insertion 533.8 ps,
                                                                                              skew 53.5 ps func and shift
Revised budgets, repair not held         func SS / FF    +64.6      0         +8.8 (FF)       2 ports over by more than 10 ps        port_rebudget.rst
Repair held to the budgets (7881790)     func SS / FF    +47.0      0         +8.8 (FF)       0 over by more than 10 ps; one hold    port_rebudget.rst
                                                                                              port 2.3 ps over
103.68 um partition (d353831)            func SS / FF    +39.1      0         +7.8 (FF)       0 over by more than 10 ps; insertion   engine_outline.rst
                                                                                              568.6 ps, skew 53.2 ps
Whole run, clean clone (c5d7dbc)         func SS / FF    +39.1      0         +7.8 (FF)       0 over; insertion 565.6 ps, skew       signoff_clean.rst,
                                                                                              45.1 ps                                flat_port_table.rst
No routed padding, node taps (fe520b0)   func SS / FF    +31.2      0         +5.1 (FF)       0 over by more than 10 ps; one hold    hold_at_cause.rst,
                                                                                              port 0.6 ps over; insertion 569.8      flat_port_table.rst
                                                                                              ps, skew 44.1 ps
Release run (fed7611)                    func SS / FF    +28.6      0         +5.5 (FF)       0 over by more than 10 ps; insertion   signoff_release.rst
                                                                                              569.4 ps, skew 45.2 ps
Closing run (6cb6f21)                    func SS / FF    +28.6      0         +5.5 (FF)       0 over by more than 10 ps; insertion   signoff_closing.rst
                                                                                              569.4 ps, skew 45.2 ps
Release 1.1 run, ECO'd top (818e955)     func SS / FF    +28.6      0         +5.5 (FF)       0 over by more than 10 ps; insertion   signoff_release_1_1.rst,
                                                                                              569.4 ps, skew 45.2 ps                 flat_port_table_eco.rst
Release 1.2 run (fdc08b4)                func SS / FF    +55.8      0         +5.3 (FF)       0 over by more than 10 ps; one hold    signoff_release_1_2.rst,
                                                                                              port 2.4 ps over; insertion 563.4      flat_port_table.rst
                                                                                              ps, skew 44.0 ps
Release 1.3 run (9825744)                func SS / FF    +31.6      0         +5.2 (FF)       0 over by more than 10 ps; one hold    signoff_release_1_3.rst,
                                                                                              port 0.6 ps over; insertion 556.7      flat_port_table.rst
                                                                                              ps, skew 46.0 ps
First 1.4 layout, builder's AXI tree     func SS / FF    +26.0      0         +4.8 (FF)       0 over by more than 10 ps; insertion   signoff_release_1_4.rst
                                                                                              608.6 ps over 600, skew 50.5 ps
Release 1.4 run (420711e)                func SS / FF    +31.6      0         +5.4 (FF)       0 over by more than 10 ps; 31 hold     signoff_release_1_4.rst,
                                                                                              ports 1.8 ps over at most; insertion   flat_port_table.rst
                                                                                              580.8 ps, skew 43.7 ps
=======================================  ==============  =========  ========  ==============  =====================================  ============================

Timing views, corner order
--------------------------

``make check-views`` on each level's views: every output delay arc, the
clock's insertion and the minimum period, fast below typical below slow.

=======================================  ==============  ======  ============  ============================
Run                                      Views           Arcs    Out of order  Record
=======================================  ==============  ======  ============  ============================
Release 1.2 run's views (fdc08b4)        partition       1,108   0             timing_views.rst
Release 1.2 run's views (fdc08b4)        top             250     0             timing_views.rst
Release 1.3 run's views (9825744)        partition       1,108   0             signoff_release_1_3.rst
Release 1.3 run's views (9825744)        top             250     0             signoff_release_1_3.rst
Release 1.4 run's views (420711e)        partition       1,108   0             signoff_release_1_4.rst
Release 1.4 run's views (420711e)        top             250     0             signoff_release_1_4.rst
Slow view as the fast one (fault)        partition       1,108   1,108         timing_views.rst
Fast view, two corners loaded (fault)    partition       1,108   2 (minimum    timing_views.rst
                                                                 period)
=======================================  ==============  ======  ============  ============================

Generated files
---------------

These files are written by make and committed with their generators. The
specification's floorplan section names the commit whose layouts the pictures
show.

==============================  =======================================================
File                            Written by
==============================  =======================================================
cluster_layout.png              ``make readme-picture`` (flow/common/picture.tcl)
engine_layout.png               ``make engine-layout-picture`` (flow/common/picture.tcl)
engine_spares.png,              ``make spare-pictures`` (flow/common/spare_picture.tcl)
cluster_spares.png
flat_port_table.rst, .csv       ``make port-table`` (scripts/flat_port_table.py)
flat_timing_excerpt.txt         ``make flat-excerpts`` (scripts/flat_excerpt.py)
signoff_engine.txt              ``make signoff`` (its partition step), the result line of
                                every check with the lines of its failures and notes; the
                                lock check's line, not applicable in a clone, is left out
signoff_cluster.txt             ``make signoff`` (its top step), likewise
stage_hashes_*.txt              ``make stage-hashes`` (flow/stage_hashes.mk) in the build that
                                each names
==============================  =======================================================

Files of release 1.1 that stay as its record, with generators that have left
the build at release 1.2: signoff_cluster_eco.txt, flat_port_table_eco.rst and
.csv, flat_timing_excerpt_eco.txt and eco_region.png (written by release 1.1's
``make signoff``, ``make port-table-eco``, ``make flat-excerpts-eco`` and
``make eco-picture``, which rebuild from commit 718abf2).

Both levels flat, static IR drop
--------------------------------

Whole drop per rail from the assumed bump array at the typical corner, with
the worst top's part (bump to the partition's M6) and partition's part (M6 to
the instance) over all instances of the four placements.

=======================================  ==============  ==============  ======================  ======================  ============
Run                                      Whole, VDD      Whole, VSS      Top's part              Partition's part        Record
=======================================  ==============  ==============  ======================  ======================  ============
Layouts and power of d764b12 (c5d7dbc)   6.58% (fail)    4.98% (fail)    3.70% VDD, 4.02% VSS    3.32% VDD, 1.76% VSS    flat_ir.rst
Same, M7 cut over u_engine2 (fault)      no path         no path         --                      --                      flat_ir.rst
Fewer top hold buffers (02b226c)         6.58% (fail)    4.98% (fail)    3.70% VDD, 4.02% VSS    3.32% VDD, 1.76% VSS    ir_drop.rst
Wide M7 over the engines (9474a27)       4.03% (fail)    4.12% (fail)    2.85% VDD, 3.04% VSS    1.30% VDD, 1.46% VSS    ir_drop.rst
0.608 um M7, release run (fed7611)       3.94% (fail)    3.86% (fail)    3.01% VDD, 3.19% VSS    1.07% VDD, 1.06% VSS    signoff_release.rst
0.608 um M7, closing run (6cb6f21)       3.94% (fail)    3.86% (fail)    3.01% VDD, 3.19% VSS    1.07% VDD, 1.06% VSS    signoff_closing.rst
ECO'd top, release 1.1 run (818e955)     3.94% (fail)    3.86% (fail)    3.01% VDD, 3.19% VSS    1.07% VDD, 1.06% VSS    signoff_release_1_1.rst
Release 1.2 run (fdc08b4)                3.94% (fail)    3.86% (fail)    3.02% VDD, 3.20% VSS    1.07% VDD, 1.06% VSS    signoff_release_1_2.rst
Release 1.3 run (9825744)                3.95% (fail)    3.87% (fail)    3.02% VDD, 3.21% VSS    1.07% VDD, 1.06% VSS    signoff_release_1_3.rst
Wide M7 over the whole die (spliced)     3.87% (fail)    4.07% (fail)    2.70% VDD, 2.99% VSS    1.31% VDD, 1.46% VSS    ir_drop.rst
=======================================  ==============  ==============  ======================  ======================  ============

Sign-off's ir check of the top, with the partition's whole run beside it:

=======================================  ==============  ==============  ============================
Run                                      VDD             VSS             Record
=======================================  ==============  ==============  ============================
Whole run of d764b12 (c5d7dbc layouts)   2.38% (fail)    2.95% (fail)    ir_drop.rst
Wide M7 over the engines (9474a27)       1.51%           1.64%           ir_drop.rst
0.608 um M7, release run (fed7611)       1.69%           1.57%           signoff_release.rst
0.608 um M7, closing run (6cb6f21)       1.69%           1.57%           signoff_closing.rst
Release 1.2 run (fdc08b4)                1.69%           1.58%           signoff_release_1_2.rst
Release 1.3 run (9825744)                1.70%           1.58%           signoff_release_1_3.rst
=======================================  ==============  ==============  ============================
