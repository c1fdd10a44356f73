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
flow/common/picture.tcl from the layout of the commit named under the table below).

## Targets and results

Figures come from one whole `make signoff` run from a clean checkout of commit c5d7dbc (run record
runs/signoff_clean.rst), unless a row names another source. "Estimate" marks figures that rest on
the memories' typical-only views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Throughput | 32 cycles per position | 32 | 32 | sign-off bench (workload run) |
| Setup, SS, 5% OCV, 30 ps uncertainty | >= 0 | +50.1 ps (estimate) | +69.4 ps (estimate) | sign-off slack |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +8.1 ps at FF | +13.0 ps at FF | sign-off slack |
| Flat setup / hold, both levels | >= 0 | +39.1 ps at SS / +7.8 ps at FF | | make flat-timing |
| Insertion delay, flat | <= 600 ps | 565.6 ps at SS | | make check-clock-tree |
| Skew, flat | <= 100 ps | 45.1 ps, function and shift, at SS | | make check-clock-tree |
| SLVT share | <= 28% per level | 0.7% | 5.2% | make check-vt-share |
| Plain channels | <= 12 um | 10.88 um | | make floorplan-check |
| Static IR drop, bump array at the top | 0.75% + 2.25% of 3% | 0.56% | 2.95% VSS, 2.38% VDD (open) | sign-off ir |
| Static IR drop, flat from the bump array, both levels in one network | 3% per rail (parts against 0.75% and 2.25%) | part below M6 up to 3.32% VDD, 1.76% VSS | part above M6 up to 3.70% VDD, 4.02% VSS | make flat-ir: whole 6.58% VDD, 4.98% VSS (open, runs/flat_ir.rst) |
| Partition port budgets after the one rebudget | misses <= 10 ps | every port within its budget; smallest margins +70.4 ps setup, +1.2 ps hold (before: 1,853 checks over by more than 10 ps) | | make port-table (runs/flat_port_table.rst) |
| Partition utilisation, routed | 54% | 54.0% | | sign-off placement |
| Cells at synthesis | 52,000 / 28,000 locked | 37,324 | 12,911 | sign-off size |
| Hand-off hop, posterior loop, min update | 4, 8, 1 cycles | 2, 7, 1 | | specification; model/check_schedule |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (ir) | runs/signoff_engine.txt, runs/signoff_cluster.txt |

The partition is 103.68 x 238.14 um and the top's die 289.656 x 543.510 um.

## Status

The design is not signed off: one item is open. In the whole run of commit c5d7dbc both levels
build from a clean checkout to GDS and hand-off views with the same partition in all four places,
the partition passes the sign-off command (`SIGNOFF PASS`), and the top passes every check but its
IR drop (`SIGNOFF OPEN`, runs/signoff_engine.txt and runs/signoff_cluster.txt). The project's own
checks pass, except the flat IR drop.

Open, in signoff/pending:

- The top's static IR drop, fed from the assumed 100 um bump array, is 2.95% on VSS and 2.38% on VDD
  against its 2.25% share, with M8 and M9 at the kit's widest straps. The worst node is each
  engine's centre, where sign-off draws the engine's whole 76 mW; how much of the drop that
  accounts for has not been measured (runs/signoff_clean.rst).
- The flat IR drop of both levels in one network, from the same bumps and powers, is 6.58% on VDD
  and 4.98% on VSS against 3% (`make flat-ir`, runs/flat_ir.rst). The worst instances are the
  posterior memories on the engines' outer edges. Their M6 is fed only where a top M7 strap of the
  same net crosses it, 6.5 to 7.8 um away on VDD, and the top's mesh drops 23 to 28 mV at the engine
  corners farthest from the bumps. Across each engine's joins the current-weighted drop (15.4 to
  17.0 mV) is close to sign-off's one-node figure.

Weaknesses and checks not made:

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
- Hold budgets at the partition ports are checked by the port table but not given to the top's
  repair; the smallest hold margin is 1.2 ps (an earlier layout had 4 ports up to 1.3 ps over).
- Figures that time through the memories, and the power and IR drop, rest on typical-only views
  and are estimates; DRC and LVS take the memories as black boxes, and the DRC deck ran on a
  sample of windows (53 of 264 in the partition). Five further seeds on the partition's current layout
  checked 152 of its 264 windows with no judged marker (runs/drc_coverage.rst); the top's further seeds
  have not been run.
- The partition's equivalence check rests 7 of 38,527 compare points (ring counter bits) on
  random simulation, not proof.
- Flat timing runs at SS and FF only; the kit has one set of extraction rules.
- The ECO stage found nothing to repair on either level's routed layout, so its change path has been
  seen only in runs with a tightened hold margin (runs/eco_stage.rst).
- A synthesis of the top in a working build once gave 12,880 cells where clean builds give
  12,917; the cause was not found (runs/signoff_clean.rst).
- No SDC limits clock-path slew, so the project has no own check of it; sign-off's clocks check
  measures clock-pin slew (54.4 ps worst at the top).

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The landing checks (CI runs `.ci/run`, which installs what they need and calls this): model tests and case check, bench, coverage and mutants at both levels, the partition's flow through global placement with its equivalence proof, early sign-off of both levels and the floorplan and scan check. The last line counts passed and failed steps. |
| `make signoff` | Rebuilds every level from a clean checkout to GDS and its hand-off views, runs the sign-off command on the partition and then the top, and runs the project's own checks (flat timing and the port table, clock tree, SLVT share, flat IR drop, scan flush, four-state run, floorplan). After a change that moves the recorded figures, add `ENGINE_SIGNOFF_ARGS="-j 4 --record" CLUSTER_SIGNOFF_ARGS="-j 4 --record"` and commit runs/signoff.csv. |
| `make engine-place`, `engine-route`, `engine-eco`, `engine-gds`, `engine-views` | Partition stages and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode); each stage is redone only when the content of its inputs changes. |
| `make cluster-place`, `cluster-cts`, `cluster-route`, `cluster-eco`, `cluster-gds`, `cluster-views` | Top stages and hand-off views, on the partition's routed views (`CLUSTER_ENGINE_VIEW=routed`). |
| `make flat-timing`, `port-table`, `check-clock-tree`, `check-vt-share`, `flat-ir`, `floorplan-check`, `scan-flush`, `four-state` | The project's own checks, each on its own. `flat-ir` needs both levels' sign-off power reports under build/signoff/ and writes build/flat_ir/report.txt and worst_nodes.csv. |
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
