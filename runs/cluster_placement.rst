Cluster top: placement on the complete RTL
==========================================

The runs of ``ldpc_cluster`` from synthesis to global placement on the
committed top RTL (commit d3b9a4d), in which the AXI clock buffer, the clock
mux and the reset bypass are library cells and the AXI reset control is its
own unit. The engine is read through the views of the placed partition
(``CLUSTER_ENGINE_VIEW=abstract``).

Results
-------

All figures are for function mode at SS (0.63 V, 100 C) with 5% OCV, 30 ps of
setup uncertainty and ideal clocks, with wires estimated from the placement.

=======================  =================  ================  ================
Figure                   Committed flow     AXI exception     Top scan chains
=======================  =================  ================  ================
Setup WNS                -143.6 ps          +112.5 ps         +79.0 ps
Setup TNS                -715.1 ps          0 ps              0 ps
Hold WNS                 +28.4 ps           +40.1 ps          +34.5 ps
Cells                    18,663             19,142            21,139
Cell area                2,494.6 um2        2,547.6 um2       3,153.0 um2
Global route overflow    0                  0                 0
=======================  =================  ================  ================

The goal was a placed WNS no worse than -50 ps, and the last run has 79 ps to
spare. Shift mode meets setup by 5.6 ns and hold by 34.5 ps. Each stage takes
under 20 s, and the early sign-off run on the placed DEF passes every check it
runs.

AXI output hold
---------------

The five misses of the committed flow were the slave's ready and valid outputs
behind ``u_axi_reset_control.output_hold``, a clk register that gates them::

   1000.0  clock clk (rise edge)
   1045.1  v u_axi_reset_control.output_hold$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_SL)
   1113.6  v s_axi_wready (out)
   2000.0  clock axi_clk_out (rise edge)
    970.0  data required time (1,000 ps output delay, 30 ps uncertainty)
   -143.6  slack (VIOLATED)

The timer launched the register on the clk edge between two axi_clk edges,
which leaves 1,000 ps for a 1,000 ps output budget. The register changes only
at a clk edge where axi_clk rises, or while the divider is held cleared and no
axi_clk edge follows, so its change always has a whole axi_clk period. The
function-mode constraints now give those paths a multicycle of 2 for setup and
1 for hold, counted on the launching clock, with the reason beside them. The
worst of them then meets setup by 695 ps, and hold keeps its check on the
axi_clk edge that launches the change. The exception rests on the assertion
``output_hold_edge`` in the top RTL, added after these runs, which requires
every change of the hold to come at an axi_clk rise or after two cycles of
divider clear.

Top scan chains
---------------

The top had no scan stage, so its 4,458 flops stayed plain and the engines'
chains were tied off. The flow now swaps every flop for its scan twin after the
floorplan, except the four reset synchronizer stages and the divider, and
stitches sixteen chains after global placement. Chain k runs from
``scan_in[k]`` through about 278 of the top's flops and through chain k mod 4
of engine k div 4.

Ending a chain on the engine's ``scan_out`` failed function mode, because the
port keeps its 400 ps south-edge budget and the northern engines' outputs stand
up to 500 um from the pins::

   330.7  v u_engine2/scan_out[3] (ldpc_engine)
   738.8  v scan_out[11] (out), after twelve buffers
   570.0  data required time
  -168.8  slack (VIOLATED)

That run missed by -168.8 ps (TNS -1,008.3 ps on 11 scan outputs). Each chain
now starts on the flop nearest its ``scan_in`` pin and ends on the flop nearest
its ``scan_out`` pin, after the engine, so both port paths stay in the south
strip. The floorplan check traces all sixteen chains through their engines.

Configuration stations
----------------------

Synthesis keeps every register under its RTL name, so the four
``config_station`` instances keep their equal registers apart: each has its 48
flops (reset, offset, freeze, ring request and address, and the 33-bit
response) in the placed netlist. No change was needed.

Later run with the routed engine
--------------------------------

With the views of the routed partition (``CLUSTER_ENGINE_VIEW=routed``) and the
input buffer's lane widened to 30 um for the global route of the later
stages, placement gives setup +71.5 ps, hold +33.5 ps and 20,941 cells.

Not checked
-----------

- Clocks are ideal here, so hold is not meaningful yet.
- The multicycle on the AXI output hold is asserted in simulation, not proved.
- The scan chains are traced but not shifted in simulation at this stage.
