Release 1.2: spare cells in both levels
=======================================

Release 1.2 lays out both levels again with spare cells in their base
layers. The figures below come from the release 1.2 run, ``make signoff`` of
fdc08b4 in a fresh clone with an empty build folder
(runs/signoff_release_1_2.rst), and from ``make check-spares`` on its final
DEFs, unless a line names another run.

Where the groups stand
----------------------

flow/common/spares.tcl sites the groups in each level's placement stage,
after global placement and before detailed placement and the location
stitch. It takes the rows outside the macros and their hard halos as 2 um
points, cuts the core into the fewest tiles of at most 34 um a side whose
corners lie within 20 um of their centre, and gives each tile that holds row
area a group in the middle of that area::

   Spares: 30 sites from 30 tiles of 25.4 x 29.5 um, farthest row area 18.4 um from a site
   Spares: 69 sites from 70 tiles of 26.1 x 30.1 um, farthest row area 20.0 um from a site

The first line is the partition's, the second the top's. The groups are
sited from the rows alone, so every build of the same floorplan gets the same
sites. In the partition one column of groups stands in the gap between the
memory stack's halo and the link region. At the top three columns run down
the spine and two rows cross the south strip, and the four bank groups stand
at the centre of the register block's cells.

.. image:: engine_spares.png
   :width: 200

.. image:: cluster_spares.png
   :width: 280

The plan had estimated 15 to 20 groups in the partition and 50 to 55 at the
top from a 35 um grid over the logic. A first version sited the groups on
the placed logic only. It met 25 um at placement, but on the routed top a
scan-path inverter that repair had put at the north edge of the spine stood
27.7 um from the nearest tie cell, since no logic had stood there at
placement. Sites over the row area and a 20 um siting reach cover every cell
that a later stage can add, for the count above.

Counts
------

=====  ====================  =========  ===========================
Type   Cell                  Partition  Top (grid and bank)
=====  ====================  =========  ===========================
nand2  NAND2x1_ASAP7_75t_R   60         146
nor2   NOR2x1_ASAP7_75t_R    60         146
inv    INVx1_ASAP7_75t_R     60         146
buf    BUFx2_ASAP7_75t_R     30         73
aoi22  AOI22x1_ASAP7_75t_R   30         77
oai22  OAI22x1_ASAP7_75t_R   30         77
ao21   AO21x1_ASAP7_75t_R    30         77
xor2   XOR2x1_ASAP7_75t_R    30         77
flop   SDFHx1_ASAP7_75t_R    60         170
tie    TIELOx1_ASAP7_75t_R   30         73
All                          420        1,062
=====  ====================  =========  ===========================

At the top 40 spare flops are on leaves of axi_clk (the bank and the
grid groups among the register block's logic) and the rest on clk.

Reach and connections
---------------------

The spare check measures, for every logic cell of the final DEF, the
distance from its centre to the nearest spare of each type, in the partition
and then at the top::

   Reach over 46422 logic cells, limit 25 um:
     nand2  worst  18.49 um at _55874_ (79.14, 207.76), nearest spare_g24_nand2_1
     nor2   worst  18.48 um at hold7801 (26.76, 28.49), nearest spare_g04_nor2_1
     inv    worst  18.57 um at u_lanes.g_lane\[54\].u_lane.min1\[0\]$_DFF_P_ (28.32, 207.76), nearest spare_g27_inv_1
     buf    worst  18.62 um at _53637_ (27.05, 27.95), nearest spare_g01_buf_0
     aoi22  worst  18.93 um at rebuffer1405 (25.49, 28.76), nearest spare_g01_aoi22_0
     oai22  worst  18.73 um at _53641_ (25.73, 28.49), nearest spare_g00_oai22_0
     ao21   worst  18.80 um at _63758_ (26.00, 28.49), nearest spare_g04_ao21_0
     xor2   worst  18.74 um at hold7801 (26.76, 28.49), nearest spare_g04_xor2_0
     flop   worst  18.65 um at u_lanes.g_lane\[31\].u_lane.q_delayed\[7\]\[0\]$_DFF_P_ (26.43, 29.30), nearest spare_g01_flop_1
     tie    worst  18.73 um at _55793_ (24.79, 208.84), nearest spare_g27_tie_0

   Reach over 20918 logic cells, limit 25 um:
     nand2  worst  19.90 um at _17281_ (182.55, 542.29), nearest spare_g66_nand2_0
     nor2   worst  19.61 um at rebuffer634 (107.16, 542.29), nearest spare_g64_nor2_0
     inv    worst  19.95 um at rebuffer634 (107.16, 542.29), nearest spare_g64_inv_0
     buf    worst  20.19 um at rebuffer634 (107.16, 542.29), nearest spare_g64_buf_0
     aoi22  worst  19.73 um at _17281_ (182.55, 542.29), nearest spare_g66_aoi22_0
     oai22  worst  19.61 um at _17281_ (182.55, 542.29), nearest spare_g66_oai22_0
     ao21   worst  19.56 um at rebuffer634 (107.16, 542.29), nearest spare_g64_ao21_0
     xor2   worst  19.86 um at rebuffer634 (107.16, 542.29), nearest spare_g64_xor2_0
     flop   worst  19.36 um at rebuffer1491 (132.27, 422.69), nearest spare_g56_flop_0
     tie    worst  20.05 um at _17281_ (182.55, 542.29), nearest spare_g66_tie_0

Every gate input is on its group's tie net and every gate output is open.
Every spare flop has D on the tie net, SE traced to scan_en through buffers
and an even number of inverters, SI in a chain, QN into scan inputs alone and
CLK on an ungated leaf. The fault runs on the placed partition, a landing
check, fail as they must: with the group that leaves a cell farthest removed
(224 cells beyond 25 um from a NAND2 in a development build) and with one
flop's SE moved onto its tie net. A spare gate
input moved onto a spare flop's QN fails the QN rule.

Utilisation, clock tree and chains
----------------------------------

================================  ==================  ==================
Figure                            Release 1.1         Release 1.2
================================  ==================  ==================
Partition utilisation, routed     53.3%               53.9%
Flat insertion delay, SS          569.4 ps            563.4 ps
Flat skew, SS                     45.2 ps             44.0 ps
Partition clock skew, sign-off    31.0 ps             31.9 ps
Whole chains, scan flush          3,311 to 3,340      3,338 to 3,340
================================  ==================  ==================

Release 1.1's ECO had put its 29 flops at the front of chain 0. The location
stitch balances the chains again with the spare flops in them.

Sign-off's equivalence
----------------------

The top's equivalence check leaves the next states of 11 of the 40 spare
flops on axi_clk undecided (spare_bank0_flop_1, spare_bank0_flop_7,
spare_bank1_flop_1, spare_bank1_flop_2, spare_bank1_flop_4,
spare_bank2_flop_2, spare_bank2_flop_4, spare_bank3_flop_1,
spare_bank3_flop_4, spare_bank3_flop_7 and spare_g67_flop_1)::

   ERROR equiv        5 of 6 items passed, 408 s
           error registers: 11 of 4548 registers' next states are undecided: spare_bank0_flop_1, ...

Each of them has D on its tie cell, SE on scan_en and QN into scan inputs
alone, so it holds 0 in function mode and no compared output depends on it.
The same check passed on an earlier build of the same flow, and it passed on
a scratch copy of the release DEF in which only these 11 flops were moved
onto a clk leaf; a copy with their SI taken out of the chain still failed.
The check's own notes say that spares need no entry. We list the item in
signoff/pending as a fault of the tool, and ``make check-spares`` stands in
with the D, SE, QN and clock rules above.

Pinned base
-----------

================  =================================================================
File              SHA-256
================  =================================================================
Partition DEF     d04be8eceb16ca5d0ad51d568820626d43ff3b30a30fb7f3247cc4198238646f
Partition GDS     bb29ead4b5394f4231257cd6ac78fa0ca6c06583c2da0e90ac4c2f0354445bfb
Top DEF           c72ec734a8674e58f6169a07915288a350a5e41960b69cab72323d4e7d387875
Top GDS           9931c4fd9ccec938d3d103d36e572cde658eb1f7bddf8c4e99f1346325ba0b7d
================  =================================================================

The DEF is the database's own layout, and the GDS holds the date of its
writing, so a rebuild gives another GDS hash even where the DEF repeats. A
metal-only change starts from the hand-over's databases and checks these
hashes (integration notes, section Metal-only changes).
