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

Release 1.4 is signed off at both levels and rebuilt byte for byte from the
repository. Its partition is release 1.3's, and its top carries release
1.4's RTL (burst end at a stream's last position, ``dec_data`` cleared in a
core reset, the output hold's timing). Both levels carry spare cells in
their base layers (see Metal-only changes), every scan chain ends with its
spare flops, and the FREEZE_LENGTH register is part of the RTL (interface
document, sections Registers and Freeze). The outline, the pins, the power
grid, the bump array and the budgets are those of release 1.0. The hand-off
set carries both levels' databases, their GDS and the spare table of each
level.

Figures below name the run that gave them. Those of the layout come from
the release 1.4 run, and figures that time through the memories or rest on
their power are estimates (see Typical-only memory views).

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
of both levels within 600 ps of the pin (550 ps planned), the spare flops
included. Flat timing of the release 1.4 run reads 580.8 ps of insertion at
SS and 43.7 ps of skew. The chip's tree only has to deliver clk to the pin.
Inputs are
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
early by about the insertion delay and would use up the budget. In release
1.0's SDC view the reference register was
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
and valid outputs come through a clk register that changes on a clk edge at
which ``axi_clk_out`` rises, or while both resets keep ``axi_clk_out``
stopped and then never in the clk cycle before its next rise. The cluster's
constraints time those five outputs with a multicycle of 2 from that
register. The master must therefore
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
placement against these budgets, which no port may miss by more than 10 ps.
In the release 1.4 run the smallest setup margin is +61.2 ps, at
``cfg_ring_valid`` of u_engine2, and the smallest hold margin -1.8 ps, at
``hout_data`` of u_engine1, within the 10 ps that a port may miss by.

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

There are 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, each
through a share of the top's flops and chain k mod 4 of engine k div 4. Each
chain of both levels ends with its spare flops, the last one beside the
chain's ``scan_out`` pin, and in the release 1.4 run the top's chains hold
3,339 to 3,341 flops (``make scan-flush``). In test
mode the reset synchronizers are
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
     - Releases 1.0 and 1.1
     - Release 1.4
   * - Partition alone, fed on all its M6 (sign-off ir)
     - 0.75%
     - 0.52% on the worse rail
     - 0.47%
   * - Top alone, each engine drawn at its M6 pins' centre nodes (sign-off ir)
     - 2.25%
     - 1.69% VDD, 1.57% VSS
     - 1.70% VDD, 1.58% VSS
   * - Both levels flat, from the bumps (``make flat-ir``)
     - 3%
     - 3.94% VDD, 3.86% VSS
     - 3.95% VDD, 3.86% VSS

The third column is release 1.0's release run (run record *Release 1.0:
whole sign-off*), which release 1.1 repeated, and the last is the release
1.4 run's, on the same grid and bump array (releases 1.2 and 1.3 gave the
same figures within 0.01 points). Both levels met their shares in sign-off's ir check.
The flat drop is open and stands in signoff/pending. At its worst instances,
the posterior memories on the engines' outer edges, the top's part alone was
3.02% on VDD and 3.21% on VSS in the release 1.4 run, since they stand 80 to
100 um from the nearest bump of each net (run record *Top IR drop: diagnosis
and attempts*).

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
- The hold margins are thin. In the release 1.4 run, sign-off's slack check
  reads +5.0 ps at the top and +7.5 ps in the partition at FF, and flat
  hold +5.4 ps at FF. Release 1.3 had +4.2, +7.5 and +5.2 ps.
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

``make handoff`` collects all of these from one build of both levels into
build/handoff/, with both levels' final databases, the spare table of each
level, the partition's constraints and budgets, the flat timing reports at
SS and FF in both modes and the port table before and after the rebudget.
MANIFEST.txt there lists every file with its size, SHA-256, the make target
that wrote it and the checkout (``git describe``). The SHA-256 of each
level's final DEF and GDS is also recorded in runs/, so that a later change
can prove its start (see Metal-only changes).

Metal-only changes
==================

Both levels carry spare cells for a change that keeps the base layers:
groups of 14 cells (NAND2, NOR2, inverters, a buffer, AOI22, OAI22, AO21,
XOR2, two scan flops and a tie-low cell) within 25 um of every standard cell,
and at the top a bank of 32 scan flops and 60 gates beside the register
block. The specification gives the groups and their connections (section
Spare cells). The spare table of each level lists every spare with its
instance, cell, group, position and clock, as the final database has them.

A metal-only change on release 1.4 is made as follows:

- It starts from the base of each level: either the released database as
  the hand-off set carries it, or a rebuild of the release commit in a clean
  checkout (``make engine-views engine-gds``, then ``make cluster-views
  cluster-gds CLUSTER_ENGINE_VIEW=routed``). From release 1.3 on a rebuild
  gives the same bytes in every stage, whatever the goal, path or load (run
  record *Release 1.3: rebuilding a commit exactly*). ``make stage-hashes`` lists the
  SHA-256 of every stage's outputs, and the start's final DEF and GDS must
  equal those recorded in runs/ and in MANIFEST.txt before any edit.
- Its sign-off configuration keeps ``base_layers``, ``ports``, ``pins``,
  ``pin_order`` and ``outline`` in its [frozen] table.
- It runs no fill removal and no repair that adds cells, since either would
  change the base layers.
- A spare flop is used by rewiring its D, and it keeps its clock. Every
  used flop is moved in metal to the front of its chain's spare segment,
  right after the last functional flop, so that every unused spare still
  feeds only unused spares or the scan output. The change lists its used
  flops for the spare check (``make check-spares SPARE_CLUSTER_USED="..."``,
  and ``SPARE_ENGINE_USED`` for the partition).
- A spare gate is used by moving its inputs from the group's tie net and
  connecting its output.
- The changed nets are routed incrementally.

Rerunning sign-off
==================

Every command runs from a clean checkout with a ``build`` link to a folder of
its own. The README lists what the machine needs.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - rebuilds both levels to GDS and views with their spares, runs the
       sign-off command on the partition and then on the top, and runs the
       project's own checks (flat timing, port table, clock tree, SLVT
       share, flat IR drop, scan flush, four-state run, floorplan, spares)
   * - ``make handoff``
     - gathers one build of both levels into build/handoff/ with its manifest
   * - ``make engine-views engine-gds``
     - the partition's views and GDS
   * - ``make cluster-views``
     - the top's views and GDS, built on the routed partition
   * - ``make flat-ir``
     - the flat IR drop of both levels, after both sign-off runs
   * - ``make check-spares``
     - the spares' counts, reach and flop connections on each level's final
       DEF, and the spare table
   * - ``make stage-hashes``
     - the SHA-256 of every stage's outputs of both levels, which
       ``python3 scripts/compare_stage_hashes.py`` compares with the release's
       list in runs/
   * - ``make spare-use-trial``
     - a change that uses two bank flops, made on the netlist of the built top
       and run through sign-off's equivalence, the spare check and the scan
       flush
   * - ``make bump-sources``
     - the feed points of the bump array, after a change to the top's M9
   * - ``make drc-coverage LEVEL=engine SEEDS="1 2 3"``
     - sign-off's DRC sample with further seeds, and the share of windows
       that they check together

After a change that moves the recorded figures, ``make signoff`` is run with
``ENGINE_SIGNOFF_ARGS="-j 4 --record" CLUSTER_SIGNOFF_ARGS="-j 4 --record"``,
and runs/signoff.csv is committed. The top's routing check holds about 14 GB
in its router; the closing run peaked at 21 GB of memory in use.

Status
======

The release 1.4 run, ``make signoff`` of commit 420711e in a fresh clone,
gave SIGNOFF PASS on both levels. The partition's release bars passed; the
top's were not run, since its mutant bar by the design's own bench (85%) is
not met (83.3%). The flat IR drop stays open, as in every earlier release on
the same grid and bump array, and signoff/pending lists it with its figures.
The release notes give the figures of release 1.4 and the items that stay
open.
