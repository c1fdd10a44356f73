# Window-decoder cluster

The window-decoder cluster is the SC-LDPC decoding core of an FEC emulation ASIC for
coherent-optical test instruments. Coupled positions of 512 coded bits arrive as 5-bit LLRs on a
160-bit stream, pass a chain of four identical decoder engines (one layered offset-min-sum
iteration each, 64 check-node lanes, one position every 32 cycles) and leave as hard decisions,
while a checker counts bit errors, failed positions and bursts of failures for software. It is
built in ASAP7 at 1.0 GHz as two levels: the engine partition `ldpc_engine`, hardened once and
placed four times around a central spine, and the top `ldpc_cluster`. RTL freeze is declared in
the specification (section RTL freeze).

<img src="runs/cluster_layout.png" alt="Routed top with the four engine placements" width="220">

The picture is the routed top (runs/cluster_layout.png, drawn by `make readme-picture` with
flow/common/picture.tcl from the layout of the release run named below, which the closing run
made again byte for byte).

## Release 1.0

This is release 1.0 of the window-decoder cluster. Every figure below comes from the closing run,
`make signoff` of commit 6cb6f21 in a clean clone with an empty build folder, which rebuilt both
levels from synthesis and signed them off (run record runs/signoff_closing.rst), unless a row names
another source. Its layouts, netlists and recorded figures are those of the release run, `make
signoff` of commit fed7611 (runs/signoff_release.rst), byte for byte; commits after 6cb6f21 change
no input of a build or sign-off run. doc/release.rst lists what the release holds and how to
rebuild it. "Estimate" marks figures that rest on the memories' typical-only views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Throughput | 32 cycles per position | 32 | 32 | sign-off bench (workload run) |
| Setup, SS, 5% OCV, 30 ps uncertainty | >= 0 | +40.4 ps (estimate) | +42.1 ps (estimate) | sign-off slack |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +7.3 ps at FF | +4.6 ps at FF | sign-off slack |
| Flat setup / hold, both levels | >= 0 | +28.6 ps at SS / +5.5 ps at FF | | make flat-timing |
| Insertion delay, flat | <= 600 ps | 569.4 ps at SS | | make check-clock-tree |
| Skew, flat | <= 100 ps | 45.2 ps, function and shift, at SS | | make check-clock-tree |
| SLVT share | <= 28% per level | 0.7% | 1.4% | make check-vt-share |
| Plain channels | <= 12 um | 10.88 um | | make floorplan-check |
| Static IR drop, bump array at the top | 0.75% + 2.25% of 3% | 0.52% | 1.69% VDD, 1.57% VSS | sign-off ir |
| Static IR drop, flat from the bump array, both levels in one network | 3% per rail | part below M6 up to 1.07% VDD, 1.06% VSS | 3.01% VDD, 3.19% VSS | make flat-ir: whole 3.94% VDD, 3.86% VSS (open, runs/ir_drop.rst) |
| Partition port budgets after the one rebudget | misses <= 10 ps | every port within its budget; smallest margins +63.3 ps setup, +7.9 ps hold (before the rebudget: 1,853 checks over by more than 10 ps) | | make port-table (runs/flat_port_table.rst) |
| Die area at RTL freeze | 24,700 / 157,500 um2 | 24,690 um2 | 157,431 um2 | sign-off goals |
| Partition utilisation, routed | 54% | 53.3% | | sign-off placement |
| Cells at synthesis | 52,000 / 28,000 locked | 37,324 | 12,976 | sign-off size |
| Hold buffers, routed | about 3,000 planned | 3,290 | 858 | routed netlists (runs/hold_at_cause.rst) |
| Hand-off hop, posterior loop, min update | 4, 8, 1 cycles | 2, 7, 1 | | specification; model/check_schedule |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) | runs/signoff_engine.txt, runs/signoff_cluster.txt |
| Sign-off command, release bars | SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | `signoff run --release` (runs/signoff_closing.rst) |

The partition is 103.68 x 238.14 um and the top's die 289.656 x 543.510 um.

## Status

The sign-off command passes both levels, and one target of the requirements is missed: the flat IR
drop below. The closing run (`make signoff` of 6cb6f21 in a
clean clone, runs/signoff_closing.rst) rebuilt both levels from a clean checkout to GDS and hand-off
views, and gave `SIGNOFF PASS` on the partition (28 checks, runs/signoff_engine.txt) and on the top
(29 checks, the goals included, runs/signoff_cluster.txt); the top's routing check, stopped for
memory in the release run, passed within the whole run. Every own check passes except the flat IR
drop, which signoff/pending lists as missed (below), so the run ended "own checks passed or
listed". The release bars (`signoff run --release`) pass on the partition (29 checks, in a clone of
bfac8c4) and on the top (30 checks, on the closing run's layouts, in the same clone).

Open, in signoff/pending:

- The flat static IR drop of both levels in one network, fed from the same bump array and powers as
  sign-off (`make flat-ir`, the project's own check), is 3.94% VDD, 3.86% VSS against 3% per rail. At its
  worst instances, the posterior memories on the engines' outer edges, the top's part alone is
  3.01% VDD, 3.19% VSS; those memories stand 80 to 100 um from the nearest bump of each net, M8 and M9 take
  the kit's widest straps at their closest spacing, and M7 over the engines is as wide as the deck
  allows. Three attempts are recorded in runs/ir_drop.rst. Sign-off's own ir check passes at both
  levels: it feeds the partition on all its M6 pins and draws each engine at the centre nodes of its
  M6 pins at the top, where the flat check draws every cell where it stands.

Weaknesses and checks not made:

- Layout results vary between builds of the same inputs: the partition's global placement and the
  routed repair gave different layouts in builds of one commit on one day, for a reason not found.
  The flow was made to tolerate the draws (the partition's pin-edge areas routed on 13 of 13 draws,
  runs/engine_congestion.rst, and the top's pin-edge band), but a rebuild does not repeat every
  figure to the picosecond, and the record check allows 2%. The closing run did repeat the
  release run's layouts byte for byte at both levels; that one repeat does not show that every
  build does.
- Figures that time through the memories, and the power and IR drop, rest on typical-only views
  and are estimates. DRC and LVS take the memories as black boxes.
- The DRC deck checks a sample of windows. With further seeds, 168 of 264 (63.6%) of the partition's
  windows and 831 of 1,595 (52.1%) of the top's were checked on the final layouts, with no judged marker
  (runs/signoff_release.rst); the rest were not checked.
- The partition's equivalence check rests 7 of 38,527 compare points (ring counter bits) on
  random simulation, not proof.
- Flat timing runs at SS and FF only; the kit has one set of extraction rules.
- The partition routes at 53.3% against the specified 54%: the outline was sized with the hold
  repair's padding in it, which the flow no longer adds (runs/engine_congestion.rst).
- The partition's hold budgets are given to the top's repair from its fast-corner view alone; the smallest port hold margin in the release run is +7.9 ps.
- The ECO stage found nothing to repair on either level's routed layout, so its change path has been
  seen only in runs with a tightened hold margin (runs/eco_stage.rst).
- Mutant survivors that no bench can see, each with its reason in runs/mutant_survivors.rst. Both
  levels meet the mutant bars, the top with one mutant to spare.
  - Survivors 9 (partition), 4, 106, 19 and 95 (top) change only when a gated register loads, and
    nothing reads the register at those times. They show only in the gated clock, and sign-off's
    testbench rules keep a bench out of the design.
  - Survivors 91 and 97 make an engine's ring data register load while idle. The partition's unit
    bench sees this on cfg_ring_data, but the top's station takes that port only with its valid.
  - Survivor 17 stops half of engine 3's check-message writes. The unit bench compares those
    messages on hout_data, but the top passes on only engine 3's decisions and header.
  - Survivor 21 changes the burst length's saturation and shows only after 65,536 consecutive
    failed positions, about 2.1 million cycles, and the length cannot be preloaded.
- No SDC limits clock-path slew, so the project has no own check of it; sign-off's clocks check
  measures clock-pin slew (43.2 ps in the partition, 38.2 ps at the top).
- The floorplan check's growth estimate (7% from placement to routing) now overstates the growth,
  since hold repair no longer pads; the check still passes.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The landing checks (CI runs `.ci/run`, which installs what they need and calls this): model tests and case check, bench, coverage and mutants at both levels, the partition's unit bench in the project's simulator with its fault run, the partition's flow through global placement with its equivalence proof, early sign-off of both levels and the floorplan and scan check. The last line counts passed and failed steps. |
| `make signoff` | Rebuilds every level from a clean checkout to GDS and its hand-off views, runs the sign-off command on the partition and then the top, and runs the project's own checks (flat timing and the port table, clock tree, SLVT share, flat IR drop, scan flush, four-state run, floorplan). An own check that fails and that signoff/pending lists by name leaves the run open rather than failed. After a change that moves the recorded figures, add `ENGINE_SIGNOFF_ARGS="-j 4 --record" CLUSTER_SIGNOFF_ARGS="-j 3 --record"` and commit runs/signoff.csv. The top's routing check holds about 14 GB in its router; with `-j 3` the closing run peaked at 21 GB of memory in use, and a run that shared the machine with other sign-off runs was stopped for memory. |
| `make engine-place`, `engine-route`, `engine-eco`, `engine-gds`, `engine-views` | Partition stages and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode); each stage is redone only when the content of its inputs changes. |
| `make cluster-place`, `cluster-cts`, `cluster-route`, `cluster-eco`, `cluster-gds`, `cluster-views` | Top stages and hand-off views, on the partition's routed views (`CLUSTER_ENGINE_VIEW=routed`). |
| `make flat-timing`, `port-table`, `check-clock-tree`, `check-vt-share`, `flat-ir`, `floorplan-check`, `scan-flush`, `four-state` | The project's own checks, each on its own. `flat-ir` needs both levels' sign-off power reports under build/signoff/ and writes build/flat_ir/report.txt and worst_nodes.csv. |
| `make unit-bench`, `unit-bench-fault` | The partition's unit-bench cases that its sign-off configuration lists, on the RTL in the project's simulator; a case fails on any assertion failure. The fault run inverts the expected ring entries and passes only if every case then fails. |
| `make handoff` | Gathers one build of both levels into build/handoff/ (databases, GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, the partition's constraints and budgets, the flat timing reports and the port table before and after the rebudget), with MANIFEST.txt giving each file's size, SHA-256, the make target that wrote it and the checkout. |
| `make engine-layout-picture`, `readme-picture` | Draw the routed partition (runs/engine_layout.png, with only its ports' wires so that macros, link strip and pins show) and the routed top (runs/cluster_layout.png) for the specification and this page. |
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
| doc/release.rst | release 1.0: contents, results with the run behind each, open items, weaknesses and how to rebuild it |
| model/ | bit-exact reference model, schedule search and checks, case generator |
| rtl/ | RTL of both levels, one module per file; rtl/models/ holds the memories' behavioural models |
| tb/ | top-level self-checking testbench; tb/unit/ the partition's beat-level bench; tb/scan/ and tb/xprop/ the scan flush and four-state runs |
| tests/cases/ | generated test cases (model/gen_cases.py) |
| constraints/ | SDC by level and mode |
| flow/ | stage scripts and settings of both levels |
| tools/ | tool-specific commands, synthesis script and hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list, make includes of the own checks |
| runs/ | run table (runs/README.rst), run records, port table, layout pictures, sign-off and flat timing excerpts |
