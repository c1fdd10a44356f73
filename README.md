# Window-decoder cluster

The window-decoder cluster is the SC-LDPC decoding core of an FEC emulation ASIC for
coherent-optical test instruments. Coupled positions of 512 coded bits arrive as 5-bit LLRs on a
160-bit stream, pass a chain of four identical decoder engines (one layered offset-min-sum
iteration each, 64 check-node lanes, one position every 32 cycles) and leave as hard decisions,
while a checker counts bit errors, failed positions and bursts of failures for software. It is
built in ASAP7 at 1.0 GHz as two levels: the engine partition `ldpc_engine`, hardened once and
placed four times around a central spine, and the top `ldpc_cluster`. RTL freeze is declared in
the specification (section RTL freeze). Release 1.4 mends three defects of release 1.3's top RTL,
makes `make signoff` judge a listed own check by its figures, and is signed off at both levels.

<img src="runs/cluster_layout.png" alt="Routed top with the four engine placements" width="220">

The picture is the routed top of the release 1.4 run (runs/cluster_layout.png, drawn by
`make readme-picture` with flow/common/picture.tcl). runs/cluster_spares.png and
runs/engine_spares.png show where the spare cells stand at each level.

## Release 1.4

This is release 1.4 of the window-decoder cluster. The partition's RTL, layout and views are
release 1.3's byte for byte. The top is laid out again from synthesis, so release 1.4 is a new base
of the top with hashes of its own.

- A stream's last position now ends any open burst, failed or not, so the last burst of a stream
  reads closed, with its whole length and bit errors, within 16 clk cycles of its last decision
  beat and with no further input.
- `dec_data` is 0 in a core reset, as in every other cycle with `dec_valid` low.
- The AXI output hold changes only at a rise of `axi_clk_out`, or while both resets keep it
  stopped and never in the clk cycle before its next rise, as the multicycle that the constraints
  give the ready and valid outputs assumes. The RTL assertion `output_hold_edge` checks that rule.
- The top's bench gains the tests `last_burst`, `reset_decisions` and `output_hold`, each of
  which fails on release 1.3's RTL and passes on release 1.4's, and two standing checks in every
  test (runs/bench_tests_1_4.rst).
- `make signoff` counts a failed own check as open only if signoff/pending lists it with its
  figures, the check ran to its end, and each figure is at or below the row's. A check that cannot
  start, a supply with no path to a bump, or a drop over the listed one fails the run.
- The top's flow builds axi_clk's way from the clock mux to the AXI registers itself, and the
  low-density band before each engine's pin edge is two gcells wide (runs/signoff_release_1_4.rst
  gives the causes).
- The interface states eight behaviours of the ports where a reader looks for them (AXI4-Lite
  answers and times, COMMAND reads in a core reset, b between streams, the first ring entry after a
  re-arm, and a local write taken as an AXI reset starts).

Since release 1.4 the top's bench has one more test, `reset_counters` (c93f684): a core reset
started in each of the 32 cycles of a position's step, after which the counters and STATUS must
read 0 and a freeze command must freeze at position 0. It fails with the decision checker's clear
of its finish flag removed from the core reset, which release 1.4's bench did not see, and passes
on the RTL as it stands (runs/bench_test_reset_counters.rst). The RTL, the layouts and the figures
below are release 1.4's. The release 1.4 run's sign-off ran the bench before this test; `make
signoff` of c93f684 in a fresh clone ran it, at RTL and gate level, and gave `SIGNOFF PASS` at both
levels (28 and 29 checks, record included), flat-ir open and listed as before, exit 0, with all 66
stage outputs equal to release 1.4's. The landing checks on a clone of c93f684 passed 16 of 16
steps in 21 min 0 s while that run shared the machine, with the top's coverage and mutant figures
unchanged.

Every figure below comes from the release 1.4 run, `make signoff` of 420711e in a fresh clone with
an empty build folder (runs/signoff_release_1_4.rst), unless a row names another source.
doc/release.rst gives the contents of every release and how to rebuild each. "Estimate" marks
figures that rest on the memories' typical-only views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (27 checks) | SIGNOFF PASS (28 checks) | runs/signoff_engine.txt, runs/signoff_cluster.txt |
| Sign-off command, release bars | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record included), on a development build whose every stage output equals the run's | not run; the top's mutant bar by its own bench is not met (83.3% against 85%) | `signoff run --release`, runs/signoff_release_1_4.rst |
| Spare flops decided by sign-off's equivalence | every one | 60 of 60 | 170 of 170 (40 on axi_clk) | sign-off equiv |
| Throughput | 32 cycles per position | 32 | 32 | sign-off bench (workload run) |
| Setup, SS, 5% OCV, 30 ps uncertainty | >= 0 | +42.5 ps (estimate) | +73.7 ps (estimate) | sign-off slack |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +7.5 ps at FF | +5.0 ps at FF | sign-off slack |
| Flat setup / hold, both levels | >= 0 | +31.6 ps at SS / +5.4 ps at FF | | make flat-timing |
| Spare scan inputs, flat, shift | >= 0 | hold +10.5 ps at FF, setup +9,248.4 ps at SS (410 inputs) | | make spare-timing |
| Insertion delay, flat | <= 600 ps | 580.8 ps at SS (556.7 ps in release 1.3) | | make check-clock-tree |
| Skew, flat | <= 100 ps | 43.7 ps, function and shift, at SS (46.0 ps in release 1.3) | | make check-clock-tree |
| SLVT share | <= 28% per level | 0.7% | 4.3% | make check-vt-share |
| Plain channels | <= 12 um | 10.88 um | | make floorplan-check |
| Static IR drop, bump array at the top | 0.75% + 2.25% of 3% | 0.47% | 1.70% VDD, 1.58% VSS | sign-off ir |
| Static IR drop, flat from the bump array, both levels in one network | 3% per rail | part below M6 up to 1.07% VDD, 1.06% VSS | 3.02% VDD, 3.21% VSS | make flat-ir: whole 3.95% VDD, 3.86% VSS (open, listed with these figures, runs/ir_drop.rst) |
| Partition port budgets after the one rebudget | misses <= 10 ps | every port within 10 ps of its budget (8,416 checks); 31 hold ports of u_engine1's hout_* over by at most 1.8 ps; smallest margins +61.2 ps setup, -1.8 ps hold | | make port-table |
| Spare groups, cells, flops | plan: about 15 to 20 and 50 to 55 groups | 30 groups, 420 cells, 60 flops | 69 groups and 4 bank groups, 1,062 cells, 170 flops (40 on axi_clk) | make check-spares |
| Spare reach, worst type | <= 25 um | 18.9 um | 21.1 um | make check-spares |
| Spare flops at each chain's end | | 13 to 17 a chain | 1 to 45 a chain | make floorplan-check |
| Die area at RTL freeze | 24,700 / 157,500 um2 | 24,690 um2 | 157,431 um2 | sign-off goals |
| Partition utilisation, routed | 54% | 53.9% | | sign-off placement |
| Cells at synthesis | 52,000 / 28,000 locked | 37,324 | 13,081 | sign-off size |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 86.7% (26 of 30, 1 proved equivalent), 80% (16 of 20); by the design's own bench 83.3% | sign-off mutants |
| Power, workload | | 76.77 mW | 325.38 mW with the four engines | sign-off power |
| Final DEF and GDS, SHA-256 | recorded, rebuilt exactly | 5b200a05...a533, 75b79d09...2c92 (release 1.3's) | e05b0ccb...2681, d16e1fb4...561b | runs/signoff_release_1_4.rst, runs/stage_hashes_release_1_4.txt |
| Hand-off hop, posterior loop, min update | 4, 8, 1 cycles | 2, 7, 1 | | specification; model/check_schedule |

The partition is 103.68 x 238.14 um and the top's die 289.656 x 543.510 um, as in release 1.0.

## Status

Release 1.4 is signed off at both levels. The release 1.4 run, `make signoff` of 420711e in a fresh
clone, gave `SIGNOFF PASS` on the partition (27 checks, runs/signoff_engine.txt) and on the top
(28 checks, runs/signoff_cluster.txt), and every own check passed except the flat IR drop, which
ran to its end within the figures that its pending row lists; the run ended "own checks passed or
listed" with exit 0 after 1 h 44 min 48 s. Both levels' equivalence checks decide every spare flop.
The partition's release bars passed on a development build whose every stage output equals the
run's (29 checks, lock and record included). The top's release bars were not run: by the run's
own mutant figures the top's bench alone catches 25 of 30 mutants (83.3%), below the 85% that a
release asks, so they would not pass (see below). The partition's 34 stage outputs equal release
1.3's, and the run's 66 stage outputs equal those of the development build in another folder
(runs/stage_hashes_release_1_4.txt).

Open, in signoff/pending:

- The flat static IR drop of both levels in one network, fed from the same bump array and powers as
  sign-off (`make flat-ir`, the project's own check), is 3.95% VDD, 3.86% VSS against 3% per rail,
  and its row lists those figures. At its worst instances, the posterior memories on the engines'
  outer edges, the top's part alone is 3.02% VDD, 3.21% VSS; those memories stand 80 to 100 um from
  the nearest bump of each net, M8 and M9 take the kit's widest straps at their closest spacing,
  and M7 over the engines is as wide as the deck allows. Three attempts are recorded in
  runs/ir_drop.rst, and release 1.4 keeps the grid and bumps. Sign-off's own ir check passes at
  both levels.

Weaknesses and checks not made:

- The top's release mutant bar is not met. By the design's own bench, which is what binds at a
  release, the top catches 25 of 30 (83.3%) and 16 of 20 in control logic; with the long-burst
  bench 26 of 30 (86.7%), with mutant 12 proved equivalent. Mutant 13 (`message_store.sv:149`,
  `u_engine3.reset_n` stuck at 1 in `record_beat <= 1'b0`) was proved equivalent in release 1.3's
  run within its 55 s CPU limit, at 42.7 to 50.4 s in five runs; on release 1.4's RTL the same
  sequential proof ran into that limit in both whole runs of this release, and sign-off's
  `patience` does not lengthen it (runs/mutant_bar.rst). The new tests catch no further survivor:
  4, 17 and 19 remain for the reasons in runs/mutant_survivors.rst.
- No metal-only change has been routed on the base. `make spare-use-trial` changes the netlist
  only: its DEF keeps the old wires, so no router, timing or DRC check has seen a change that uses
  spares, and the hand-over's databases have not been read back by a change's start check. The
  trial ran on release 1.4's top (a development build whose stage outputs equal the release run's) and passed
  its equivalence check, its spare check with two flops used and its scan flush, and the spare check
  failed the change without the move. `make spare-order-trial`, which served the change of chain
  order, runs at 1fdd84a on release 1.2's top; on release 1.4's top, whose chains already end with
  their spares, it stops in its stitch call (`dbITerm_connect: the object was destroyed`), and the
  cause was not followed up. Neither trial is part of the build or the landing checks.
- The top's chains carry 1 to 45 spare flops, not the plan's estimate of about 10 each, since
  each spare stays in the band of its region and the bank's 32 flops stand in the south strip; the
  northernmost chain's spare segment runs about 1.27 mm (runs/spare_order.rst). Shift paths are
  timed at 100 MHz and pass.
- The spare groups were sited for a 20 um reach over the row area, which gives 30 groups in the
  partition and 69 at the top where the plan had estimated 15 to 20 and 50 to 55. A first siting on
  the placed logic alone missed 25 um at one cell that repair added late (runs/spare_cells.rst).
- The freeze-decision unit bench is not an extra bench of sign-off: sign-off mutates the top as one
  flattened design, so no bench of two of its modules sees a mutant, and sign-off's mutant build of
  that bench fails in its simulator (`__Vfork_4__sync` undeclared). It stays a landing check with
  its fault run, and the long-burst bench of the whole cluster stands in its place in sign-off.
- The long-burst bench runs about 90 s in sign-off's simulator, over the 40 s that the design file
  gives for the bench's runs together. The landing checks run in three lanes side by side and
  took 15 min 59 s for 16 steps on a clone of 07b6599 on an almost idle machine, and 19 min 34 s
  on a clone of 420711e while the release run shared the machine.
- Release 1.2's layouts were built before the rebuild's fixes and rebuild exactly only in `make
  signoff`'s order (runs/rebuild.rst). Releases 1.0 and 1.1 were built the same way, and a rebuild
  of release 1.0's commit in another goal's order gave another placement; it was not rebuilt again.
- Figures that time through the memories, and the power and IR drop, rest on typical-only views
  and are estimates. DRC and LVS take the memories as black boxes.
- The DRC deck checks a sample of windows. The partition's layout is release 1.3's, where seeds 2
  to 10 and the whole run's sample checked 191 of 264 windows (72.3%). On release 1.4's top the
  whole run's sample and seeds 2 and 3 checked 627 of 1,595 windows (39.3%), with no judged marker;
  the rest were not checked.
- The partition's equivalence check rests 7 of 38,527 compare points (ring counter bits) on
  random simulation, not proof.
- Flat timing runs at SS and FF only; the kit has one set of extraction rules.
- The output multicycle of the AXI ready and valid outputs rests on the RTL assertion
  `output_hold_edge` and the bench's standing check, in simulation; no formal proof covers it.
  The assertion was seen to fail with release 1.3's output-hold logic (runs/bench_tests_1_4.rst).
- The top's SLVT share rose from 1.9% to 4.3% with the new clock way and placement; where the
  extra SLVT cells stand was not read.
- The partition routes at 53.9% against the specified 54%: the outline was sized with the
  hold repair's padding in it, which the flow no longer adds (runs/engine_congestion.rst).
- The partition's hold budgets are given to the top's repair from its fast-corner view alone.
- The ECO stage found nothing to repair on either level's routed layout, so its change path has been
  seen only in runs with a tightened hold margin (runs/eco_stage.rst).
- No SDC limits clock-path slew, so the project has no own check of it; sign-off's clocks check
  measures clock-pin slew.
- The floorplan check's growth estimate (7% from placement to routing) overstates the growth,
  since hold repair no longer pads; the check still passes.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The landing checks (CI runs `.ci/run`, which installs what they need and calls this): model tests and case check, bench, coverage and mutants at both levels, the partition's unit bench, the freeze-decision unit bench and the long-burst bench in the project's simulator, each with its fault run, the partition's flow through global placement with its spares and its equivalence proof, early sign-off of both levels, the floorplan and scan check, the spare check on the placed partition with its fault runs, and the stage-hash comparison's fault run. The steps run in three lanes side by side (the top's bench, coverage and mutants on 8 cores; the other benches; the flow steps), and once all have ended each step's verdict and time is printed in a fixed order, with the last lines of a failed step's log; the last line counts passed and failed steps (16 steps, 15 min 59 s on a clone of 07b6599 on an almost idle machine, 19 min 34 s on a clone of 420711e while the release run shared the machine, and 21 min 0 s on a clone of c93f684 while a whole sign-off run shared it). |
| `make signoff` | Rebuilds both levels from a clean checkout to GDS and hand-off views, spares included, runs the sign-off command on the partition and then on the top, and runs the project's own checks (flat timing and the port table, clock tree, SLVT share, flat IR drop, scan flush, four-state run, floorplan, spares, the timing views' corner order). The own checks run as `make own-checks`: a check that fails leaves the run open rather than failed only if signoff/pending lists it with its figures (`FIGURE<=VALUE` after the name), it ran to its end and wrote its figures file under build/own_checks/, and each figure is at or below the row's (scripts/own_check_verdict.py, with tests/test_own_check_verdict.py); any other failure fails the run. After a change that moves the recorded figures, add `ENGINE_SIGNOFF_ARGS="-j 4 --record" CLUSTER_SIGNOFF_ARGS="-j 4 --record"` and commit runs/signoff.csv. The top's routing check holds about 14 GB in its router; a run that shared the machine with other sign-off runs was once stopped for memory. |
| `make engine-place`, `engine-route`, `engine-eco`, `engine-gds`, `engine-views` | Partition stages and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode); each stage is redone only when the content of its inputs changes. |
| `make cluster-place`, `cluster-cts`, `cluster-route`, `cluster-eco`, `cluster-gds`, `cluster-views` | Top stages and hand-off views, on the partition's routed views (`CLUSTER_ENGINE_VIEW=routed`). |
| `make flat-timing`, `port-table`, `check-clock-tree`, `check-vt-share`, `flat-ir`, `floorplan-check`, `scan-flush`, `four-state` | The project's own checks, each on its own. `flat-ir` needs both levels' sign-off power reports under build/signoff/ and writes build/flat_ir/report.txt and worst_nodes.csv, and each rail's worst drop to build/own_checks/flat-ir.txt as the run's last step. |
| `make unit-bench`, `unit-bench-fault` | The partition's unit-bench cases that its sign-off configuration lists, on the RTL in the project's simulator; a case fails on any assertion failure. The fault run inverts the expected ring entries and passes only if every case then fails. |
| `make freeze-unit-bench`, `long-burst-bench` and their `-fault` runs | The freeze decision's unit bench (decision checker and burst record, past the 65535 stop) and the long-burst bench of the whole cluster (one burst of 65,567 failed positions, also an extra bench of the top's sign-off), in the project's simulator. Each fault run expects a wrong value and passes only if the bench then fails. |
| `make check-spares`, `check-spares-placed`, `check-spares-fault` | The spare check on each level's final DEF (count of each type in each group, reach of each type from every logic cell against 25 um, tie connections, and each spare flop's D, SE, SI, QN and clock leaf, an unused flop's QN reaching only unused spares or a scan output), which writes the spare tables to build/spares/; the same on the placed partition; and its fault runs (one group removed, one flop's SE on its tie, a functional flop's SI on an unused spare's QN). A change lists the spare flops that it uses in `SPARE_ENGINE_USED` or `SPARE_CLUSTER_USED`. |
| `make spare-order-trial`, `spare-use-trial` | Trials on a finished top's netlist (`TRIAL_ODB`, partition views in `TRIAL_ENGINE_VIEWS`): the first joins the chains again with the stitch's own order and runs sign-off's equivalence check alone; the second turns two bank flops into a 2-bit register, moves them to the front of their spare segment, and runs the equivalence check, the spare check and the scan flush, and expects the spare check to fail without the move (runs/spare_order.rst). |
| `make stage-hashes`, `stage-hashes-fault` | Lists the SHA-256 of every stage's outputs of both levels, from the synthesized netlist to the GDS and the hand-off views, in build/stage_hashes.txt; `python3 scripts/compare_stage_hashes.py A B` names the first stage where two lists differ. The fault run changes one byte and removes one output, and passes only if the comparison fails (runs/rebuild.rst). |
| `make spare-timing` | The worst flat setup and hold slack at the spare flops' scan inputs, scene by scene, from the flat timing's lists. |
| `make check-views`, `check-views-fault`, `check-views-two-corners` | The corner order of each level's timing views: every output delay arc, the clock's insertion and the minimum period must grow from the fast to the typical to the slow view (runs/timing_views.rst). The fault runs give the partition's slow view as its fast one, and write a fast view in one session with two corners loaded; each passes only if the check fails. |
| `make handoff` | Gathers one build of both levels into build/handoff/ (databases, GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, the spare tables, the partition's constraints and budgets, the flat timing reports and the port table before and after the rebudget), with MANIFEST.txt giving each file's size, SHA-256, the make target that wrote it and the checkout. |
| `make engine-layout-picture`, `readme-picture`, `spare-pictures` | Draw the routed partition (runs/engine_layout.png, with only its ports' wires so that macros, link strip and pins show), the routed top (runs/cluster_layout.png), and both levels with their spares highlighted (runs/engine_spares.png, runs/cluster_spares.png). |
| `make flat-excerpts` | Writes runs/flat_timing_excerpt.txt, the worst setup and hold path of the flat timing at SS and FF in both modes. |
| `make drc-coverage LEVEL=engine SEEDS="1 2 3"` | Runs the sign-off command's drc check once for each seed on the final layout of the level (`engine` or `cluster`), side by side, each drawing another sample of windows, and writes build/drc/coverage_LEVEL.txt: the share of the die's windows that the runs checked together, each run's result and the union's markers. `DRC_MORE` adds other runs' folders on the same layout. |
| `make flat-ir-fault` | Runs the flat IR-drop check with the top's M7 straps cut over u_engine2, and passes only if the check then fails for that placement. |
| `make bump-sources` | Writes the feed points of the assumed bump array (signoff/ldpc_cluster_bumps.toml) from the routed top's straps; sign-off of the top stops while the committed file differs. |
| `python3 -m model.report` | The reference model's code, schedule checks and error rates. |

The route stage of each level writes build/engine/route/ or build/cluster/route/, and the ECO stage
(`engine-eco`, `cluster-eco`) turns that into the final database in build/engine/final/ or
build/cluster/final/, which the GDS, the views and sign-off read. On extracted wires it repairs slew,
capacitance, fanout, setup and hold wherever a mode misses its limit or the route stage's margin at SS
or FF, routes the changes incrementally, and lists every changed cell in eco_changes.csv. It runs in
`make signoff` whether or not it changes anything, and its log ends with the worst slack of each mode
and corner before and after (runs/eco_stage.rst).

`build/` is a link to a folder under `/var/cache`, made by hand and never committed.

The project needs the installed `signoff` command (the sign-off checks), the synthesis, layout,
simulation and equivalence tools named in tools/README.rst (with their versions and the step each
runs), OpenROAD and KLayout for pictures and the GDS merge, the ASAP7 platform under `$FLOW_HOME`,
Python 3.11 with NumPy, SciPy (the sparse solver of the flat IR-drop check) and pytest, and GNU
make.

## Where things are

| Path | Content |
|---|---|
| doc/ | specification.rst (the plan as specification, with floorplan and clocking), interface.rst (ports, beats, registers, resets), design_review.rst (review findings and the tests that cover them), integration.rst |
| doc/release.rst | releases 1.4, 1.3, 1.2, 1.1 and 1.0: contents, results with the run behind each, open items, weaknesses, the commit of each release and how to rebuild it |
| model/ | bit-exact reference model, schedule search and checks, case generator |
| rtl/ | RTL of both levels, one module per file; rtl/models/ holds the memories' behavioural models |
| tb/ | top-level self-checking testbench and the long-burst bench; tb/unit/ the partition's beat-level bench and the freeze decision's unit bench; tb/scan/ and tb/xprop/ the scan flush and four-state runs |
| tests/cases/ | generated test cases (model/gen_cases.py) |
| tests/faults/, tests/trials/ | fault inputs of the project's own checks (a timing view written with two corners loaded), and the scripts of the spare trials |
| constraints/ | SDC by level and mode |
| flow/ | stage scripts and settings of both levels |
| tools/ | tool-specific commands, synthesis script and hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations (ldpc_engine, ldpc_cluster), locked limits, pending list, make includes of the own checks |
| runs/ | run table (runs/README.rst), run records, port table, layout pictures, sign-off and flat timing excerpts |
