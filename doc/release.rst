===========
Release 1.0
===========

The window-decoder cluster decodes a stream of spatially coupled LDPC
positions in a chain of four identical decoder engines, each running one
layered offset-min-sum iteration with 64 check-node lanes, one position every
32 cycles. It is built in ASAP7 at 1.0 GHz as two levels, the partition
``ldpc_engine``, hardened once and placed four times, and the top
``ldpc_cluster``. Release 1.0 hands both levels to chip integration, which
places two clusters.

The release is not signed off. The whole sign-off of the checkout that this
release will be built from has not been run yet, and two IR-drop items are
open (see Open items). The results below come from the latest run records and
will be replaced by that run.

Contents
========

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
=======

.. note::

   These are the latest recorded figures, not those of the release build.
   They come from runs on several layouts, and no single run has given them
   together. The final clean run replaces every row of the results table.

The runs are named by the commit that built their layout.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - What ran
     - Run record
   * - c5d7dbc, whole run
     - ``make signoff`` from a clean checkout, both levels
     - *Both levels: whole sign-off from a clean checkout*
   * - d764b12
     - five DRC seeds on the partition's layout, the same as that of
       c5d7dbc, and the mutant checks of both levels
     - *Engine partition: DRC sample with further seeds*, *Mutant survivors
       of the default draw*
   * - c5d7dbc, flat IR
     - ``make flat-ir`` on the layouts and power reports of c5d7dbc
     - *Both levels: flat static IR drop*
   * - 03d810c
     - partition with the pin-edge areas and hold repair without padding,
       sign-off's placement, electrical, slack and power checks
     - *Engine partition: pin-edge congestion and hold repair without
       padding*
   * - b64d2e9
     - a rebuild of the 03d810c partition flow, sign-off's slack check
     - same
   * - fe520b0
     - top with its hold repair and memory clock taps, on the partition of
       c5d7dbc, sign-off's slack, clocks and electrical checks, flat timing,
       the port table and the clock-tree check
     - *Top hold buffers at their cause*, section Second round, and *Flat
       slack at the partition ports*
   * - 9474a27
     - ``make flat-ir`` with wide M7 straps over the engines
     - none, the figures are quoted by the commit

Setup figures and power rest on the memories' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 26 16

   * - Figure
     - Level
     - Limit
     - Value
     - Run
   * - Whole sign-off of the release checkout
     - both
     - SIGNOFF PASS at each level
     - not yet run
     -
   * - Sign-off command
     - partition
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - c5d7dbc, whole run
   * - Sign-off command
     - top
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 checks passed, ir open
     - c5d7dbc, whole run
   * - Throughput, workload run
     - both
     - 32 cycles per position
     - 32
     - c5d7dbc, whole run
   * - Setup WNS at SS, sign-off slack check
     - partition
     - >= 0
     - +63.2 ps
     - 03d810c
   * - Hold WNS at FF, sign-off slack check
     - partition
     - >= 0
     - +2.0 ps
     - 03d810c
   * - Hold WNS at FF, sign-off slack check
     - partition
     - >= 0
     - +3.5 ps
     - b64d2e9
   * - Setup WNS at SS, sign-off slack check
     - top
     - >= 0
     - +32.3 ps
     - fe520b0
   * - Hold WNS, sign-off slack check
     - top
     - >= 0
     - +4.4 ps (shift, FF)
     - fe520b0
   * - Flat setup WNS at SS
     - both
     - >= 0
     - +31.2 ps
     - fe520b0
   * - Flat hold WNS at FF
     - both
     - >= 0
     - +5.1 ps
     - fe520b0
   * - Port budgets after the one rebudget
     - partition ports
     - no miss over 10 ps
     - none over 10 ps, smallest margins +32.3 ps setup and -0.6 ps hold
     - fe520b0
   * - Clock insertion delay, flat, SS
     - both
     - <= 600 ps
     - 569.8 ps
     - fe520b0
   * - Clock skew, flat
     - both
     - <= 100 ps
     - 44.1 ps at SS, 47.4 ps at FF
     - fe520b0
   * - Worst clock-pin slew
     - partition
     - 60 ps
     - 44.7 ps
     - c5d7dbc, whole run
   * - Worst clock-pin slew
     - top
     - 60 ps
     - 36.2 ps
     - fe520b0
   * - SLVT share of cells
     - partition, top
     - <= 28% each
     - 0.7%, 5.2%
     - c5d7dbc, whole run
   * - Outline
     - partition, top
     -
     - 103.68 x 238.14 um, 289.656 x 543.510 um
     - c5d7dbc, whole run
   * - Plain channel between stacked engines
     - top
     - <= 12 um
     - 10.88 um
     - c5d7dbc, whole run (``make floorplan-check``)
   * - Utilisation, routed
     - partition
     - 54%
     - 52.9%
     - 03d810c
   * - Utilisation, routed
     - top
     -
     - 67.2%
     - c5d7dbc, whole run
   * - Cells at synthesis
     - partition, top
     - 52,000 and 28,000
     - 37,324, 12,911
     - c5d7dbc, whole run
   * - Cells, routed, without fill and taps
     - partition
     -
     - 44,481, of them 2,162 hold buffers
     - 03d810c
   * - Cells, routed
     - top
     -
     - 19,745, of them 1,216 hold buffers
     - fe520b0
   * - Router violations and DRC markers judged
     - partition, top
     - 0
     - 0 and 0 at each level
     - c5d7dbc, whole run
   * - DRC windows checked
     - partition
     -
     - 152 of 264 over five seeds
     - d764b12
   * - DRC windows checked
     - top
     -
     - 319 of 1,595, sign-off's own sample
     - c5d7dbc, whole run
   * - LVS
     - partition, top
     - pass
     - passed, memories as black boxes
     - c5d7dbc, whole run
   * - Equivalence
     - partition, top
     - proven
     - passed at both, 7 of the partition's 38,527 points on random
       simulation
     - c5d7dbc, whole run
   * - Mutants
     - partition, top
     - sign-off's bars
     - both met, 1 and 8 survivors
     - d764b12
   * - Scan flush
     - both
     - every chain shifts
     - 4 partition chains and 16 top chains of 3,311 to 3,313 flops shift
       through
     - c5d7dbc, whole run
   * - Four-state run
     - top
     - no control output unknown after reset
     - RTL and netlist pass
     - c5d7dbc, whole run
   * - Power, workload, typical corner
     - partition
     -
     - 76.35 mW
     - 03d810c
   * - Power, workload, typical corner
     - top with engines
     -
     - 323.6 mW
     - c5d7dbc, whole run
   * - Static IR drop, sign-off ir
     - partition
     - 0.75%
     - 0.56%
     - c5d7dbc, whole run
   * - Static IR drop, sign-off ir, from the bump array
     - top
     - 2.25%
     - 2.38% VDD, 2.95% VSS (open)
     - c5d7dbc, whole run
   * - Static IR drop, flat, from the bump array
     - both
     - 3% per rail
     - 6.58% VDD, 4.98% VSS (open)
     - c5d7dbc, flat IR
   * - Static IR drop, flat, wide M7 over the engines
     - both
     - 3% per rail
     - 4.03% VDD, 4.12% VSS (open)
     - 9474a27

The fixed latencies are properties of the schedule, not of a layout, and are
not replaced. The hand-off hop takes 2 cycles against 4, a posterior group is
readable again 7 cycles after its layer's last read (8 for slot 1) against 8,
and each lane's min1/min2 update takes 1 cycle (the specification's Budgets
section, checked by the reference model).

Open items
==========

- The top's static IR drop, fed from the assumed 100 um bump array, is 2.95%
  on VSS and 2.38% on VDD against its 2.25% share, with M8 and M9 at the
  kit's widest straps. Sign-off draws each engine's 76 mW at one node at its
  centre, and how much of the drop that accounts for has not been measured.
  The item stands in signoff/pending.
- The flat IR drop of both levels, from the same bumps, was 6.58% on VDD
  and 4.98% on VSS against 3%, worst at the posterior memories on the
  engines' outer edges. The wide M7 straps over the engines took it to 4.03%
  and 4.12% by the figures quoted with that change, still over. The item
  stands in signoff/pending. Integration must provide a bump array at least
  as dense as the assumed one (see the integration notes, section Power).
- The top has not been rebuilt on the partition of 03d810c, so flat timing,
  the port table and the top's hold have not been run with it. Hold inside
  the partition reads 4 to 6 ps worse in flat timing than alone, so flat hold
  may miss by a few ps.
- The partition's hold at sign-off is +2.0 ps, where its layout's own report
  gives +4.9 ps. The cause of the 3 ps was not looked for.
- On the layouts after c5d7dbc, DRC, LVS, the sign-off IR drop of both
  levels and the partition's equivalence check have not been run.
- The smallest port hold margin is -0.6 ps, inside the 10 ps allowed. The
  top's repair takes each engine pin's hold budget from the partition's
  fast-corner view only, and nothing covers the slow corner.

Weaknesses and checks not made
==============================

- Figures that time through the memories, the power and every IR-drop figure
  rest on typical-only views and are estimates. DRC and LVS take the
  memories as black boxes.
- The DRC deck runs on a sample of 10 um windows. 112 of the partition's 264
  windows, mostly over the memories and along the north and south edges,
  and most of the top's windows have never been checked. The top's further
  seeds have not been run.
- The partition's equivalence check rests 7 of 38,527 compare points (ring
  counter bits) on random simulation, not proof.
- Setup and hold are judged at SS and FF only. The kit has one set of
  extraction rules, so one SPEF serves every corner.
- Mutant survivors that no bench can see stay, each with its reason in the
  run record *Mutant survivors of the default draw*. Most change only when a
  gated register loads and show only in its gated clock. Survivor 21 shows
  only after 65,536 consecutive failed positions.
- The ECO stage found nothing to repair on either level, so its change path
  has been seen only in runs with a tightened hold margin.
- The same placement seed does not always give the same layout. A rebuild of
  b64d2e9, whose settings differ from 03d810c only in a comment, routed with
  2,450 hold buffers and read +3.5 ps of hold at sign-off. A synthesis of the
  top once gave 12,880 cells where clean builds give 12,917, and the cause
  was not found.
- The worst setup path of the top, from ``llr_first``, carries a hold buffer
  of the route stage on the port's net, which costs about 12 ps of setup.
- No SDC limits clock-path slew, so the project has no check of its own on
  it. Sign-off's clocks check measures clock-pin slew.
- The flat IR-drop model leaves out bump and package resistance and dynamic
  drop. Its resistance inside the partition is higher than sign-off's, so its
  partition part may be pessimistic.

Rebuilding the release
======================

The release is rebuilt from a clean checkout, whose ``build`` link points
to an empty folder under /var/cache. The README lists the tools and packages
that the machine needs, and the Tools notes in tools/ give the versions of
the synthesis, layout, simulation and equivalence tools.

#. ``make signoff ENGINE_SIGNOFF_ARGS="-j 4 --record"
   CLUSTER_SIGNOFF_ARGS="-j 4 --record"`` rebuilds both levels to GDS and
   views, runs the sign-off command on the partition and then the top, and
   runs the project's own checks. It runs at the default thread count,
   because the stage stamps and the layout depend on it. The whole run of
   c5d7dbc took 100 minutes on four cores.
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
