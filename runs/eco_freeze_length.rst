Release 1.1: FREEZE_LENGTH ECO on the routed top
================================================

The ECO stage (``make eco-top``, ``flow/cluster/eco_freeze_length.tcl``)
starts from release 1.0's final top as make rebuilds it and joins the patch
logic of ``eco/freeze_length_patch.sv`` to it. The figures below are those of
the ECO stage in the release 1.1 run, ``make signoff`` of cb7bbd1 in a clean
clone (run record *Release 1.1: whole sign-off*).

Start
-----

=====================================  ==================================================================
Release 1.0 final DEF, recorded        ``035d0d0c3e2208b6412de043bff6f9e45935ca380dce6e58d3388460f0dc732a``
                                       (``eco/release_1.0.sha256``)
Start DEF as make rebuilt it           the same (``build/eco/top/final/start.sha256``)
=====================================  ==================================================================

The stage prints "the start DEF is release 1.0's" when the two agree, and
reports both values when they differ. It goes on in either case, and the
hand-off package refuses a start that differs.

Cells
-----

=========================  =====  ==========================================  =============================
Cells added                Count  Masters                                     Where (um)
=========================  =====  ==========================================  =============================
Patch gates                181    29 AO32 and 29 inverters behind the 29      x 186.5 to 235.8,
                                  registers' holds, 18 AO21 of the read-back  y 2.7 to 45.4
                                  OR, decode, increment and compare
Scan registers             29     SDFHx1 (15 RVT, 14 LVT): FREEZE_LENGTH,     x 210.0 to 234.4,
                                  write_upper_bits[15:4], write_byte1         y 7.8 to 20.5
Input buffers              13     BUFx2 on ``s_axi_wdata[15:4]`` and          x 280.1 to 286.3, y 1.1
                                  ``s_axi_wstrb[1]``                          (beside their pins)
axi_clk leaf buffer        1      BUFx16f, as ``clkbuf_leaf_5_net220``         x 210.9, y 4.9
Scan-enable buffer         1      BUFx4                                       x 233.9, y 14.3
=========================  =====  ==========================================  =============================

In all 225 cells were added and none was removed, resized or moved. Fill is
not counted: it is removed before legalisation and placed again after it,
with the names that its places give it. Sign-off's frozen check counts the
same 225 added and 0 moved or removed.

The new cells stand on both sides of the burst record's memory, beside the
register block, the burst record and the decision checker
(``runs/eco_region.png``, made by ``make eco-picture``). The cells of the
window x 186 to 236 um, y 0 to 46 um, outside the memory, fill 17.2% of it,
against 15.5% before the ECO (1,896 and 1,684 cells, by a query of the two
databases).

.. image:: eco_region.png
   :width: 600

Joins
-----

- ``finish_failed`` reaches the freeze registers at two gate inputs, found
  by tracing its fan-out: ``_23787_/B3`` (true polarity, into ``frozen``) and
  ``_18674_/B`` (complement, into ``frozen_position``). Each now reads the
  patch's ``finish_failed`` AND ``length_reached`` in its own polarity. No
  other gate input of ``finish_failed`` reaches those registers.
- The D pins of ``s_axi_rdata[15:0]``, ``rresp_error`` and ``bresp_error``
  take the patch's outputs, which pass on release 1.0's D logic except at
  word 6.
- The 29 registers join the scan chain of
  ``u_register_block.snapshot_index[7]``, just before it, ordered by place.
  That chain, chain 0, grows from 278 to 307 flops.
- The registers are clocked by their own leaf buffer on
  ``clknet_2_0__f_net220``, the input net of the register block's nearest
  ungated axi_clk leaf buffer, so no existing leaf takes more sinks.
- Their scan enable comes from a buffer of its own on the input net of the
  register block's scan-enable buffer (below).

``build/eco/top/final/eco_connections.csv`` lists every pin that the stage
connected or moved, and ``eco_changes.csv`` every added cell with its place.

Timing through the new logic
----------------------------

Slack at the registers whose inputs the ECO changed, function mode, on
extracted wires, before (the start layout) and after the ECO
(``eco_endpoints.csv``):

============================================  ============  ===========  ===========  ==========
Register                                      Setup before  Setup after  Hold before  Hold after
============================================  ============  ===========  ===========  ==========
``s_axi_rdata[15]`` (worst setup)             +112.1        +39.2        +67.7        +90.8
``s_axi_rdata[5]``                            +166.7        +54.5        +51.2        +78.7
``frozen_position[10]`` (worst hold)          +291.8        +217.4       +21.8        +21.8
``frozen``                                    +540.9        +399.2       +62.9        +63.2
============================================  ============  ===========  ===========  ==========

The worst setup path through the new logic runs from
``u_core_requests.response_toggle`` through the core read response and
release 1.0's two hold buffers into the patch's OR gate and
``s_axi_rdata[15]`` (+39.2 ps at SS). The worst of the clk-domain freeze is
``u_burst_record.length[1]`` through the increment and compare into
``frozen_position[12]`` (+188.3 ps). At FF the worst hold path through new
cells is ``s_axi_wdata[12]`` into ``write_upper_bits[12]`` (+22.6 ps).

======================  ==============  ==============
Whole top, worst        Start           ECO'd
======================  ==============  ==============
func, SS setup          +40.8 ps        +39.2 ps
func, FF hold           +5.5 ps         +5.5 ps
shift, FF hold          +5.5 ps         +5.5 ps
======================  ==============  ==============

Runs that decided something
---------------------------

- The first ECO took the response registers' D pins into a 2-to-1 mux and
  missed setup by 21.3 ps on ``s_axi_rdata[15]``, whose late core response
  passes release 1.0's two hold buffers. Word 6 gave zero data in release
  1.0, so the patch now ORs FREEZE_LENGTH in after that input, and the patch
  is mapped for area (210 cells): +9.6 ps.
- A repair that may size and buffer only new cells then lifted the worst
  path to +40.8 ps. It now aims at the start's worst setup slack rather than
  the stage's 10 ps margin, so that the new cells do not set the top's worst
  path where sizing can avoid it.
- Sign-off's power check could not match the parasitics to the layout:
  the new names held bare brackets where the layout's own are escaped. The
  stage escapes them now.
- Sign-off's electrical check found 45 scan-enable pins at 0.43 ns slew
  against 0.32 ns, because the 29 new registers had joined the register
  block's scan-enable net, already 16 pins on a BUFx2. They now have a
  buffer of their own (one more cell, 225 in all). The stage's own slew
  count gave none. scan_en is a constant under both modes' case analysis,
  which we take to be the reason.

Not checked here
----------------

- The stage repairs only new cells, so a path of release 1.0 that the ECO
  slows can only be mended by the new cells on it. None missed its margin.
- The density figure is of one window around the new logic, taken by a
  query that is not part of the flow.
