=================
Integration notes
=================

The window-decoder cluster is a hard block of 296.352 x 543.510 um (run
record *Cluster top: clock tree, routing and GDS*), placed twice on the chip. Each copy has its own clock pin, resets,
AXI4-Lite slave and scan chains, and the two copies share nothing. These notes
list what a copy needs from the chip around it. Port meanings are in the
Window-decoder cluster interface document.

Clocks
======

The core clock enters at ``clk`` on the north edge at the northwest corner.
The cluster's own tree reaches every flop within 600 ps of the pin (550 ps
planned, 560.6 ps at SS and 368.9 ps at FF in the first flat run), and the
chip's tree only has to deliver clk to that pin. Inputs are
constrained as driven by a BUFx4 of the kit and outputs as loaded with 5 fF.

The LLR and decision budgets (400 ps for ``llr_*`` in both directions, 450 ps
for ``dec_*``) count from the mean clock arrival at the cluster's port
registers, not from the pin. The channel emulator and the decision receiver
must therefore be clocked so that their own registers see clk at that mean
arrival, within the chip's skew budget. A neighbour clocked straight from the
cluster's pin would be about 550 ps early and would use up the budget. The
mean is taken over every clk register of the cluster, the engines' included.
In the first flat run it is 538.0 ps at SS (run record *Flat timing of both
levels: first run*). The measured mean arrival is reported by flat timing and
handed over with the timing reports.

The AXI4-Lite master must be clocked by ``axi_clk_out``, which is the
cluster's divided clock forwarded on a south pin, or by a tree balanced to
it. A master on a clk/2 of its own can sit on the wrong phase. The AXI delays
(1.0 ns in and out) count from ``axi_clk_out``. Note that ``axi_clk_out``
stays low while both resets are asserted, and that the start of an AXI reset
may stretch one of its low phases to two clk periods.

The slave's outputs change only at rising edges of ``axi_clk_out``. Its ready
and valid outputs come through a clk register that changes on the clk edge
at which ``axi_clk_out`` rises, and the cluster's constraints time those five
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

Test
====

The cluster is signed off in two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk
     - Port delays
   * - func
     - 0
     - 0
     - 1.0 GHz
     - as above
   * - shift
     - 1
     - 1
     - 100 MHz
     - 4.0 ns in and out on ``scan_in`` and ``scan_out``

There are 16 scan chains of about 3,300 flops, from ``scan_in[k]`` to
``scan_out[k]``, each through about 278 of the top's flops and one chain of
engine k div 4. In test mode the reset synchronizers are bypassed, so the
reset pins act directly, and the AXI domain is clocked from clk. The tester
holds both resets released while it shifts. Clock gates take ``scan_en`` as
their test enable.

Power
=====

The supply pins are VDD and VSS on the top's M9 straps, and M8 and M9 over
the cluster belong to its grid. The cluster's signals use M1 to M7, so the
chip routes no signal over it. Static IR drop inside the cluster is held to
3% of the supply, 0.75% in each engine and 2.25% at the top, assuming
flip-chip bumps at 100 um pitch over the whole block with VDD and VSS
alternating in both directions, each landing on M9. A sparser bump array, or
the drop in the package and the chip grid above the bumps, comes on top of
that figure. The 42 memory macros are assumed to draw 75 mW in all. The
first routed layouts drop 0.47% in the partition and 0.55% at the top, the
top's figure fed over all its M9 supply pins rather than from the bump array
(run records *Engine partition: first routed layout* and *Cluster top: clock
tree, routing and GDS*).

Hand-off views
==============

The Makefile builds these views for the engine partition and for the top:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - merge into the chip layout
   * - LEF
     - placement and routing above the block
   * - Liberty
     - block timing at each sign-off corner
   * - Verilog netlist
     - gate-level simulation and equivalence
   * - SPEF
     - flat timing with extracted parasitics
   * - SDC
     - the block's constraints by mode

The partition's constraints and port budgets, and the flat timing reports of
the signed-off run, come with them. The block's Liberty leaves out paths
inside the engines, so the chip's own timing of the interfaces above should
use the flat reports or the netlist with its SPEF.

Status
======

The cluster is not signed off. Two items are open, and both are listed in the
Design review as B5 and B6:

- Flat clock skew in shift mode is 119.0 ps at SS, against the 100 ps limit.
- The partition port budgets have not yet had their one revision from flat
  timing, and 1,382 ports miss them by more than 10 ps.
