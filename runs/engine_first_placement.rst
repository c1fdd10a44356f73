Engine partition: first full-size placement
===========================================

The first runs of ``ldpc_engine`` from synthesis to global placement, on the
full RTL (commit 704819a, with the generated schedule package). They set the
outline of the partition and show where the RTL is long.

Results
-------

All figures are at SS (0.63 V, 100 C) with 5% OCV, 30 ps of setup
uncertainty, a 10% derate on the memory macros and ideal clocks, with wires
estimated from the placement.

==========================  =================  ==============================
Figure                      First guess        This run
==========================  =================  ==============================
Outline (um)                90.07 x 238.14     106.92 x 238.14
Cells after synthesis       26,000 (plan)      37,114 (12,133 flops)
Cell area after synthesis   not known          5,810 um2 (macros 5,102 um2)
Utilisation, placed         not known          50.1%
Utilisation, projected      54%                54.4% (placed cells + 15%)
Setup WNS / TNS, func       not known          +41.8 ps / 0 ps
Hold WNS, func              not known          +21.9 ps
Global route overflow       not known          0 (20.3% of the tracks used)
==========================  =================  ==============================

Stage runtimes were 5 s for synthesis, 1 s each for the floorplan, the scan
swap and the power grid, 7 s for global placement, about 2 s for each timing
report and 1 s for the physical checks. The equivalence check of the placed
netlist against the RTL took 11 s and passed, and the early sign-off run on the
placed DEF took 72 s and passed every check it runs.

Cell count
----------

Synthesis gave 37,114 cells against the plan's 26,000. Three groups explain the
difference:

- 12,133 flops, a third of the cells. The Q delay line alone holds 3,584 (eight
  stages of 448 bits), the record staging 2,240 and the hand-off registers
  1,024.
- 10,347 inverters. Every flop is a DFFHQN, since only that cell has a scan
  twin, and registers keep their polarity for the equivalence checks, so most
  flops drive an inverter.
- 4,144 AO32 cells, most of them in the shifter, the delay line and the record
  staging.

The cells are small, so area grew less than the count: 5,810 um2 of cells.

Outline
-------

The first guess of 90.07 x 238.14 um gave 53.9% before the scan swap on a
work-in-progress RTL, so the routed partition would have come out near 63%. We
kept the height, which sets the hop length on the spine, and widened the
partition to 106.92 um for 54% at sign-off. The floorplan check
(``scripts/check_floorplan.py``) puts the placed design at 50.0%, within its
band of 48.7% to 50.7%.

Hand-off registers
------------------

Left to the placer, the 512 hout registers lay 27 um from their pins on
average and up to 85 um. The floorplan now finds the registers behind every
hin and hout port and holds them in a 6.48 um region along the spine edge.
Setup at placement rose from +26.1 ps to +41.8 ps.

Worst paths
-----------

Two path classes carry the slot tag of the step control into all 64 lanes in
the cycle that uses it. The worst is Q = P - R (400 endpoints, worst +41.8
ps), where ``u_control.tag_slot[3]`` is compared with the row's index to pick
the old message. The write-back is next (442 endpoints, +65.7 ps)::

    64.3 v u_control.tag_slot[12][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   162.2 ^ _41106_/Y (OR2x2_ASAP7_75t_L)
   265.8 ^ rebuffer5301/Y (BUFx3_ASAP7_75t_L)
   465.4 ^ _44492_/Y (XNOR2x1_ASAP7_75t_L)
   679.9 v _44498_/SN (FAx1_ASAP7_75t_L)
   901.6 ^ _61947_/Y (AO32x1_ASAP7_75t_R)
          u_lanes.g_lane[60].u_lane.write_data[1]$_DFF_P_/D

The write slot is decoded in the step control, spread to the lanes through two
levels of buffers (about 100 ps), compared with the row's index to choose m1
or m2 and the sign of R', added to Q for P' and muxed with the incoming group.
This trace is from the run before the region, where it was the worst path at
+26.1 ps. The next classes are ``row_parity`` (+59.7 ps), the running minimum
into ``final_magnitudes`` (+69.6 ps) and ``outgoing`` (+94.8 ps).

An earlier, unfinished RTL with a stand-in schedule missed by -37.7 ps on the
same write-back path without timing repair, and repair after global placement
took it to +27.5 ps. Repair stays in the flow; on this RTL it found nothing to
do.

Not checked
-----------

- The clock tree is not built, so clocks are ideal and hold is not meaningful
  yet. Shift-mode hold is not repaired.
- Overflow is from a global route of the placement without layer adjustments,
  not from a routed design.
- The abstract views (LEF and one Liberty file for each of SS, TT and FF) are
  written from this placement, so their arcs have no clock insertion delay
  inside the partition. Figures that rest on the macros' typical-only models are
  estimates.
