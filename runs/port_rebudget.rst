Partition port budgets: the one revision
========================================

Before the revision every partition port had 0 to 250 ps outside the
partition. Flat timing of the signed-off layouts (top of commit cf74732) met
setup and hold everywhere, but 1,990 of 4,208 ports missed the 250 ps setup
budget, by up to 371.4 ps. We revised the budgets once, from that run, and
rebuilt both levels on them.

Revision
--------

Each group got its worst outside part over the four placements, rounded up
with about 20 ps to spare. The partition keeps the rest of the cycle less the
30 ps of uncertainty, at least 330 ps, and its own paths to and from the port
registers take 150 to 300 ps.

=========  =====================  ========================  ==========
Group      Worst outside, before  Where                     New budget
=========  =====================  ========================  ==========
hin_*      578.9                  u_engine1 hin_data[351]   600
hout_*     569.5                  u_engine2 hout_data[450]  590
cfg_* in   471.0                  u_engine2 cfg_freeze      490
cfg_* out  621.4                  u_engine2 cfg_ring_valid  640
rst_n      229.2                  u_engine1 rst_n           250 (kept)
scan in    602.4                  u_engine2 scan_in[0]      620
scan_out   524.3                  u_engine2 scan_out[3]     540
=========  =====================  ========================  ==========

Figures are in ps at func SS. Hold outside was at least 3.8 ps at the inputs
and at least -6.8 ps at the outputs, so outputs now allow 15 ps of hold
outside (``set_output_delay -min -15``) and inputs keep 0.

First rebuild
-------------

The partition rebuilt on the new constraints met them with room (setup
+62.8 ps at global route), and the top was rebuilt on its new views. The
port table then showed two ports over by more than 10 ps::

   setup u_engine2/hout_valid: 52.2 ps over
   setup u_engine2/cfg_freeze: 17.5 ps over

The first runs from the sender's output register through three BUFx2
repeaters of about 100 ps each to the enable of the data gate in
``u_link_station3``, whose clock pin sits 215 ps ahead of the station's
registers::

    526.0  526.0   clock network delay (propagated)
     69.2  595.2 v u_engine2/u_output.hout_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    100.5  819.7 ^ rebuffer1467/Y (BUFx2_ASAP7_75t_R)
    102.7  944.4 ^ rebuffer1468/Y (BUFx2_ASAP7_75t_R)
     93.8 1050.2 ^ rebuffer4935/Y (BUFx2_ASAP7_75t_R)
          1119.4   data arrival time
    311.4 1311.4   clock network delay (propagated)
          117.1   slack (MET)

The top alone met that path by 117 ps, because the partition's timing view
gives each port only what the partition really uses. The top's repair
therefore had no reason to make its part shorter, and a rebuild was free to
spend the whole budget and more. The revised budgets hold only if the top is
held to them.

Top held to the budgets
-----------------------

The partition's slow-corner timing-view session now also writes the setup
slack that it leaves at each port under its budget
(``ldpc_engine_port_slack.csv`` beside the views). In the top's placement,
tree, global-route and routed repairs, every path through an engine pin gets
``set_max_delay`` of the period less that slack and a 15 ps margin, in
function mode only. We checked on the routed top that such a max delay takes
exactly ``period - D`` off the path's slack: the hout_valid path read 116.7 ps
plain and with D = 1000 ps, and 16.7 ps with D = 900 ps. The sign-off
constraints carry none of these exceptions.

The first build listed ``clk`` among the ports, and the placement's report
showed -467.6 ps at ``u_engine2/clk``; clocks are now left out of the file.

Results
-------

================================  ==============  ==============  ==============
Flat port table                   Before          First rebuild   Top held
================================  ==============  ==============  ==============
Setup over by more than 10 ps     1,853 checks    2               0
Worst setup margin                -371.4 ps       -52.2 ps        +67.3 ps
Hold over budget                  34 ports        0               1 (2.3 ps)
Flat setup WNS, SS                +50.3 ps        +64.6 ps        +47.0 ps
Flat hold WNS, FF                 +9.6 ps         +8.8 ps         +8.8 ps
Top cells, routed                 25,637          23,344          23,998
================================  ==============  ==============  ==============

The last column is commit 7881790 with the 106.92 um partition. The top's
repair turned the hout_valid path into stronger repeaters and cut its outside
part from 642.2 to 452.5 ps. Hold budgets are not given to the top's repair,
and one port (``u_engine1`` ``hout_data[511]``, -17.3 ps outside at func SS
against -15 ps) stays over by 2.3 ps, within the 10 ps that the requirement
allows. ``runs/flat_port_table_before.csv`` keeps the group rows of the run
before, and ``runs/flat_port_table.rst`` shows them beside the current ones.
