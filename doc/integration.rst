=================
Integration notes
=================

The window-decoder cluster is a hard block of 289.656 x 543.510 um (run
record *Engine partition: narrower outline*), placed twice on the chip. Each
copy has its own clock pin, resets, AXI4-Lite slave and scan chains, and the
two copies share nothing. These notes
list what a copy needs from the chip around it. Port meanings are in the
Window-decoder cluster interface document.

Clocks
======

The core clock enters at ``clk`` on the north edge at the northwest corner.
The cluster's own tree reaches every flop within 600 ps of the pin (550 ps
planned, 565.6 ps at SS and 370.1 ps at FF in flat timing of commit
c5d7dbc), and the chip's tree only has to deliver clk to that pin. Inputs are
constrained as driven by a BUFx4 of the kit and outputs as loaded with 5 fF.

The LLR and decision budgets (400 ps for ``llr_*`` in both directions, 450 ps
for ``dec_*``) count from the mean clock arrival at the cluster's port
registers, not from the pin. The channel emulator and the decision receiver
must therefore be clocked so that their own registers see clk at that mean
arrival, within the chip's skew budget. A neighbour clocked straight from the
cluster's pin would be about 550 ps early and would use up the budget. The
mean is taken over every clk register of the cluster, the engines' included.
Sign-off reads it as 510.0 ps at SS on the layout of commit c5d7dbc (run
record *Both levels: whole sign-off from a clean checkout*). The hand-off
constraints of each mode name the register whose clock arrival is that mean
(``-reference_pin``), so the chip's timing can take it from there.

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
that figure. The bumps are taken as centred on the block, with 20 um pads
joined to the M9 straps beneath them. The 42 memory macros are assumed to draw
75 mW in all. The routed partition drops 0.56%. The top drops 2.95% on VSS
and 2.38% on VDD, over its 2.25% share, with M8 and M9 already at the kit's
widest straps (run record *Both levels: whole sign-off from a clean
checkout*). A chip bump map at least as dense as the assumed array, or a
lower macro power, is needed to stay within 3% in all.

Hand-off views
==============

``make engine-views engine-gds`` builds these views for the engine partition
and ``make cluster-views`` for the top, in build/engine/views,
build/engine/final, build/cluster/views and build/cluster/final:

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
     - the block's constraints by mode, as read on the routed block, with
       each budget's reference register named

The partition's constraints and port budgets, and the flat timing reports of
the signed-off run, come with them. The block's Liberty leaves out paths
inside the engines, so the chip's own timing of the interfaces above should
use the flat reports or the netlist with its SPEF.

``make handoff`` collects all of these from one build of both levels into
build/handoff/, with the layout databases, the flat timing reports at SS and
FF in both modes and the port table before and after the rebudget.
MANIFEST.txt there lists every file with its size, SHA-256, the make target
that wrote it and the checkout (``git describe``). Liberty is given at SS, TT
and FF. The kit has one set of extraction rules, so each level has one SPEF,
which serves every corner.

Status
======

Both levels are built from a clean checkout and passed by the sign-off
command but for one item, which stands in signoff/pending: the top's IR drop
from the assumed bump array (see Power). Every hold and setup check, the port
budgets after their one revision, the clock tree, the SLVT share, the
channels, the scan flush and the four-state run pass. The figures and the
list of what was not checked are in the README and the run records.
