=================
Integration notes
=================

The window-decoder cluster ``ldpc_cluster`` is a hard block of 289.656 x
543.510 um in ASAP7 at 1.0 GHz, placed twice on the chip. Inside, the
partition ``ldpc_engine`` is placed four times around a central spine. Each
copy of the cluster has its own clock pin, resets, AXI4-Lite slave and scan
chains, and the two copies share nothing. These notes give what a copy needs
from the chip around it. Port meanings, handshakes and registers are in the
Window-decoder cluster interface document, and the derivations behind the
figures are in the Window-decoder cluster specification.

Release 1.1 adds the FREEZE_LENGTH register (interface document, sections
Registers and Freeze) by a functional ECO on release 1.0's routed top. The
partition, the top's outline, pins, grid and every cell of release 1.0 stay
as they were, so the block's pins, budgets and power are release 1.0's unless
a section says otherwise. The hand-off set of release 1.1 is the ECO'd top
with release 1.0's partition.

The sign-off command passes both levels; the flat IR drop, the project's own
check, misses its target (see Status). Figures below name the run record and
the layout commit that gave them, and figures that time through the memories or
rest on their power are estimates (see Typical-only memory views).

Pins
====

Every signal pin is on M5, on the north or the south edge, with at least four
tracks between neighbours. The floorplan script places each group in a region
of its edge, under the logic that it talks to, and the LEF view gives the
exact positions. x counts from the die's west edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Region (x, um)
     - Next to
   * - ``clk``, ``rst_n``
     - 2
     - north
     - 1.08 to 13.08
     - northwest corner, root of the clock trunk
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - south
     - 3.08 to 39.53
     - first and last flop of each chain
   * - ``llr_*``
     - 164
     - south
     - 76.78 to 142.83
     - packer and input buffer
   * - ``dec_*``
     - 66
     - south
     - 146.83 to 182.90
     - decision path
   * - ``s_axi_*``, ``axi_rst_n``, ``axi_clk_out``
     - 116
     - south
     - 233.64 to 286.58
     - AXI slave, east of the burst record

The supply pins are the VDD and VSS straps of M9 over the whole die, where
the bump pads land (see Power). The cluster's signals are routed on M1 to
M7, and M8 and M9 over the whole block carry its supply grid. The chip must
route no signal over the block, and must not place its own straps there.

Clocks
======

The core clock enters at ``clk``. The cluster's own tree reaches every flop
of both levels within 600 ps of the pin (550 ps planned). Flat timing of the
release run of commit fed7611 reads 569.4 ps of insertion at SS and 45.2 ps
of skew (44.2 ps at FF) (run record *Release 1.0: whole sign-off*). The chip's tree only has to deliver clk to the pin. Inputs are
constrained as driven by a BUFx4_ASAP7_75t_L and outputs as loaded with
5 fF.

Arrival at the port registers
-----------------------------

The LLR, decision and scan budgets count from the mean clock arrival at the
cluster's clk registers, not from the pin. The mean is taken over every clk
register of the cluster, the engines' included. The constraints name it with
``at_mean_arrival``, which after the tree is built becomes a reference pin,
the register whose clock arrival is that mean. The SDC views written for the
hand-off resolve it (``-reference_pin``), so the chip's timing takes the
arrival from there at every corner.

The channel emulator and the decision receiver must therefore be clocked so
that their own registers see clk at that mean arrival, within the chip's
skew budget. A neighbour clocked straight from the cluster's pin would be
early by about the insertion delay and would use up the budget. In the
release run's SDC view the reference register is
``u_link_station0.out_data[367]``; on the layout of commit fe520b0 it was
``u_config_station2.ring_data[18]``, with 296.8 ps early and 340.7 ps late
arrival at FF, and the packer's port registers were clocked within 8 ps of
it at both corners (run record *Top hold buffers at their cause*). The mean can move with every rebuild of the
top, so the chip must take it from the SDC view of the build that it
integrates, not from these notes.

Note that an input delay on a reference pin gets no credit for the common
part of the two clock paths. The 5% derate applies to the whole of both, so
at FF a port register's late capture stands about 42 ps after the reference's
early launch, and the cluster's own hold buffers cover that gap behind the
0 ps minimum delay.

AXI clock
---------

The AXI4-Lite master must be clocked by ``axi_clk_out``, which is the
cluster's divided clock forwarded on a south pin, or by a tree balanced to
it. A master on a clk/2 of its own can sit on the wrong phase. The AXI delays
(1.0 ns in and out) count from ``axi_clk_out``. Note that ``axi_clk_out``
stays low while both resets are asserted, and that the start of an AXI reset
may stretch one of its low phases to two clk periods.

The slave's outputs change only at rising edges of ``axi_clk_out``. Its ready
and valid outputs come through a clk register that changes on the clk edge at
which ``axi_clk_out`` rises, and the cluster's constraints time those five
outputs with a multicycle of 2 from that register. The master must therefore
sample them only on rising edges of ``axi_clk_out``, never on clk.

Resets
======

``rst_n`` and ``axi_rst_n`` are active low and may be driven asynchronously.
Each passes two synchronizer stages and one register inside, and only the
wire to the first synchronizer stage is timed (1.0 ns). The clock must run
while either reset is asserted, because every flop is reset synchronously.

- Each reset is asserted for at least 16 clk cycles. The longest chain of
  stages that a reset must clear is 12 clk cycles (the AXI reset), so the
  figure leaves four in hand.
- At power-up both are asserted together, with clk running.
- Either may later be asserted alone at any time. A core reset leaves the AXI
  slave and ``axi_clk_out`` running, and an AXI reset leaves the decoder
  running.
- The AXI master should be reset with ``axi_rst_n``, because requests taken
  just as the reset starts get no response.

What each reset clears and keeps, and when the ports respond again after it,
is given in the interface document's Resets section.

Port budgets
============

The cluster's own port constraints are the budgets that the chip must meet
outside the block. Minimum delays are 0 ps on every port, so the chip's side
of each path must also meet hold against the same reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock reference
     - Outside, at most
   * - ``llr_valid``, ``llr_first``, ``llr_last``, ``llr_data`` (in)
     - func, shift
     - mean clk arrival
     - 400 ps
   * - ``llr_ready`` (out)
     - func, shift
     - mean clk arrival
     - 400 ps
   * - ``dec_valid``, ``dec_last``, ``dec_data`` (out)
     - func, shift
     - mean clk arrival
     - 450 ps
   * - ``s_axi_*`` (in and out)
     - func, shift
     - ``axi_clk_out``
     - 1.0 ns
   * - ``scan_in``, ``scan_out``
     - func
     - mean clk arrival
     - 400 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - mean clk arrival
     - 4.0 ns
   * - ``rst_n``, ``axi_rst_n``
     - func
     - none (asynchronous)
     - 1.0 ns to the first synchronizer stage, hold not checked

Partition budgets
-----------------

The partition ports are inside the block, and the chip never sees them. One
set of budgets serves all four placements. It was revised once from flat
timing (run record *Partition port budgets: the one revision*) and is handed
over with the partition's constraints. Each budget is the part of the cycle
that the top may take outside the partition, counted from the mean clock
arrival at the partition's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, outside at most
     - Hold, outside at least
   * - ``hin_*``
     - 600 ps
     - 0 ps
   * - ``hout_*``
     - 590 ps
     - -15 ps
   * - ``cfg_*`` inputs
     - 490 ps
     - 0 ps
   * - ``cfg_*`` outputs
     - 640 ps
     - -15 ps
   * - ``rst_n``
     - 250 ps
     - 0 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 620 ps
     - 0 ps
   * - ``scan_out``
     - 540 ps
     - 0 ps

The flat port table (``make port-table``) judges every port of every
placement against these budgets. In the release run of commit fed7611 no
port misses its budget. The smallest setup margin is +63.3 ps (``u_engine3``
``rst_n``, func SS), and the smallest hold margin +7.9 ps (``u_engine2``
``hin_data[350]``, func FF) (run record *Release 1.0: whole sign-off*).

Test
====

The cluster is signed off in two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk
     - Resets
   * - func
     - 0
     - 0
     - 1.0 GHz
     - as above
   * - shift
     - 1
     - 1
     - 100 MHz
     - both held released

There are 16 scan chains of 3,311 to 3,313 flops, from ``scan_in[k]`` to
``scan_out[k]``, each through about 278 of the top's flops and chain k mod 4
of engine k div 4 (``make scan-flush`` in the run record *Both levels: whole
sign-off from a clean checkout*). In release 1.1 chain 0 also takes the
ECO's 29 flops, 3,340 flops in all and 307 of them in the top (run record
*Release 1.1: FREEZE_LENGTH ECO on the routed top*). In test mode the reset synchronizers are
bypassed, so the reset pins act directly, and the AXI domain is clocked from
clk. Clock gates take ``scan_en`` as their test enable.

Power
=====

The supply pins are VDD and VSS on the top's M9 straps. The grid is built as
follows:

- The partition has the stock M1 and M2 rails, M5 straps and M6 straps, and
  its M6 straps are its supply pins.
- The top has the same rails and M5 and M6 straps for its own cells, and M7
  straps of 0.544 um every 10.8 um.
- Over each engine, M7 has 0.608 um straps, the widest that the deck allows,
  with VDD and VSS in turn every 1.08 um, so every engine M6 strap is joined
  every 2.16 um along its length. They stop short of the engine's edges.
- M8 and M9 have 2.0 um straps, the kit's widest, every 6.0 um, with VDD and
  VSS alternating.

Static IR drop is limited to 3% of the supply per rail, shared out as 0.75%
inside the partition and 2.25% at the top, because the levels' drops add. The
42 memory macros are assumed to draw 75 mW in all, on top of their Liberty
power.

Bump array assumed
------------------

The top's drop is judged from an assumed flip-chip bump array, which the chip
must match or better:

- 100 um pitch over the whole block, centred on the die, with every site
  where a whole pad fits, 3 columns by 6 rows, so 9 VDD and 9 VSS bumps
- VDD and VSS alternating in both directions
- each pad 20 um square and joined to every M9 strap of its net beneath it

``make bump-sources`` writes the feed points that sign-off uses, at 5 um
steps along each strap under a pad, into signoff/ldpc_cluster_bumps.toml.
The feed points are ideal, so the drop in the bumps, the package and any
chip grid above them comes on top of every figure here. The position of the
array matters: an array started 50 um from the southwest corner, with the
north 93 um of the die left bare, gave 3.78% on VSS and 2.29% on VDD, where
the centred one gives 2.95% and 2.38% (run record *Both levels: whole
sign-off from a clean checkout*).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Drop
     - Run
   * - Partition alone, fed on all its M6 (sign-off ir)
     - 0.75%
     - 0.52% on the worse rail
     - *Release 1.0: whole sign-off*, fed7611
   * - Top alone, each engine drawn at its M6 pins' centre nodes (sign-off ir)
     - 2.25%
     - 1.69% VDD, 1.57% VSS
     - same
   * - Both levels flat, from the bumps (``make flat-ir``)
     - 3%
     - 3.94% VDD, 3.86% VSS
     - same

Both levels meet their shares in sign-off's ir check. The flat drop is open
and stands in signoff/pending: at its worst instances, the posterior
memories on the engines' outer edges, the top's part alone is 3.01% on VDD
and 3.19% on VSS, since they stand 80 to 100 um from the nearest bump of each
net (run record *Top IR drop: diagnosis and attempts*).

To stay within 3%, the chip must provide a bump array at least as dense as
the assumed one, aligned as assumed, with its pads joined to M9, and keep its
package and bump drop small against the figures above. A lower macro power
would also help.

Hold and derate caveats
=======================

- Timing uses 5% OCV (0.95 early, 1.05 late) on every cell and wire, and
  clock uncertainty of 30 ps for setup and 8 ps for hold.
- The memories carry a further 10% cell derate in both directions, because
  their views are typical only (see below).
- The hold margins are thin. In the release run, sign-off's slack check
  reads +4.6 ps at the top (shift, FF) and +7.3 ps in the partition (FF), and
  flat hold +5.5 ps at FF (run record *Release 1.0: whole sign-off*).
- Hold repair keeps a 5 ps margin at the top and 10 ps in the partition, and
  pads no end that already meets it.
  The packer's registers behind ``llr_*`` and the scan steps keep their hold
  buffers, which were shown to be needed.
- The top's repair takes each engine pin's hold budget from the partition's
  fast-corner view alone, so the slow corner can leave a port under its hold
  budget; an earlier layout had one 0.6 ps under, inside the 10 ps allowed.
- Setup and hold are judged at SS and FF only, in sign-off and in flat
  timing. The kit has one set of extraction rules, so each level has one
  SPEF, which serves every corner.

Typical-only memory views
=========================

The 42 macros have typical-only views, and the project uses its own
behavioural model of each. These figures rest on them and are estimates:

- every setup and hold figure on a path through a memory, including the
  posterior loop (a 218 ps read, 240 ps with the derate)
- the 50 ps of hold that each memory input asks at every corner, which sets
  the hold buffers in front of the memories
- the power of both levels and every IR-drop figure, since the memories
  draw the specified macro power on top of their Liberty figure

DRC and LVS take the memories as black boxes.

Hand-off views
==============

``make engine-views engine-gds`` builds these views for the partition and
``make cluster-views`` for the top, in build/engine/views,
build/engine/final, build/cluster/views and build/cluster/final:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - merge into the chip layout
   * - LEF
     - placement and routing above the block, pin positions
   * - Liberty at SS, TT and FF
     - block timing at each corner
   * - Verilog netlist
     - gate-level simulation and equivalence
   * - SPEF
     - flat timing with extracted parasitics
   * - SDC, func and shift
     - the block's constraints as read on the routed block, with each
       budget's reference register named

The block's Liberty leaves out paths inside the engines, so the chip's own
timing of the interfaces above should use the flat reports or the netlist
with its SPEF.

In release 1.1 the top's views come from the ECO'd top, ``make eco-views``
in build/eco/top/views and build/eco/top/final.

``make handoff`` collects all of these from one build of both levels into
build/handoff/ (the ECO'd top with release 1.0's partition), with the layout databases, the partition's constraints and
budgets, the flat timing reports at SS and FF in both modes and the port
table before and after the rebudget. MANIFEST.txt there lists every file
with its size, SHA-256, the make target that wrote it and the checkout
(``git describe``).

Rerunning sign-off
==================

Every command runs from a clean checkout with a ``build`` link to a folder of
its own. The README lists what the machine needs.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - rebuilds both levels of release 1.0 to GDS and views, applies the
       release 1.1 ECO to the top, runs the sign-off command on the
       partition, on release 1.0's top and then on the ECO'd top, and runs
       the project's own checks on both tops (flat timing, port table, clock
       tree, SLVT share, flat IR drop, scan flush, four-state run, floorplan)
   * - ``make handoff``
     - gathers one build of both levels into build/handoff/ with its manifest
   * - ``make engine-views engine-gds``
     - the partition's views and GDS
   * - ``make cluster-views``
     - the top's views and GDS, built on the routed partition
   * - ``make flat-ir``
     - the flat IR drop of both levels, after both sign-off runs
   * - ``make bump-sources``
     - the feed points of the bump array, after a change to the top's M9
   * - ``make drc-coverage LEVEL=engine SEEDS="1 2 3"``
     - sign-off's DRC sample with further seeds, and the share of windows
       that they check together

After a change that moves the recorded figures, ``make signoff`` is run with
``ENGINE_SIGNOFF_ARGS="-j 4 --record" CLUSTER_SIGNOFF_ARGS="-j 3 --record"``,
and runs/signoff.csv is committed. The top's routing check holds about 14 GB
in its router; the closing run peaked at 21 GB of memory in use.

Status
======

The release 1.1 run, ``make signoff`` begun in a clean clone of cb7bbd1 and
continued at 818e955, gave SIGNOFF PASS on the partition (29 checks), on
release 1.0's top (30 checks) and on the ECO'd top (30 checks, the frozen
check and the goals included), and made release 1.0's layouts again byte for
byte (run record *Release 1.1: whole sign-off*). The flat IR drop stays open
on both tops. The release notes give the figures of both releases and the
items that stay open.
