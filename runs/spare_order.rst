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

@@CHAINS@@

Shift-mode timing of the segments, flat, from ``make spare-timing`` on the
release 1.3 run's build (every spare flop's scan input of both levels):

@@TIMING@@

Equivalence in the release 1.3 run (``make signoff``, run record *Release
1.3: whole sign-off*):

@@EQUIV@@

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

@@USE@@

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
