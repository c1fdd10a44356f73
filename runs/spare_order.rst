Release 1.3: spare segments at the chain ends
=============================================

In release 1.2 sign-off's equivalence check left the next states of 11 of
the top's 40 axi_clk spare flops undecided. Each of the 11 had its QN on the
scan input of a functional AXI register, and every spare flop whose QN
reached only other spares or a scan output was decided, on either clock
(run record *Release 1.2: whole sign-off*, section Equivalence tried again).
Release 1.3 therefore ends every chain of both levels with its spare flops.
No cell, clock, group or entry of the sign-off configurations changes for
it.

Order
-----

flow/common/scan_chains.tcl and flow/cluster/engine_chains.tcl keep the
location stitch's bands, so each spare stays in the chain of its region,
and order each chain as follows:

- the partition: the band's functional flops in the stitch's column order,
  then its spare flops;
- the top: the functional flop nearest ``scan_in[k]``, the band's functional
  flops, chain k mod 4 of engine k div 4, the functional flop nearest
  ``scan_out[k]`` in the south strip, then the band's spare flops;
- the spares run as a path from the last functional flop, each step to the
  nearest spare not yet taken, and the chain closes on the spare nearest its
  ``scan_out`` pin, taken out of the bands first.

No hold, allowance, exception or inserted entry names a spare or a scan
input. The top's existing hold of the engines' scan inputs stays.

Trial on release 1.2's top
--------------------------

The order was tried first on release 1.2's routed top. ``make
spare-order-trial`` reads a finished top's database, joins its chains again
with the stitch's own procedures and writes the netlist as a DEF for
sign-off's equivalence check alone, with its own output folder. On the
release 1.2 database and partition views (``TRIAL_ODB`` and
``TRIAL_ENGINE_VIEWS`` of the fdc08b4 build), with sign-off 1.6d::

   PASS  equiv        6 of 6 items passed, 20 s
           note: compared only with scan_en = 0, test_mode = 0, u_engine*/scan_in* = 0

The same check on the release layout itself had left the 11 flops
undecided. The order then went into the placement stage of both levels.

Release 1.3 layouts
-------------------

The floorplan check follows every chain on each level's placed DEF and
reports its spare segment, the count of spare flops at its end and their
wire, the sum of Manhattan hops from the last functional flop to the last
spare. From the release 1.3 layouts (a build of 27802ce whose every stage
output equals the release run's, run record *Release 1.3: rebuilding a
commit exactly*):

=========  =====  ======  ======  ========
Level      Chain  Flops   Spares  Wire, um
=========  =====  ======  ======  ========
Partition  0      3,048   17      357.8
Partition  1      3,048   13      247.9
Partition  2      3,048   14      469.2
Partition  3      3,049   16      353.1
Top        0      290     44      504.1
Top        1      291     2       315.2
Top        2      291     3       399.8
Top        3      291     7       512.5
Top        4      291     7       269.5
Top        5      291     1       65.7
Top        6      291     7       310.9
Top        7      291     1       1.5
Top        8      290     12      415.0
Top        9      291     8       526.5
Top        10     291     13      593.6
Top        11     291     7       705.8
Top        12     291     13      749.7
Top        13     291     7       807.0
Top        14     291     13      922.8
Top        15     291     25      1,270.6
=========  =====  ======  ======  ========

The top's flops are its own, with the engine's chain of 3,048 or 3,049 flops
besides, so its chains hold 3,338 to 3,340 in all. Chain 0 takes the south
strip's band, with the four bank groups' 32 flops, and chain 15 the
northernmost, whose segment runs from the south strip to the north end of
the spine and back to its ``scan_out`` pin. Chains 5 and 7 have only their
closing spare.

Shift-mode timing of the segments, flat, from ``make spare-timing`` on the
release 1.3 run's build (every spare flop's scan input of both levels):

=========  ======  ============  ===========  =====================
Scene      Inputs  Setup (ps)    Hold (ps)    Worst hold at
=========  ======  ============  ===========  =====================
func SS    410     +261.9        +44.8        spare_g29_flop_0/SI
func FF    410     +622.2        +7.9         spare_g45_flop_0/SI
shift SS   410     +9,265.4      +44.8        spare_g29_flop_0/SI
shift FF   410     +9,626.3      +7.9         spare_g45_flop_0/SI
=========  ======  ============  ===========  =====================

The 410 inputs are the top's 170 spare flops and the 60 of each of the four
engine placements. With ``scan_en`` held at 0 in function mode the timer
still lists the scan inputs' setup and hold checks; the shift mode's rows are
the ones that bind.

Equivalence in the release 1.3 run (``make signoff``, run record *Release
1.3: whole sign-off*)::

   SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 536 s
           note: compared only with scan_en = 0
   SIGNOFF PASS ldpc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed, 293 s
           note: compared only with scan_en = 0, test_mode = 0, u_engine*/scan_in* = 0

Every spare flop of both levels is decided. At the top 42 spare flops are
on axi_clk and 128 on clk.

A later change that uses spares
-------------------------------

A change that uses spare flops moves them in metal to the front of their
chain's spare segment, right after the last functional flop, so that every
unused spare still feeds only unused spares or the scan output (integration
notes, section Metal-only changes). ``make spare-use-trial`` makes such a
change on the netlist of a finished top (tests/trials/spare_use.tcl): the
first chain with two bank flops behind the front of its segment gives them
up as a 2-bit register, with D on the next states of two register-block
flops of the same clock, and they move to the segment's front. The result
goes through sign-off's equivalence check alone, the spare check with the
two flops listed as used, and the scan flush. The same change with the flops
left in place must fail the spare check.

On the release 1.3 top (the same build)::

   Trial: spare_bank1_flop_2 and spare_bank1_flop_1 become a 2-bit register
   Trial: spare_bank1_flop_2/D on the net of u_register_block.arready_q$_DFF_P_/D
   Trial: spare_bank1_flop_1/D on the net of u_register_block.awready_q$_DFF_P_/D
   PASS  equiv        6 of 6 items passed, 19 s
   Used flops: spare_bank1_flop_1 spare_bank1_flop_2
   Spares: PASS 69 grid groups, 4 bank groups, 1062 spares (170 flops, 2 used), worst reach 20.19 um
   Without the move:
   FAIL spare_g07_flop_0: QN on spare_g07_flop_0_scan_out reaches spare_bank1_flop_2/SI, a used spare, not only unused spares or scan_out
     SCAN FLUSH PASS: 16 chains

The chosen chain was chain 0, whose segment of 44 spares starts with six
grid spares of the south strip and then the bank flops.

Sign-off's equivalence check also passed the variant with the flops left in
place (6 of 6 items). The pattern of release 1.2, an unused spare's QN on the
scan input of a used register, did not leave any state undecided in this
trial, so only the spare check's rule stops such a change.

Not checked
-----------

- The trials change the netlist only. Their DEF keeps the old wires, so no
  router, timing or DRC check has seen a change that uses spares.
- The top's chains carry very different spare counts, since the bands follow
  the flops' placement and the bank's 32 flops stand in the south strip.
