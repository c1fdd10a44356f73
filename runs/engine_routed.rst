Engine partition: first routed layout
=====================================

The first runs of ``ldpc_engine`` from the clock tree through global and
detailed routing, fill, GDS and the hand-off views, and the sign-off runs on
them. The outline is unchanged at 106.92 x 238.14 um. The whole flow from
synthesis to the views takes under two minutes on 8 threads.

Results
-------

Setup is at SS and hold at FF, both with 5% OCV, and figures that rest on the
memories' typical-only views are estimates. The placement's figures come from
ideal clocks and estimated wires, the routed ones from sign-off on extracted
wires.

===========================  ==================  ==============================
Figure                       Global placement    Routed, sign-off
===========================  ==================  ==============================
Cells (no fill or taps)      41,640              46,813
Cell area                    7,178 um2           7,699 um2
Utilisation                  50.1%               52.2%
Setup WNS / TNS, func        +39.0 / 0 ps        +57.8 / 0 ps
Hold WNS, func and shift     +22.0 ps (ideal)    +6.6 ps
Clock arrival, mean at SS    ideal               190 ps (latest 222 ps)
Clock skew / port skew       ideal               35.5 / 18.2 ps
SLVT share                   0%                  327 cells, 0.7%
Global route overflow        0                   0
Router violations            not routed          0
IR drop, worst rail          not run             0.47%
===========================  ==================  ==============================

Global routing
--------------

Global routing on M2 to M6 with a quarter of every layer's tracks kept back
left 116 tracks of overflow, 74 of them on M6, in gcells of the lanes. No
further rerouting cleared it. Keeping back a fifth left 37, and a tenth left
none on one placement and one or two on the next. With a tenth kept back and
one free site beside every cell from global placement on, the overflow is 0
at usage near 25%, and the stage stops on any overflow before detailed
routing. The detailed router then closes in about ten seconds, from 3,500
violations after its first pass.

Hold on extracted wires
-----------------------

Our first report of the routed partition showed hold misses of 23.9 ps at SS
and 21.8 ps at FF, where repair on the global routes had left 5 ps in hand,
and a repair after detailed routing found nothing to mend::

   106.7  106.7   clock network delay (propagated)
     0.0  106.7 v input external delay
    25.5  132.7 v input532/Y (BUFx2_ASAP7_75t_R)
          132.7 v u_output.hout_data[259]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   138.7  138.7   clock network delay (propagated)
          -23.9   slack (VIOLATED)

Two things were wrong in the flow. The constraints were read before any wires
were known, so the register that the port budgets count from was picked on an
unwired tree and turned out early. And the extraction never reached the timer,
which timed the routed design without wires, while the repair timed its own
estimates. The stages now read the constraints on estimated or extracted
wires, hand extracted wires to the timer through a SPEF file, and repair setup
and hold once more on extracted wires after detailed routing. In the first
build with these changes that repair added 922 hold buffers, and the partition
met hold by 9.3 ps at FF in our report and 9.0 ps at sign-off.

IR drop
-------

The first sign-off of the layout failed the partition's 0.75% share of IR
drop::

   fail drop/VDD: 1.0947 % (at most 0.75), 7.66 mV at g_posterior[2].u_ram.u_macro (5.26, 89.52)
   fail drop/VSS: 1.0543 % (at most 0.75), 7.38 mV at g_posterior[1].u_ram.u_macro (5.26, 61.44)

Only the seven posterior memories were over; the worst cell dropped 3.4 mV.
Each is 8.36 um wide, narrower than two of the core's M5 straps at 5.4 um, and
takes 1.5 mW. They now have M5 straps of their own at a 1.08 um pitch, joined
to their M4 supply pins and to the M6 straps, and the worst drop is 0.47%
(3.29 mV).

Utilisation
-----------

The routed partition is at 52.2%, short of the plan's 54%. The tree, hold
buffers and repair added 7% to the placed cell area, where the outline allowed
15%. An outline of 103.68 x 238.14 um, which would come out near 54%, left 2
tracks of overflow at global routing with the same settings, so the outline
stays until the top's floorplan can take a narrower partition.

Sign-off
--------

The first whole run on the routed partition (``make engine-signoff``) took 23
minutes with four cores and ended in SIGNOFF FAIL, with 23 checks passed. One
case of the top's bench (clean) failed on the RTL and on the routed netlist
while that bench was being finished, and so did the mutants, which need a
clean bench.

The second whole run, on the same layout and on the bench's files as they
stood an hour later, ahead of their commit, ended in SIGNOFF OPEN with 26
checks passed, among them every layout, timing and deck check, the bench,
gate-level simulation, coverage and mutants::

   PASS  slack        36 of 36 items passed, 338 s
   PASS  bench        14 of 14 items passed, 856 s
   PASS  clocks       10 of 10 items passed, 954 s
   PASS  ir           2 of 2 items passed, 1123 s
   PASS  gatesim      22 of 22 items passed, 1270 s
   PASS  drc          3 of 3 items passed, 1459 s
   PASS  mutants      2 of 2 items passed, 1500 s
   SIGNOFF OPEN ldpc_engine (not signed off): 26 passed; open: rtl, record; ...

Two items stand in the pending list:

- rtl: the check's reader refuses the hierarchical names that the lane-sum
  assertion in ``lane_array.sv`` uses, so the routed netlist is not compared
  with the RTL there. equiv, which compares it with the synthesised netlist,
  passes.
- record: ``runs/signoff.csv`` has no row for the partition yet.

The clock arrival is the mean at SS; the latest register is at 222 ps with
the 5% late derate, about 212 ps without it, against the 220 ps budget.
Setup slack moved from 93 ps to 58 ps between two builds of the same flow, one
on the memory grid of the first sign-off and one on the new one; hold stayed
near 7 to 9 ps at FF.

Not checked
-----------

- The macros have typical-only Liberty and no layout, so every path through
  them, their power and the IR drop are estimates, and DRC and LVS take them
  as black boxes.
- DRC ran on 53 of the die's 264 windows.
- The kit has no antenna rules.
