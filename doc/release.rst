========
Releases
========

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
  reasons of the run record *Mutant survivors of the default draw*.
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

A clean checkout rebuilds both releases in one run. The build link must
point to an empty folder under /var/cache.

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

The release is rebuilt from a clean checkout, whose ``build`` link points
to an empty folder under /var/cache. The README lists the tools and packages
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
