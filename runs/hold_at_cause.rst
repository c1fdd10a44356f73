Top hold buffers at their cause
===============================

The routed top of commit c5d7dbc had 5,747 hold buffers against the plan's
3,000, a quarter of its 24,232 cells. Flat hold was +7.8 ps at FF, and the
smallest hold margin at a partition port was +1.2 ps (``u_engine1``
``hout_data[352]``, func SS), because the hold budgets were checked by the
port table but not given to the top's repair. We counted the buffers by the
endpoint that each chain serves and timed every such endpoint again without
its buffers. Both levels were built from the views of the c5d7dbc partition,
which was not rebuilt.

Where the buffers stood
-----------------------

Each buffer named ``hold*`` in the routed netlist was followed through other
buffers and logic to the register, memory or port that it serves. The slack
without buffers is the routed top's own func FF slack on extracted wires,
less the delay of the hold buffers on the worst path to each endpoint, so it
leaves out the small change in load.

====================================  =======  ===================  ========================
Group                                 Buffers  Slack without, FF    Cause
====================================  =======  ===================  ========================
Input buffer memory                   1,933    -53.8 ps worst       memory clocked late
Packer registers from ``llr_*``       1,167    -33.0 ps worst       port launch at the mean
Scan inputs in func mode (SI)         966      -58.2 ps worst       short scan steps
Stations 1 to 4, data from ``hout``   881      +9.6 ps worst        none (padding)
AXI registers, core requests          371      +3.7 ps worst        none (padding)
Burst record memory                   285      -28.7 ps worst       memory clocked late
Others                                144      mixed                --
====================================  =======  ===================  ========================

The groups came from two stages. The clock tree stage found 545 endpoints
below its 5 ps margin (worst -61.7 ps at ``u_llr_packer.assembly[140]/SI``)
and added 2,571 buffers, most of them at the input buffer memory. The global
route stage added 3,176 more, although its first hold repair found only 11
endpoints under the margin and the worst at +0.5 ps. The layout tool pads
every end that meets the margin narrowly, for crosstalk and variation that no
limit asks for::

    [INFO RSZ-9495] 1000 endpoints meet hold too narrowly for coupling and
    variation. They are padded for up to 0.6 % of the area ...
    [INFO RSZ-0032] Inserted 810 hold buffers.

It does so in each of the three hold repairs of a stage (func, shift, func
again). The station and AXI groups were padding alone. A station's data
comes from the engine's output register, whose clock-to-output through the
partition's timing view starts from the engine's clock pin and includes the
partition's own tree, so it arrives at 369 ps at FF against the station's
clock at 338 ps. Station 2 met hold by +23.9 ps without any of its 546
buffers.

Station clocks against the engines' port registers stay within the planned
20 ps at SS, but the sign of the offset turns between the corners. The top's
trunk is mostly wire, whose delay does not scale with the corner, and the
partition's tree is all cells, so the stations are late at SS and early at
FF (``make check-clock-tree``, c5d7dbc)::

    station 1: +21.1 ps against u_engine0 outputs   (func SS)
    station 1: -2.8 ps against u_engine0 outputs    (func FF)
    station 0: -23.1 ps against u_engine0 inputs    (func FF)

These offsets do not call for buffers on the station inputs, and a single
tree cannot balance both corners, so the station taps were left as they are.

The memories were the one group with a clock cause. The input buffer memory
took its clock from the nearest register leaf, at 362.5 ps at FF, while the
registers that write it are clocked at 295.3 ps (early). The memory's
typical-only view asks 50 ps of hold at both corners, and the path from a
register through one inverter is about 55 ps, so every one of the 256 data
bits needed about 100 ps of buffers.

The packer registers that take ``llr_*`` miss because the port's hold delay
of 0 counts from the registers' mean arrival, taken early at the reference
register (294.8 ps at FF), while the packer's registers capture late at
340.3 ps, behind their clock gate and its padding. The scan steps in func
mode are short paths between neighbouring flops with little clock-to-output.

Fix
---

- Each memory of the top has a clock tap of its own beside its clock pin, on
  its region's node, and the balancing clocks it 80 ps at SS ahead of the
  registers (``memory_lead``). The read paths gain from it, and no write
  path of a memory is among the worst setup paths afterwards.
- Hold repair in the clock tree and global route stages keeps its 5 ps margin
  but no longer pads ends that meet it (the layout tool's hook in
  ``tools/hooks/cluster``).
- The partition's fast-corner timing view writes the hold slack that it
  leaves at each port under its hold budget
  (``ldpc_engine_port_hold_slack.csv``, 0 to 107 ps). In function mode the
  top's repair gives every path through an engine pin ``set_min_delay`` of
  that slack, beside the setup budgets, and removes both before shift. A min
  delay of D takes exactly D off the path's hold slack: through
  ``u_engine1/hout_data[5]`` the routed top read +67.3 ps plain, +57.3 ps
  with D = 10 ps and +37.3 ps with D = 30 ps. The hold repair's own 5 ps
  margin stands on top of it, so no margin is added.

Results
-------

Before is the layout of commit c5d7dbc. After is the layout built by commit
99b6720. Layout figures are the routed top's own reports on extracted wires
(``build/cluster/final/*/summary.txt``), sign-off figures come from its
slack check (the whole run of c5d7dbc before), and flat figures from
``make flat-timing`` and ``make port-table``. The partition was
not rebuilt, and its figures are from its sign-off in the run record *Both
levels: whole sign-off from a clean checkout*.

=========================================  ===============  ===============
Figure                                     Before           After
=========================================  ===============  ===============
Top hold buffers, routed                   5,747            3,871
Added at clock tree, global route, route   2,571, 3,176, 0  612, 627, 2,632
Top cells, routed                          24,232           22,543
Top hold, layout report, FF and SS         +13.4, +41.2     +7.9, +29.5
Top setup, layout report, SS               +64.4            +40.5
Top hold, sign-off slack check, FF and SS  +13.0, +41.5     +7.9, +29.6
Top setup, sign-off slack check, SS        +69.4            +44.7
Partition hold buffers                     4,975            4,975
Partition hold, sign-off, FF and SS        +8.1, +28.8      +8.1, +28.8
Flat hold, FF and SS                       +7.8, +28.8      +7.8, +28.8
Flat setup, SS                             +39.1            +38.1
Smallest port hold margin                  +1.2             +8.6
Smallest port setup margin                 +70.4            +38.0
Ports over budget by more than 10 ps       0                0
Insertion delay at SS, flat skew           565.6, 45.1      587.6, 50.1
=========================================  ===============  ===============

Figures are in ps. The flat hold worst lies inside every engine, from
``u_output.hout_data[509]`` to ``link_data[414]``, so the top cannot move it.

By group, the memories lost all 2,218 of their buffers, and the AXI registers
went from 371 to 135. The clock tree and global route stages together now
add 1,239 buffers against 5,747.

What remains open
-----------------

- The route stage's repair on extracted wires found 89 endpoints under the
  margin (worst -11.9 ps) and added 2,632 buffers, padding again. Most sit on
  the data inputs of station 2 (546 before, 1,367 after), where the hold
  budget of ``u_engine1`` ``hout_*`` now holds a margin of +46.1 ps where
  +5 ps was asked. That repair is a hook shared with the partition's route
  stage, so it was left as it is.
- The packer registers behind ``llr_*`` (1,156 buffers) and the scan inputs
  in func mode (742) keep their cause. Clocking the packer's port registers
  earlier would meet the port's hold, at the price of hold on the paths that
  leave them, and was not tried.
- Insertion rose by 22 ps to 587.6 ps at SS, inside the 600 ps limit. The
  balancing aimed at 616.8 ps in its first round against 597.4 ps before,
  and every branch followed. The memory taps hang from the strip's node with
  long wires to the macro pins, which is the likely cause but was not
  confirmed. The LLR inputs count from the mean clock arrival, which rose
  with it, so the worst top setup path (``llr_first`` to
  ``u_llr_packer.pending_word``) lost 24 ps, to +40.5 ps. Placing each
  memory tap beside the node instead of beside the macro was not tried.
- Only the slack check of sign-off was run on the new top
  (``signoff run --only slack``), and it passed all 36 items::

      PASS  slack        36 of 36 items passed, 116 s
      figures: period_ns=1 setup_slack_ns=0.044667 hold_slack_ns=0.007866

  Its worst hold is a scan step inside ``u_config_station3`` in func mode.
  The whole sign-off, the clock and electrical checks, DRC, LVS and the top's
  IR drop were not run again, and the partition was not rebuilt.

Second round
============

This round took up the four items left open above. Both levels were built
from the partition of the first round, whose layout was not rebuilt. Its
copied views lacked ``ldpc_engine_port_hold_slack.csv``, so the views alone
were written again (``make engine-views``). The layout of commit 99b6720,
rebuilt on them, gave the first round's figures exactly (22,543 cells, setup
+40.5 ps, hold +7.9 ps at FF), and it is the before of this round.

Buffers were counted again by the first register, memory or port that each
``hold*`` buffer reaches through buffers and logic. By that count the scan
group of the first round holds 727 buffers, not 742.

Padding in the route stage
--------------------------

``repair_routed_timing`` runs its own hold pass, and that pass pads ends that
meet the margin, as the hold repair of the earlier stages did. The route
stage now sources a top-only hook (``tools/hooks/cluster/routed_repair.tcl``),
which hands ``-hold_missed_only`` to that pass. The partition keeps the
shared hook and its stamps. With this hook alone (commit 8b06d60) the
stage's repair found the same 89 ends under the margin on extracted wires
(worst -11.9 ps) and mended them with 102 buffers instead of 2,632. On the
final layout it finds 113 (worst -20.4 ps at
``u_llr_packer.pending_word[13]/SI``) and adds 106 buffers.

Memory taps on the strip's node
-------------------------------

The memory taps did load the strip's node. ``clock_strip_1`` drove the two
strip taps beside it and the wires to the two memory taps at the macros,
32.5 fF in all, and the strip's branches came late. The feeder's data gate
set the balancing aim at 616.8 ps. With the memory taps beside the node, the
node drives 7.8 fF and the aim is 601.0 ps::

    before  Clock tree: round 0, 31 branches from 381.3 to 616.8 ps, aim 616.8 ps
    after   Clock tree: round 0, 31 branches from 381.3 to 601.0 ps, aim 601.0 ps

A tap beside the node that drove the wire to the macro itself failed. That
wire took 77.8 ps at FF and reached the macro's clock pin with 177 ps of
slew, so the input buffer memory came 23 ps after its registers at FF and
took 350 hold buffers. Each memory tap now stands beside the node, on the
macro's side, and a buffered run (``clock_trunk_*``) takes its clock to a
buffer beside the macro. A tap placed below the node left one M3 edge over
capacity in the global route, which the tap on the macro's side does not.

Packer registers behind ``llr_*``
---------------------------------

The first round's reading of this group was wrong. The LLR inputs count from
the reference register that ``at_mean_arrival`` picks
(``u_config_station2.ring_data[18]`` on this layout), and the packer's port
registers are clocked within 8 ps of it at both corners. The gap is the
5% derate on the whole of both clock paths, since an input delay on a
reference pin gets no credit for the common part of the tree (the hold
reports show 0.0 ps of reconvergence pessimism). Clock arrivals on the
routed top, func FF:

==================================  ===============  ===============
Clock pin                           Early            Late
==================================  ===============  ===============
Reference, ``ring_data[18]``        296.8            340.7
``u_llr_packer.pending_word[*]``    295.8 to 298.7   340.7 to 344.4
``u_llr_packer.assembly[*]``        292.8 to 297.4   336.8 to 341.9
==================================  ===============  ===============

Hold at these registers therefore sets the late capture against the early
reference, about 42 ps apart at FF, and the data must take that plus the 8 ps
of hold uncertainty. Clocking the packer earlier would move its setup paths
from ``llr_first``, the top's worst, by the same amount. The group keeps 257
buffers. With them removed and the top timed on placement estimates, 66 of
the 280 ends that they serve miss hold at FF (worst -15.2 ps) and 3 at SS.
Most of the other 899 buffers of the first round were padding of the route
stage.

Scan inputs
-----------

The scan steps are needed in shift mode. That mode times the same tree with
``scan_en`` at 1, so a step that misses hold in the layout's function mode,
where ``scan_en`` is left free, misses it in shift too. Most of these buffers
come from the shift repair of the clock tree stage (249 of the 388 stand after
that stage, whose two function repairs add 16 buffers). With the 388 buffers of the
group removed, 72 of the 210 ends that they serve miss hold in shift at FF
(worst -40.6 ps) and 29 at SS (worst -64.0 ps), again on placement
estimates. They were left as they are.

Results of the second round
---------------------------

Before is the layout of commit 99b6720 and after that of commit fe520b0.
Layout figures are the routed top's reports on extracted wires, sign-off
figures come from ``signoff run --only slack`` with the partition's routed
views, and flat figures from ``make flat-timing port-table
check-clock-tree``. Flat figures before are the first round's.

=========================================  ==================  ==================
Figure                                     Before              After
=========================================  ==================  ==================
Top hold buffers, routed                   3,871               1,216
Added at clock tree, global route, route   612, 627, 2,632     563, 547, 106
Top cells, routed                          22,543              19,745
Top hold, layout report, FF and SS         +7.9, +29.5         +5.1, +20.9
Top setup, layout report, SS               +40.5               +30.6
Top hold, sign-off slack check, FF and SS  +7.9, +29.6         +4.4, +23.8
Top setup, sign-off slack check, SS        +44.7               +32.3
Flat hold, FF and SS                       +7.8, +28.8         +5.1, +20.9
Flat setup, SS                             +38.1               +31.2
Smallest port hold margin                  +8.6                -0.6
Smallest port setup margin                 +38.0               +32.3
Ports over budget by more than 10 ps       0                   0
Balancing aim, first round                 616.8               601.0
Insertion delay at SS, flat skew SS, FF    587.6, 50.1         569.8, 44.1, 47.4
=========================================  ==================  ==================

Figures are in ps. The top's worst hold is +4.4 ps in shift at FF, from
``llr_data[103]`` to ``u_llr_packer.assembly[39]``. In function mode it is
+5.1 ps at FF from ``u_llr_packer.assembly[50]`` to ``pending_word[49]``,
which is also the flat worst.

======================================  =======  =====
Group                                   Before   After
======================================  =======  =====
Station 2, data from ``u_engine1``      1,367    264
Packer registers from ``llr_*``         1,156    257
Scan inputs (SI)                        727      388
AXI registers, core requests            140      118
Stations 0, 1, 3 and 4                  344      163
Configuration stations                  106      26
Decision path, burst record             31       0
======================================  =======  =====

What remains open after the second round
----------------------------------------

- The worst setup path, ``llr_first`` to ``u_llr_packer.ready_count[2]``
  (+30.6 ps), now carries a hold buffer of the route stage on the port's own
  net ahead of its input buffer (32 ps at SS), placed for a packer register.
  Top setup at SS is 12 ps below the first round for that reason.
- The smallest port hold margin is -0.6 ps at ``u_engine1``
  ``hout_data[349]`` in func SS, inside the 10 ps that the requirements
  allow. Its flat hold slack is +33.0 ps. The top's repair takes each
  engine pin's min delay from the fast-corner view alone, and without the
  padding nothing covers the slow corner, where the partition's part of the
  path is larger. The slow-corner timing view would have to write its hold
  slack too, and the repair take the larger of the two.
- Only the slack, clock and electrical checks of sign-off were run on the new
  top, and all passed (clock slew 36.2 ps, port skew 15.0 ps). The whole
  sign-off, DRC, LVS and the top's IR drop were not run again, and the
  partition was not rebuilt.
