Runs
====

One row per run that decided something. Setup is at SS and hold at FF unless a
row says otherwise, both with 5% OCV and 30 ps of setup uncertainty. Figures
that time through the memories rest on their typical-only views and are
estimates. The record named in each row gives the cause, the fix and the
report lines.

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
=======================================  ==============  =========  ========  ==============  =====================================  ============================
