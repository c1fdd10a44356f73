Engine partition: clock tree
============================

The first clock trees of ``ldpc_engine``, built on the full-size placement
with the tree on an M5 wire estimate (``set_wire_rc -clock``), a skew bound of
25 ps and a 60 ps slew aim. The plan gives the partition 220 ps of insertion
delay from its clk pin, at the middle of the spine edge.

Insertion delay
---------------

A tree of LVT BUFx12f and BUFx16f cells under a BUFx24 root came out at 217 to
246 ps on the estimate (240 to 262 ps on an earlier placement), seven levels
deep. The same tree in SLVT cells has six levels and 186 to 214 ps, so we
build the tree in SLVT. It has about 330 cells, 0.7% of the partition, and
repair still takes LVT and RVT only.

The estimate turned out pessimistic. On the routed and extracted partition
sign-off reads a mean arrival of 179 ps at SS and 119 ps at FF.

Memory clocks
-------------

The tree builder gives the ten memories a tree of their own, so their clock
pins are taken off the clock before the build. How they are joined again
decides the hold repair at their inputs, which must cover the macros' 50 ps
hold time and the 20 ps of extra uncertainty that repair adds there for their
typical-only views. Their data inputs have over 250 ps of setup slack, so
clocking them early costs nothing.

========================================  ================  ===================
Memory clock pins joined to               Memory arrival    Hold buffers (FF)
========================================  ================  ===================
nearest leaf net                          up to 316 ps,     8,952, stopped at
                                          after registers   the limit at -11.8 ps
net above a leaf buffer, unbuffered       up to 970 ps      not repaired
kept on the clock net (tree builder)      204 to 210 ps     not run
own buffer each, from the root net        107 to 170 ps,    2,389
                                          registers 30 ps
                                          later
own buffer each, behind a buffer beside   131 to 197 ps     3,182
the root (kept)
========================================  ================  ===================

Arrivals are at SS on the estimate, against registers at about 175 to 225 ps.
A memory clock pin loads 25 fF, so two of them on a net of the tree, or ten on
the root net, slowed the registers' branches too. The kept form loads the root
net with one pin and leaves the register tree as it was balanced.

Most of the remaining hold buffers are not at the memories. Before repair, 887
endpoints at FF were short of the 5 ps hold margin: 531 register D pins behind
input ports, whose minimum delay is 0 ps from the mean arrival, 279 memory
inputs and 77 scan inputs.

Scan and clock gates
--------------------

- Scan paths are repaired together with the functional ones, so the repair
  sessions leave scan_en free of its case analysis. Its own paths are cut
  there, since both modes hold it constant. With them timed, repair met a
  -660 ps miss at a clock gate's test pin, and the registers behind that gate
  came out at 539 ps.
- The clock gates are kept at the sizes that the tree builder gave them.
- scan_en has a buffer tree of about 580 cells to its 12,133 flops and 16
  clock gates.

Not checked
-----------

Figures in the table are estimates from the placement, and rest on the
memories' typical-only views.
