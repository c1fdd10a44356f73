========
Releases
========

Since release 1.4
=================

The top's bench has the test ``reset_counters`` (commit c93f684), which
starts a core reset in each cycle of a position's step and then expects the
counters and STATUS at 0 and a freeze command to freeze at position 0. The
RTL, the layouts and the hand-off views are release 1.4's; release 1.4's
sign-off ran the bench before this test. ``make signoff`` of c93f684 in a
fresh clone ran it and signed off both levels with every stage output equal
to release 1.4's (runs/bench_test_reset_counters.rst).

Release 1.4
===========

Release 1.4 mends three defects of release 1.3's top RTL that showed at its
ports, and makes ``make signoff`` judge a listed own check by its figures.
The partition's RTL is unchanged and its layout is release 1.3's byte for
byte. The top is laid out again from synthesis, with the AXI clock's way
built by the flow and wider pin-edge bands, so release 1.4 is a new base of
the top with hashes of its own.

What changed
------------

- A stream's last position ends any open burst, failed or not. The position
  header's last-of-stream bit travels from the decision path through the
  checker to the burst record, and a burst that the last position begins or
  continues is written once, closed. Before, the entry kept open = 1 with
  the length and bit errors of the burst's first position until the next
  stream pushed a known-zero position out of engine 3, so the last burst of
  every measurement read wrongly. The reference model gives the same rule.
- ``dec_data`` loads 0 in a core reset. Engine 3 could still hand off a beat
  at the top's first reset edge, and ``dec_data`` showed it for one cycle
  with ``dec_valid`` low.
- The AXI output hold changes in the held-divider branch only while the core
  reset is asserted. With the AXI reset reaching the divider in the core
  reset's last cycle, the ready outputs fell one clk period before
  ``axi_clk_out`` rose. The assertion ``output_hold_edge`` now checks what the
  output multicycle rests on, and the constraints and integration notes give
  the true reason.
- The top's bench gains the tests ``last_burst``, ``reset_decisions`` and
  ``output_hold``, each of which fails on release 1.3's RTL, and two
  standing checks: ``dec_data`` and ``dec_last`` are 0 whenever ``dec_valid``
  is low, in a core reset too, and no change of the five AXI ready and valid
  outputs away from a rise of ``axi_clk_out`` is followed by a rise at the
  next clk edge (run record *Bench tests of the release 1.4 fixes*).
- ``make signoff`` counts a failed own check as open only if signoff/pending
  lists it with its figures, the check ran to its end and each figure is at
  or below the row's. A check that cannot start, a rail with no path to a
  bump, or a drop over the listed one fails the run.
- The top's clock tree: axi_clk runs from the mux at the root through a
  buffer and a run of trunk buffers down the spine to the middle of the AXI
  registers in the south strip, where a BUFx12f leaf buffer drives each group
  of up to 32. The tree builder had taken that way to 6 levels on the mended
  netlist, and the divider branch then set every branch's aim, so flat
  insertion was 608.6 ps against 600. The low-density band in front of each
  engine's pin edge is 6.48 um wide instead of 3.24, since the tightest
  gcells stood just outside the narrower band and one placement left an M3
  edge there a track over (run record *Release 1.4: whole sign-off*).
- The interface states eight behaviours of the ports where a reader looks
  for them: SLVERR for any write to a read-only or unmapped address, data 0
  with every SLVERR read, the answer times, COMMAND reads in a core reset,
  b between streams, the first ring entry after a re-arm, and a local write
  taken as an AXI reset starts.

Results
-------

Every figure comes from the release 1.4 run, ``make signoff`` of commit
420711e in a fresh clone (run record *Release 1.4: whole sign-off*), unless
the row says otherwise. The partition's release bars ran on a development
build whose every stage output equals that run's. Setup figures, power and
IR drop rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Partition
     - Top
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - Sign-off command, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, lock and record included
     - not run; the mutant bar by the design's own bench is not met
   * - Spare flops decided by sign-off's equivalence
     - every one
     - 60 of 60
     - 170 of 170 (40 on axi_clk)
   * - Spare flops per chain, at its end
     -
     - 13 to 17
     - 1 to 45
   * - Worst reach of any spare type
     - 25 um
     - 18.89 um
     - 21.08 um
   * - Throughput, workload run
     - 32 cycles per position
     - 32
     - 32
   * - Setup WNS at SS
     - >= 0
     - +42.5 ps
     - +73.7 ps
   * - Hold WNS at FF
     - >= 0
     - +7.5 ps
     - +5.0 ps
   * - Flat setup and hold WNS, SS and FF
     - >= 0
     - +31.6 ps, +5.4 ps
     -
   * - Spare scan inputs, flat, shift mode
     - >= 0
     - hold +10.5 ps at FF, setup +9,248.4 ps at SS (410 inputs)
     -
   * - Port budgets after the one rebudget
     - no miss over 10 ps
     - 8,416 checks, none over by more than 10 ps (31 hold ports of u_engine1's hout_* over by at most 1.8 ps); smallest margins +61.2 ps setup, -1.8 ps hold
     -
   * - Clock insertion delay and skew, flat, SS
     - 600 ps, 100 ps
     - 580.8 ps, 43.7 ps
     -
   * - Longest and shortest scan chain
     -
     - 3,341 and 3,339 flops (partition alone 3,049 and 3,048)
     -
   * - SLVT share of cells
     - 28% each
     - 0.7%
     - 4.3%
   * - Utilisation, routed
     - 54% (partition)
     - 53.9%
     - 67.1%
   * - Cells at synthesis
     - 52,000 and 28,000
     - 37,324
     - 13,081
   * - Coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 98.8% (99.9%, 98.2% by the design's own bench)
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 100%
     - 86.7% (26 of 30, 1 proved equivalent), 80%; by the design's own bench 83.3%
   * - Power, workload, typical corner
     -
     - 76.77 mW
     - 325.38 mW with the four engines
   * - Static IR drop, sign-off ir
     - 0.75% and 2.25%
     - 0.47%
     - 1.70% VDD, 1.58% VSS
   * - Static IR drop, flat from the bump array (own check)
     - 3% per rail
     - 3.95% VDD, 3.86% VSS (open, listed with these figures)
     -
   * - DRC windows checked, with further seeds, and judged markers
     - every window
     - 191 of 264 (72.3%), none (release 1.3's layout, seeds 2 to 10 and the run's own)
     - 627 of 1,595 (39.3%), none (seeds 2 and 3 and the run's own)
   * - SHA-256 of the final DEF
     -
     - 5b200a05...a533 (release 1.3's)
     - e05b0ccb...2681
   * - SHA-256 of the GDS
     -
     - 75b79d09...2c92 (release 1.3's)
     - d16e1fb4...561b

Open items
----------

- The flat static IR drop, the project's own check, stays over 3% per rail
  on the grid and bump array of releases 1.0 to 1.3 (3.95% VDD, 3.86% VSS),
  and signoff/pending lists it with those figures.
- The top's release mutant bar is not met. By the design's own bench the top
  catches 25 of 30 (83.3%) against 85%. Mutant 13, which release 1.3's run
  proved equivalent within the sequential proof's 55 s CPU limit, ran into
  that limit on release 1.4's RTL in both whole runs, and the new tests
  catch no further survivor. The top's release bars were therefore not run.
- No metal-only change has been routed on this base. The spare-use trial
  changes the netlist only; it passed on release 1.4's top.

Release 1.0's weaknesses apply to release 1.4 as well, with the figures of
the release 1.4 run where they differ.

Rebuilding the release
----------------------

The release is rebuilt from a clean clone of 420711e whose ``build`` link
points to an empty folder under /var/cache.

#. ``make signoff ENGINE_SIGNOFF_ARGS="-j 4 --record"
   CLUSTER_SIGNOFF_ARGS="-j 4 --record"`` rebuilds both levels from
   synthesis to GDS and views, runs the sign-off command on the partition and
   then on the top, and runs the project's own checks.
#. ``make stage-hashes`` lists every stage's outputs. Compared with
   runs/stage_hashes_release_1_4.txt by ``python3
   scripts/compare_stage_hashes.py``, every file must agree, the final DEF
   and GDS of both levels among them.
#. ``make handoff`` gathers the hand-off set, whose MANIFEST.txt gives the
   same SHA-256 for both levels' final DEF and GDS.


Release 1.3
===========

Release 1.3 is release 1.2's spare base signed off at both levels and rebuilt
byte for byte from the repository. RTL, benches, spare plan, floorplan,
limits and budgets are release 1.2's. The scan chains are ordered anew and
the placement no longer follows make's goal, so both levels are laid out
again and release 1.3 records hashes of its own.

What changed
------------

- Every scan chain of both levels ends with its spare flops: the functional
  flops of its band first (at the top also the engine's chain and the
  functional flop beside ``scan_out``), then the band's spares as a path by
  location, closed by the spare nearest the chain's ``scan_out`` pin. An
  unused spare's QN reaches only another spare's scan input or the scan
  output, and sign-off's equivalence decides every spare flop at both
  levels (run record *Release 1.3: spare segments at the chain ends*). The
  pending row of release 1.2's undecided spares is gone.
- The spare check requires that every unused spare flop's QN reaches only
  unused spares or a scan output, with a third fault run, and a change lists
  the spare flops that it uses. The floorplan check fails a chain whose
  spares are not all at its end, and reports each chain's spare segment.
  ``make spare-order-trial`` and ``make spare-use-trial`` run the order and
  a change that uses spares on a finished top's netlist.
- Each stage's make variables are private to its rule, so the placement no
  longer depends on the goal that make was given, the GDS is written without
  dates, and synthesis and layout run on 4 threads set in the Makefile.
  ``make stage-hashes`` lists every stage output's SHA-256, and
  scripts/compare_stage_hashes.py names the first stage where two lists
  differ (run record *Release 1.3: rebuilding a commit exactly*).
- Flat timing lists the slack at every spare flop's scan input, and ``make
  spare-timing`` gives each scene's worst.
- The landing checks gain the stage-hash comparison's fault run and the
  spare check's third fault run. Their 16 steps took 13 min 0 s in three
  lanes on a clone of 6c522f0 on an almost idle machine.
- The configurations of both levels are unchanged. Sign-off's ``patience``
  does not scale the mutant proofs' CPU limits, so the top's release bar
  still rests on mutant 13's proof (run record *Mutant bar of the top*).

Results
-------

Every figure comes from the release 1.3 run, ``make signoff`` of commit
9825744 in a fresh clone (run record *Release 1.3: whole sign-off*), unless
the row says otherwise. The release bars ran in a clone of 27802ce whose
every stage output equals that run's. Setup figures, power and IR drop rest
on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Partition
     - Top
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - Sign-off command, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks, record included
     - SIGNOFF PASS, 29 checks, record included
   * - Spare flops decided by sign-off's equivalence
     - every one
     - 60 of 60
     - 170 of 170 (42 on axi_clk)
   * - Spare flops per chain, at its end
     -
     - 13 to 17
     - 1 to 44
   * - Spare groups
     - about 15 to 20 and 50 to 55
     - 30
     - 69, and the bank of 4
   * - Spare cells, of them flops
     -
     - 420, 60
     - 1,062, 170
   * - Worst reach of any spare type
     - 25 um
     - 18.89 um
     - 20.19 um
   * - Throughput, workload run
     - 32 cycles per position
     - 32
     - 32
   * - Setup WNS at SS
     - >= 0
     - +42.5 ps
     - +47.4 ps
   * - Hold WNS at FF
     - >= 0
     - +7.5 ps
     - +4.2 ps
   * - Flat setup and hold WNS, SS and FF
     - >= 0
     - +31.6 ps, +5.2 ps
     -
   * - Spare scan inputs, flat, shift mode
     - >= 0
     - hold +7.9 ps at FF, setup +9,265.4 ps at SS (410 inputs)
     -
   * - Port budgets after the one rebudget
     - no miss over 10 ps
     - 8,416 checks, none over by more than 10 ps; smallest margins +69.1 ps setup, -0.6 ps hold
     -
   * - Clock insertion delay and skew, flat, SS
     - 600 ps, 100 ps
     - 556.7 ps, 46.0 ps
     -
   * - Longest and shortest scan chain
     -
     - 3,340 and 3,338 flops (partition alone 3,049 and 3,048)
     -
   * - SLVT share of cells
     - 28% each
     - 0.7%
     - 1.9%
   * - Utilisation, routed
     - 54% (partition)
     - 53.9%
     - 67.1%
   * - Cells at synthesis
     - 52,000 and 28,000
     - 37,324
     - 13,018
   * - Coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 98.8% (99.9%, 98.2% by the design's own bench)
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 100%
     - 90% (27 of 30, 2 proved equivalent), 80%; by the design's own bench 86.7%, and 83.3% with mutant 13 counted as a survivor
   * - Power, workload, typical corner
     -
     - 76.77 mW
     - 325.20 mW with the four engines
   * - Static IR drop, sign-off ir
     - 0.75% and 2.25%
     - 0.47%
     - 1.70% VDD, 1.58% VSS
   * - Static IR drop, flat from the bump array (own check)
     - 3% per rail
     - 3.95% VDD, 3.87% VSS (open)
     -
   * - DRC windows checked, with further seeds, and judged markers
     - every window
     - 191 of 264 (72.3%), none (seeds 2 to 10 and the run's own)
     - 1,104 of 1,595 (69.2%), none (seeds 2 to 9 and the run's own)
   * - SHA-256 of the final DEF
     -
     - 5b200a05...a533
     - 809c0dfb...bfea
   * - SHA-256 of the GDS
     -
     - 75b79d09...2c92
     - 437570a3...be18

Open items
----------

- The flat static IR drop, the project's own check, stays over 3% per rail
  on the grid and bump array of releases 1.0 to 1.2 (3.95% VDD, 3.87% VSS in the release 1.3 run), and
  signoff/pending lists it.
- The top's release mutant bar by its own bench is 26 of 30 with mutant 13
  proved equivalent and 25 of 30 with it as a survivor, below the 85% bar.
  The deciding proof took 42.7 to 50.4 s of its 55 s CPU limit in five runs,
  and the same proof ran into the limit once in a later run of release 1.1.
- No metal-only change has been routed on this base. The trials change the
  netlist only.

Release 1.0's weaknesses apply to release 1.3 as well, with the figures of
the release 1.3 run where they differ.

Rebuilding the release
----------------------

The release is rebuilt from a clean clone of 9825744 whose ``build`` link
points to an empty folder under /var/cache.

#. ``make signoff ENGINE_SIGNOFF_ARGS="-j 4 --record"
   CLUSTER_SIGNOFF_ARGS="-j 4 --record"`` rebuilds both levels from
   synthesis to GDS and views, runs the sign-off command on the partition and
   then on the top, and runs the project's own checks.
#. ``signoff run signoff/ldpc_engine.toml --release -j 4 --out
   build/signoff/release_engine``, then the same for the top with its
   ``-D engine_*`` views as ``make cluster-signoff`` passes them, applies the
   release bars. runs/signoff.csv must hold that build's figures.
#. ``make stage-hashes`` lists every stage's outputs. Compared with
   runs/stage_hashes_release_1_3.txt by ``python3
   scripts/compare_stage_hashes.py``, every file must agree, the final DEF
   and GDS of both levels among them.
#. ``make handoff`` gathers the hand-off set, whose MANIFEST.txt gives the
   same SHA-256 for both levels' final DEF and GDS.

Any goal builds the same layouts from this release on. Release 1.2 and
earlier were built before the fixes, and rebuild exactly only in ``make
signoff``'s order (below).

Release 1.2
===========

Release 1.2 is a new base for both levels. The partition and the top are
laid out again with spare cells in their base layers, so that the next change
can be made in metal alone, and the burst-length freeze of release 1.1 is now
part of the RTL. The function is release 1.1's: FREEZE_LENGTH at 0x0018 makes
a real failed position freeze the rings only once its burst has reached
max(FREEZE_LENGTH, 1) (interface document, sections Registers and Freeze).

What changed
------------

- rtl/ and tb/ take release 1.1's patched sources byte for byte: the
  register block, the burst record, the decision checker and the top's
  wiring, the top's testbench with its ``freeze_length`` run, and the
  freeze-decision unit bench. model/ and the generated cases take the model
  and case patches in the same way. No other RTL or bench file changes, and
  one bench is added (below).
- Both levels carry spare cells: groups of 14 cells within 25 um of every
  standard cell, and at the top a bank of 32 scan flops and 60 gates beside
  the register block (specification, section Spare cells). ``make
  check-spares`` checks them on each level's final DEF and writes the spare
  table.
- The base is pinned. runs/ and the hand-over manifest record the SHA-256 of
  both levels' final DEF and GDS, and the hand-over carries both databases
  and the spare table. The integration notes say how a metal-only change
  starts from them (section Metal-only changes).
- The ECO stage of release 1.1 leaves the build, with its patches, make
  rules and sign-off configuration (eco/, flow/cluster/eco_freeze_length.tcl,
  signoff/ldpc_cluster_eco.toml, designs/ldpc_cluster_eco.json). The top's
  own configuration signs off the new top, with the structure allowances
  that the ECO's configuration had.
- Sign-off counts a new long-burst bench of the whole cluster
  (tb/long_burst_tb.sv) as an extra bench of the top. It runs one burst of
  65,567 failed positions at full rate and checks that the open burst's
  entry is written once, when its length reaches 65535. The freeze-decision
  unit bench could not take that place: sign-off mutates the top as one
  flattened design, so a bench of two of its modules never runs a mutant,
  and sign-off's mutant build of that bench fails in its simulator
  (``__Vfork_4__sync`` undeclared). It stays a landing check with its fault
  run (``make freeze-unit-bench``, ``make freeze-unit-bench-fault``), as
  does the long-burst bench (``make long-burst-bench``, ``make
  long-burst-bench-fault``).
- The location stitch balances the chains again with the spare flops in
  them. In release 1.1 the ECO's 29 flops had made chain 0 the longest, at
  3,340 flops.

Contents
--------

Release 1.2 is release 1.1's repository with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Content
   * - rtl/register_block.sv, rtl/burst_record.sv,
       rtl/decision_checker.sv, rtl/ldpc_cluster.sv
     - FREEZE_LENGTH and the freeze at a burst length
   * - tb/ldpc_cluster_tb.sv, tb/unit/freeze_decision_tb.sv
     - the bench's ``freeze_length`` run and changed registers run, and the
       freeze-decision unit bench
   * - model/
     - the freeze rule, its tests and the case generator's six cases at
       thresholds 2 to 1000
   * - flow/common/spares.tcl
     - creation of the spare groups and the bank in each level's placement
       stage
   * - scripts/check_spares.py
     - the spare check and the spare table
   * - tb/long_burst_tb.sv
     - the long-burst bench of the whole cluster
   * - signoff/ldpc_cluster.toml, signoff/sim.mk
     - the top's configuration with the long-burst bench as an extra bench,
       and the make rules of both unit-level benches
   * - signoff/spares.mk, flow/common/spare_picture.tcl
     - the spare check's make rules, and the pictures of the spares
   * - eco/, flow/cluster/eco_freeze_length.tcl,
       signoff/ldpc_cluster_eco.toml, designs/ldpc_cluster_eco.json
     - removed

``make handoff`` builds the hand-off set of release 1.2 from one build of
both levels: each level's final database and DEF, GDS, LEF, netlist, SPEF,
Liberty and SDC, the spare table of each level, the partition's constraints
and budgets, and the flat timing of both levels. MANIFEST.txt gives every
file's SHA-256, those of the final DEF and GDS of both levels among them.

Results
-------

Every figure comes from the release 1.2 run, ``make signoff`` of commit
fdc08b4 in a fresh clone (run record *Release 1.2: whole sign-off*), unless
the row says otherwise. Setup figures, power and IR drop rest on the
memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Partition
     - Top
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 27 checks passed, equivalence open (a fault of the tool, listed)
   * - Sign-off command, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks, record included
     - not run
   * - Spare groups
     - about 15 to 20 and 50 to 55
     - 30
     - 69, and the bank of 4, and the bank of 4
   * - Spare cells, of them flops
     -
     - 420, 60
     - 1,062, 170
   * - Worst reach of any spare type
     - 25 um
     - 18.93 um
     - 20.19 um
   * - Throughput, workload run
     - 32 cycles per position
     - 32
     - 32
   * - Setup WNS at SS
     - >= 0
     - +69.5 ps
     - +65.9 ps
   * - Hold WNS at FF
     - >= 0
     - +6.9 ps
     - +3.4 ps
   * - Flat setup and hold WNS, SS and FF
     - >= 0
     - +55.8 ps, +5.3 ps
     -
   * - Port budgets after the one rebudget
     - no miss over 10 ps
     - 8,416 checks, none over by more than 10 ps; smallest margins +67.8 ps setup, -2.4 ps hold
     -
   * - Clock insertion delay and skew, flat, SS
     - 600 ps, 100 ps
     - 563.4 ps, 44.0 ps
     -
   * - Longest and shortest scan chain
     -
     - 3,340 and 3,338 flops (partition alone 3,049 and 3,048)
     -
   * - SLVT share of cells
     - 28% each
     - 0.7%
     - 2.7%
   * - Utilisation, routed
     - 54% (partition)
     - 53.9%
     - 67.1%
   * - Cells at synthesis
     - 52,000 and 28,000
     - 37,324
     - 13,165
   * - Coverage, lines and branches
     - 90%
     - 100%, 100% (100%, 98.7% by the design's own bench)
     - 100%, 98.8% (99.9%, 98.2% by the design's own bench)
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 100%
     - 90% (27 of 30, 2 proved equivalent), 80%; 86.7% with mutant 13 counted as a survivor
   * - Power, workload, typical corner
     -
     - 76.66 mW
     - 324.77 mW with the four engines
   * - Static IR drop, sign-off ir
     - 0.75% and 2.25%
     - 0.47%
     - 1.69% VDD, 1.58% VSS
   * - Static IR drop, flat from the bump array (own check)
     - 3% per rail
     - 3.94% VDD, 3.86% VSS (open)
     -
   * - DRC windows checked, with further seeds, and judged markers
     - every window
     - 191 of 264 (72.3%), none (seeds 2 to 10 and the run's own)
     - 1,100 of 1,595 (69.0%), none (seeds 2 to 9 and the run's own)
   * - SHA-256 of the final DEF
     -
     - d04be8ec...646f
     - c72ec734...7875
   * - SHA-256 of the GDS
     -
     - bb29ead4...fbcd
     - 9931c4fd...0b7d

Open items
----------

- Sign-off's equivalence check of the top leaves the next states of 11 of
  the 40 spare flops on axi_clk undecided. Each has D on its tie cell, SE on
  scan_en and QN into scan inputs alone, and the check passed with the same
  flops moved onto a clk leaf in a scratch copy of the DEF, so the fault is
  the tool's. signoff/pending lists it with a reason that starts with
  'tool:', the top's verdict is SIGNOFF OPEN, and ``make check-spares``
  stands in (run record *Release 1.2: spare cells in both levels*). The
  release is therefore not signed off at the top. Run again later on the
  release build with the same sign-off command, the check left the same 11
  undecided; they are the axi_clk spare flops whose QN reaches the scan
  input of a functional register of the AXI clock (11 of the 14 such
  flops, and none of the other 26), and the release bars on the top failed
  on this item alone, with 28 checks passed (run record *Release 1.2: whole
  sign-off*, sections Hand-over and Equivalence tried again).
- The flat static IR drop, the project's own check, was 3.94% VDD and
  3.86% VSS against 3% per rail in releases 1.0 and 1.1. Release 1.2 keeps
  the grid, the bump array and the macro powers, so the item stays in
  signoff/pending while it is over 3% (release 1.2: 3.94% VDD, 3.86% VSS).
- No metal-only change has been made on this base yet. The spares' counts,
  reach and flop connections are checked by ``make check-spares``, but no
  spare has been wired into a function.

Release 1.0's weaknesses (below) apply to release 1.2 as well, with the
figures of the release 1.2 run where they differ. Those of release 1.1 that
concern the ECO stage no longer apply, and the burst length's stop is now
seen by sign-off's mutant bar through the long-burst bench.

Rebuilding the release
----------------------

The release is rebuilt from a clean clone whose ``build`` link points to an
empty folder under /var/cache.

#. ``make signoff ENGINE_SIGNOFF_ARGS="-j 4 --record"
   CLUSTER_SIGNOFF_ARGS="-j 3 --record"`` rebuilds both levels from
   synthesis to GDS and views with their spares, runs the sign-off command
   on the partition and then on the top, and runs the project's own checks,
   the spare check among them.
#. ``signoff run signoff/ldpc_engine.toml --release --out
   build/release/ldpc_engine``, then the same for the top, applies the
   release bars. runs/signoff.csv must hold that build's figures.
#. ``make handoff`` gathers the hand-off set. The SHA-256 of each level's
   final DEF and GDS in MANIFEST.txt must equal the ones recorded in runs/.
#. ``make flat-excerpts readme-picture engine-layout-picture`` writes the
   committed excerpts and pictures, and ``make drc-coverage LEVEL=engine
   SEEDS="1 2 3 4 5"`` and the same with ``LEVEL=cluster`` check further DRC
   windows on the final layouts.

Rebuilding earlier releases
---------------------------

Releases 1.0 and 1.1 are rebuilt from their own commits:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Build inputs
   * - 1.0
     - 8aade8e
     - those of 6cb6f21, whose closing run made the layouts of the release
       run of fed7611 again byte for byte
   * - 1.1
     - 718abf2
     - release 1.0's, with the ECO's patches and stage applied by make

Each is rebuilt in a clone of its own outside the working checkout, because
the lock of the working checkout holds release 1.2's sources, so a rebuild
of an earlier commit inside it fails the lock check, while in a clone with
no lock beside it the lock check has nothing to compare:

.. code-block:: sh

   git clone <repository> /var/cache/luxor-1.0 && cd /var/cache/luxor-1.0 &&
     git checkout 8aade8e && mkdir -p /var/cache/luxor-1.0-build &&
     ln -s /var/cache/luxor-1.0-build build && make signoff

   git clone <repository> /var/cache/luxor-1.1 && cd /var/cache/luxor-1.1 &&
     git checkout 718abf2 && mkdir -p /var/cache/luxor-1.1-build &&
     ln -s /var/cache/luxor-1.1-build build && make signoff

Each release section below gives that release's own steps after the clone.
The commands up to ``make signoff`` were run for both commits, in clones
under /var/cache with an empty build folder linked. There ``signoff run
signoff/ldpc_cluster.toml --only lock --out build/signoff/lockcheck``
reported the lock check not applicable, with nothing compared, and ``signoff
lock`` printed ``LOCK N/A`` and exited 0. The first command's verdict line
read SIGNOFF FAIL only because a run that judges no check fails, and the
lock was the only check asked for. ``make signoff`` was not run in those clones. The
later whole run of 718abf2 in a fresh clone (see Release 1.1) also found the
lock check not applicable at every level.

In the clone of 8aade8e the layout stages were then run from synthesis to
the top's ECO stage (``make engine-views engine-gds`` and ``make cluster-eco
CLUSTER_ENGINE_VIEW=routed``). Both levels built, and synthesis, floorplan,
scan and power grid came out byte for byte as in the release 1.1 run, but
the partition's global placement did not, so the top's final DEF had SHA-256
9e83a6fe... where release 1.0's is 035d0d0c.... Two further placements in
the same clone agreed with each other and with neither. The cause was found
in release 1.3: the stage rules' make variables reached the stages that a
goal built first, so the placement followed the goal, and the release runs
had been made with ``make signoff``. A clone of release 1.2's commit built
in ``make signoff``'s order gives its recorded final DEFs byte for byte, and
its GDS differ only in their writing dates (run record *Release 1.3:
rebuilding a commit exactly*). Releases 1.0 and 1.1 were not rebuilt in that
order.

Release 1.1
===========

Release 1.1 adds a burst-length threshold to the freeze of the engine
rings. A new local register, FREEZE_LENGTH at 0x0018, makes a real failed
position freeze the rings only once its burst, counted as the burst ring
counts it, has reached max(FREEZE_LENGTH, 1). At error-floor rates the freeze
on the first failure of release 1.0 almost always caught an isolated failure;
with the threshold the rings hold the history around a long burst. At its
reset value of 0, and at 1, every other address behaves as in release 1.0.
The interface document gives the register, the rule, the outcome where a
freeze command meets a failure and the useful range (0 to 244).

The change is a functional ECO on release 1.0's routed top, and the
partition is not touched. Release 1.0 stays buildable as it was released.
Release 1.1 is commit 718abf2, and the paths and make rules below are those
of that commit. Release 1.2 took the change into the RTL and removed the ECO
stage.

Method
------

The top is synthesized flat, and synthesis draws its generated gate names
anew after any edit, so a difference of the release 1.0 netlist and one
synthesized from the patched RTL would list most of the top's gates as
removed and added. The ECO was therefore a gate-level patch on the routed
database:

- rtl/ and tb/ stayed as release 1.0 froze them, so that make still rebuilt
  release 1.0. The RTL change and the bench and model changes that went with
  it were patches that make applied to a copy of the frozen sources.
- The start was release 1.0's top as make rebuilt it, and its final DEF had
  to have the release run's SHA-256 before the ECO went on.
- The new logic was synthesized as a module of its own and joined by query
  to named nets of the routed netlist: the ``s_axi_wdata`` and
  ``s_axi_wstrb`` ports, the register block's held address, service state
  and response registers, ``finish_failed`` and the burst record's open and
  length registers. The gate inputs through which ``finish_failed`` reached
  ``frozen`` and ``frozen_position`` were found by tracing its fan-out and
  moved to ``finish_failed`` AND ``length_reached``.
- 29 axi_clk scan flops were added: 16 for FREEZE_LENGTH, 12 that hold
  write-data bits 15:4 and one that holds strobe 1. They were stitched into
  the chain of the nearest register block flop and clocked from a leaf
  buffer of their own, a copy of the register block's nearest ungated
  axi_clk leaf buffer on the same input net, so that no existing leaf grew.
  The ports that the register newly reads got input buffers at the south
  edge.
- New cells were legalised beside the logic that they joined, with every start
  cell locked. The ECO's repair could size or buffer only new cells and nets,
  and only the changed nets were routed, incrementally.
- The ECO'd netlist was proved equal to the patched RTL by sign-off's equiv
  and rtl checks. Its own sign-off configuration took the top's locked
  limits and bump array, a frozen table on release 1.0's final database
  (outline, pins, pin order and placement) and goals of no existing cell
  moved and at most 300 cells added and removed.

As built, the ECO added 225 cells (181 patch gates, 29 flops, 13 input
buffers, a clock leaf buffer and a scan-enable buffer) and removed, resized
or moved none. The cells stand on both sides of the burst record's memory,
beside the register block, the burst record and the decision checker (x 186
to 236 um, y 0 to 46 um), where the cells fill 17.2% of that window against
15.5% before. The 29 flops joined chain 0 just before the register block's
``snapshot_index[7]``, and the chain grew from 3,311 to 3,340 flops. They
were clocked by a copy of ``clkbuf_leaf_5_net220`` on
``clknet_2_0__f_net220``. Release
1.0's axi_clk registers arrive at 536 to 537 ps at SS, so the new leaf could
have been up to 63 ps slower before insertion reached the 600 ps limit.
Flat insertion on the ECO'd top stayed at 569.4 ps. The run record *Release
1.1: FREEZE_LENGTH ECO on the routed top* gives the joins and the slack
through the new logic before and after.

Contents
--------

Release 1.1 is release 1.0's repository with these additions:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Content
   * - eco/patches/
     - the RTL change (register block, burst record, decision checker and
       their wiring), the model's freeze rule and tests, the bench's new run
       and the changed registers run, the freeze-decision unit bench and the
       case generator's new cases, each a patch that ``make eco-sources``
       applies to a copy of the frozen rtl/, tb/ and model/
   * - eco/freeze_length_patch.sv, constraints/freeze_length_patch.sdc
     - the patch logic that the ECO joins to the routed top, synthesized on
       its own
   * - eco/eco.mk, eco/bench.mk, eco/release_1.0.sha256
     - make rules of the ECO and its tests, and the SHA-256 of release 1.0's
       final DEF that the ECO's start is held to
   * - flow/cluster/eco_freeze_length.tcl, flow/cluster/eco_picture.tcl
     - the ECO stage and the picture of its region
   * - tests/cases/length_*
     - six cases of the patched generator (thresholds 2 to 1000)
   * - signoff/ldpc_cluster_eco.toml, designs/ldpc_cluster_eco.json
     - the ECO'd top's sign-off configuration, with the top's locked limits,
       a frozen table on release 1.0's final layout and goals of its own

``make handoff`` builds the hand-off set of release 1.1: the partition as in
release 1.0 and the ECO'd top in place of release 1.0's, with the flat timing
of both levels on the ECO'd top. MANIFEST.txt names the ECO and the SHA-256
of its start DEF, and ``make handoff`` stops if that start is not release
1.0's recorded final DEF.

Results
-------

Every figure comes from the release 1.1 run, ``make signoff`` in a clean
clone of cb7bbd1 continued at 818e955 (run record *Release 1.1: whole
sign-off*), which rebuilt release 1.0 byte for byte, applied the ECO and
signed off the partition, release 1.0's top and the ECO'd top. The
partition's figures are release 1.0's (below). Setup figures, power and IR
drop rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Limit
     - ECO'd top
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, frozen and goals included
   * - Sign-off command, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS (31 checks, record included)
   * - ECO start
     - release 1.0's final DEF
     - SHA-256 equal to the recorded one
   * - Cells added, removed, resized, moved
     - at most 300 added and removed, none moved
     - 225, 0, 0, 0
   * - Throughput, workload run
     - 32 cycles per position
     - 32
   * - Setup WNS at SS, hold WNS at FF
     - >= 0
     - +42.1 ps, +4.6 ps
   * - Flat setup and hold WNS, SS and FF, both levels
     - >= 0
     - +28.6 ps, +5.5 ps
   * - Port budgets after the one rebudget
     - no miss over 10 ps
     - none over 10 ps; smallest margins +63.3 ps setup, +7.9 ps hold
   * - Clock insertion delay and skew, flat, SS
     - 600 ps, 100 ps
     - 569.4 ps, 45.2 ps
   * - Worst clock-pin slew
     - 60 ps
     - 38.2 ps
   * - SLVT share of cells
     - 28%
     - 1.4%
   * - Cells at synthesis (the patched top, whole)
     - 28,000
     - 13,078
   * - Coverage, lines and branches
     - 90%
     - 99.9%, 98.2%
   * - Mutants caught, all and control
     - 85%, 70%
     - 86.7% (26 of 30), 80% (16 of 20)
   * - Power, workload, typical corner
     -
     - 323.44 mW with the four engines
   * - Static IR drop, sign-off ir
     - 2.25%
     - 1.69% VDD, 1.57% VSS
   * - Static IR drop, flat from the bump array (own check)
     - 3% per rail
     - whole 3.94% VDD, 3.86% VSS, top's part 3.01% VDD, 3.19% VSS (open)

The own checks of the same run pass on the ECO'd top (flat timing, the
port table, the clock tree, the SLVT share, the scan flush through every
chain, the four-state run and the floorplan and scan check), and the flat
IR drop fails as listed below. The ECO's own record (run record *Release
1.1: FREEZE_LENGTH ECO on the routed top*) gives where the cells went, the
chain and clock leaf that they joined and the slack through the new logic
before and after.

A later whole run
-----------------

A later single, uninterrupted, clean ``make signoff`` of 718abf2, in a fresh
clone with the default arguments (``-j 4``, ``-j 4``, ``-j 3``) on an
otherwise idle machine of 15 cores and 47 GB, took 3 h 27 min and ended in
SIGNOFF FAIL on the ECO'd top's mutants::

   SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ldpc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 5056 s
   SIGNOFF FAIL ldpc_cluster_eco (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, rebuilt, faults

The ECO'd top caught 25 of 30 mutants (83.3% against at least 85%) with 1
proved equivalent, where the release 1.1 run caught 26 of 30. The
difference is mutant 13 (``message_store.sv:149``, ``u_engine3.reset_n``
stuck at 1 in ``record_beat <= 1'b0``). Release 1.0's top in the same clone
proved it equivalent, but on the ECO'd top its proof ran into its CPU
limit, after which the mutant survived simulation. The ECO'd top's mutant
verdict therefore depended on one proof finishing in time.

Everything else repeated. Release 1.0's final top DEF (035d0d0c...) and the
ECO'd DEF (2ae712db...) came out byte for byte. Setup was +40.4, +42.1 and
+42.1 ps, hold +7.3, +4.6 and +4.6 ps and power 76.40, 323.41 and 323.44 mW
for the partition, release 1.0's top and the ECO'd top. make stopped at the
failure, so the ECO'd top's own checks were not reached in that run.

Open items
----------

- The flat static IR drop, the project's own check, is 3.94% VDD, 3.86% VSS against 3% per
  rail on the ECO'd top, as on release 1.0's: the ECO keeps the grid, the
  bump array and the partition, and its cells add 0.03 mW in the south
  strip, far from the worst nodes (signoff/pending, row flat-ir-eco).

Weaknesses and checks not made
------------------------------

Release 1.0's weaknesses hold for release 1.1 (below). In addition:

- The threshold at 65,535 and the burst length's saturation (mutant
  survivor 21) are seen only by the freeze-decision unit bench (``make
  eco-unit-bench``, in CI), which sign-off's mutant and coverage bars do not
  count. The top's bench cannot reach 65,536 failed positions in its time.
- The ECO'd top meets the mutant bar of the default draw with no mutant to
  spare (26 of 30). Its eight survivors are release 1.0's eight, with the
  reasons of the run record *Mutant survivors of the default draw*. The
  later whole run above missed the bar by mutant 13.
- The ECO stage's own count of slew violations gave none where sign-off
  found the new registers' scan-enable net over its limit (fixed by a buffer
  of their own). Slew, capacitance and fanout of the ECO'd top rest on
  sign-off's electrical check alone.
- The ECO's repair may change only new cells and nets, so a release 1.0 path
  that the ECO slows could be mended only by the new cells on it. None
  missed its margin.
- The density of the ECO region is one query of a window around the new
  logic, not a check of the flow.

Rebuilding the releases
-----------------------

A clean clone of 718abf2 rebuilds both releases in one run, outside the
working checkout of a later release (see Release 1.2, Rebuilding earlier
releases). The build link must point to an empty folder under /var/cache.

#. ``make signoff ENGINE_SIGNOFF_ARGS="-j 4" CLUSTER_SIGNOFF_ARGS="-j 3"
   ECO_SIGNOFF_ARGS="-j 3 --record"`` rebuilds release 1.0 from synthesis,
   signs off its partition and top, applies the ECO, signs off the ECO'd top
   and runs every own check on both tops. The release 1.1 run took 94 min up to the ECO'd top and 76 min from there, as two parts of one run (see its record).
   Release 1.0 alone is ``make engine-signoff engine-views engine-gds`` and
   then ``make cluster-signoff cluster-views CLUSTER_ENGINE_VIEW=routed``.
#. ``signoff run signoff/ldpc_cluster_eco.toml --release --out
   build/release/ldpc_cluster_eco`` applies the release bars to the ECO'd
   top; runs/signoff.csv must hold that build's figures.
#. ``make handoff`` gathers the hand-off set of release 1.1.
#. ``make flat-excerpts-eco eco-picture`` writes the committed excerpt and
   picture of the ECO'd top.


Release 1.0
===========

The window-decoder cluster decodes a stream of spatially coupled LDPC
positions in a chain of four identical decoder engines, each running one
layered offset-min-sum iteration with 64 check-node lanes, one position every
32 cycles. It is built in ASAP7 at 1.0 GHz as two levels, the partition
``ldpc_engine``, hardened once and placed four times, and the top
``ldpc_cluster``. Release 1.0 hands both levels to chip integration, which
places two clusters.

The sign-off command passes both levels (SIGNOFF PASS) in a whole run from a
clean checkout. One target of the requirements is missed: the flat IR drop
of both levels, the project's own check, misses 3% per rail (see Open
items).

Contents
--------

The repository holds the source of both levels, and make builds every
other file from it. Generated files are committed only with their
generators: the pictures, the port table and the sign-off excerpts in runs/,
the bump feed points in signoff/ and the test cases.

.. list-table::
   :header-rows: 1

   * - Path
     - Content
   * - rtl/, rtl/models/
     - RTL of both levels, one module per file, and the memories'
       behavioural models
   * - model/
     - bit-exact reference model, schedule checks and case generator
   * - tb/, tests/cases/
     - self-checking testbench of the top, the partition's unit bench, the
       scan flush and four-state runs, and the generated test cases
   * - constraints/
     - SDC of both levels by mode, and the partition's port budgets
   * - flow/, tools/
     - stage scripts and settings of both levels, and the tool-specific
       commands, synthesis script and hooks
   * - signoff/, scripts/
     - sign-off configuration, limits, bump feed points, pending list and the
       project's own checks
   * - doc/
     - specification, interface, design review, integration notes and these
       notes
   * - runs/
     - run table, run records, port table, layout pictures and sign-off
       excerpts

``make handoff`` builds the hand-off set into build/handoff/ from one build of
both levels:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Files
   * - partition and top
     - final database and DEF, GDS, LEF, Verilog netlist, SPEF, Liberty at
       SS, TT and FF, and SDC for func and shift as read on the routed layout
   * - partition
     - source constraints, port budgets and the setup slack that the
       partition leaves at each port
   * - both levels flat
     - timing reports at SS and FF in both modes, the port table before and
       after the rebudget, and each port's budget and margin

MANIFEST.txt lists each file with its size, SHA-256, the make target that
wrote it and the checkout (``git describe``), which identifies the release.

Results
-------

Every figure comes from the closing run, ``make signoff`` of commit 6cb6f21
in a clean clone with an empty build folder (run record *Both levels: whole
sign-off from a clean checkout, SIGNOFF PASS*), and from the release-bar runs
on its layouts. Those layouts, netlists and recorded figures are the release
run's of commit fed7611 byte for byte (run record *Release 1.0: whole
sign-off*), on whose layouts the DRC seeds ran. Setup figures, power and IR
drop rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Partition
     - Top
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Sign-off command, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Throughput, workload run
     - 32 cycles per position
     - 32
     - 32
   * - Setup WNS at SS
     - >= 0
     - +40.4 ps
     - +42.1 ps
   * - Hold WNS at FF
     - >= 0
     - +7.3 ps
     - +4.6 ps
   * - Flat setup and hold WNS, SS and FF
     - >= 0
     - +28.6 ps, +5.5 ps
     -
   * - Port budgets after the one rebudget
     - no miss over 10 ps
     - none over 10 ps; smallest margins +63.3 ps setup, +7.9 ps hold
     -
   * - Clock insertion delay and skew, flat, SS
     - 600 ps, 100 ps
     - 569.4 ps, 45.2 ps
     -
   * - Worst clock-pin slew
     - 60 ps
     - 43.2 ps
     - 38.2 ps
   * - SLVT share of cells
     - 28% each
     - 0.7%
     - 1.4%
   * - Die area
     - 24,700 and 157,500 um2
     - 24,690 um2 (103.68 x 238.14 um)
     - 157,431 um2 (289.656 x 543.510 um)
   * - Utilisation, routed
     - 54% (partition)
     - 53.3%
     - 67.0%
   * - Cells at synthesis
     - 52,000 and 28,000
     - 37,324
     - 12,976
   * - Cells placed, of them hold buffers
     -
     - 45,609, 3,290
     - 20,621, 858
   * - Router violations, judged DRC markers
     - 0
     - 0, 0
     - 0, 0
   * - DRC windows checked
     -
     - 168 of 264 (63.6%)
     - 831 of 1,595 (52.1%)
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 100%
     - 86.7%, 80%
   * - Power, workload, typical corner
     -
     - 76.40 mW
     - 323.41 mW with the four engines
   * - Static IR drop, sign-off ir
     - 0.75% and 2.25%
     - 0.52%
     - 1.69% VDD, 1.57% VSS
   * - Static IR drop, flat from the bump array (own check)
     - 3% per rail
     - part below M6 up to 1.07% VDD, 1.06% VSS
     - whole 3.94% VDD, 3.86% VSS, top's part 3.01% VDD, 3.19% VSS (open)

The own checks of the same run: flat timing, the port table, the clock-tree check, the SLVT share, the scan flush, the four-state run and the floorplan check pass, and the flat IR drop fails as listed below.

The fixed latencies are properties of the schedule, not of a layout. The
hand-off hop takes 2 cycles against 4, a posterior group is readable again 7
cycles after its layer's last read (8 for slot 1) against 8, and each lane's
min1/min2 update takes 1 cycle (the specification's Budgets section, checked
by the reference model).

Open items
----------

- The flat static IR drop of both levels, the project's own check, is
  3.94% VDD, 3.86% VSS against 3% per rail, worst at the posterior memories on the
  engines' outer edges, where the top's part alone is 3.01% VDD, 3.19% VSS. The item
  stands in signoff/pending. Sign-off's ir check passes at both levels, with
  a different model of the hardened partition (run record *Top IR drop:
  diagnosis and attempts*). Integration must provide a bump array at least as
  dense as the assumed one (integration notes, section Power).

Weaknesses and checks not made
------------------------------

- Figures that time through the memories, the power and every IR-drop figure
  rest on typical-only views and are estimates. DRC and LVS take the
  memories as black boxes.
- The DRC deck runs on a sample of 10 um windows. 168 of 264 (63.6%) of the
  partition's windows and 831 of 1,595 (52.1%) of the top's were checked; the rest,
  mostly over the memories, were not.
- The partition's equivalence check rests 7 of 38,527 compare points (ring
  counter bits) on random simulation, not proof.
- Setup and hold are judged at SS and FF only. The kit has one set of
  extraction rules, so one SPEF serves every corner.
- Layout results varied between builds of the same inputs (placement and the
  routed repair), for a reason not found. The flow tolerates the draws seen.
  The closing run repeated the release run's layouts byte for byte, but one
  repeat does not show that every rebuild does.
- The partition routes at 53.3% against the specified 54%, since hold repair
  no longer pads ends that meet their margin.
- Mutant survivors that no bench can see stay, each with its reason in the
  run record *Mutant survivors of the default draw*.
- The ECO stage found nothing to repair on either level, so its change path
  has been seen only in runs with a tightened hold margin.
- The flat IR-drop model leaves out bump and package resistance and dynamic
  drop. Its resistance inside the partition is higher than sign-off's, so its
  partition part may be pessimistic.
- No SDC limits clock-path slew, so the project has no check of its own on
  it. Sign-off's clocks check measures clock-pin slew.

Rebuilding the release
----------------------

Release 1.0 is commit 8aade8e. It is rebuilt from a clean clone of that
commit, outside the working checkout of a later release (see Release 1.2,
Rebuilding earlier releases), whose ``build`` link points to an empty folder
under /var/cache. The README lists the tools and packages
that the machine needs, and the Tools notes in tools/ give the versions of
the synthesis, layout, simulation and equivalence tools.

#. ``make signoff ENGINE_SIGNOFF_ARGS="-j 4 --record"
   CLUSTER_SIGNOFF_ARGS="-j 3 --record"`` rebuilds both levels to GDS and
   views, runs the sign-off command on the partition and then the top, and
   runs the project's own checks. It runs at the default thread count,
   because the stage stamps and the layout depend on it. The closing run of
   6cb6f21 took 94 minutes on an otherwise idle machine and peaked at 21 GB
   of memory in use; the top's routing check holds about 14 GB in its
   router, and a run beside other sign-off runs was stopped for memory.
#. ``signoff run signoff/ldpc_engine.toml --release --out
   build/release/ldpc_engine``, then the same for the top with the engine
   views given as ``make cluster-signoff`` gives them, applies the release
   bars; the committed runs/signoff.csv must hold that build's figures.
#. ``make handoff`` gathers the hand-off set and its manifest from that
   build.
#. ``make flat-excerpts readme-picture engine-layout-picture`` writes the
   committed timing excerpts and pictures from it. The port table in runs/
   is written by the sign-off run itself.
#. ``make drc-coverage LEVEL=engine SEEDS="1 2 3 4 5"`` and the same with
   ``LEVEL=cluster`` check further DRC windows on the final layouts.

The run's figures then replace the Results table above, each with its run
record, and runs/signoff.csv, runs/signoff_engine.txt and
runs/signoff_cluster.txt are committed with them.
