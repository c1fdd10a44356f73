# Window-decoder cluster

The window-decoder cluster is the SC-LDPC decoding core of an FEC emulation ASIC for
coherent-optical test instruments. Coupled positions of 512 coded bits arrive as 5-bit LLRs on a
160-bit stream, pass a chain of four identical decoder engines (one layered offset-min-sum
iteration each, 64 check-node lanes, one position every 32 cycles) and leave as hard decisions,
while a checker counts bit errors, failed positions and bursts of failures for software. It is
built in ASAP7 at 1.0 GHz as two levels: the engine partition `ldpc_engine`, hardened once and
placed four times around a central spine, and the top `ldpc_cluster`. RTL freeze is declared in
the specification (section RTL freeze). Release 1.2 is a new base of both levels with spare cells
in their base layers, and with release 1.1's burst-length freeze in the RTL.

<img src="runs/cluster_layout.png" alt="Routed top with the four engine placements" width="220">

The picture is the routed top of the release 1.2 run (runs/cluster_layout.png, drawn by
`make readme-picture` with flow/common/picture.tcl). runs/cluster_spares.png and
runs/engine_spares.png show where the spare cells stand at each level.

## Release 1.2

This is release 1.2 of the window-decoder cluster.

- FREEZE_LENGTH at 0x0018 is part of the design: a failed position freezes the engine rings only
  once its burst has reached the threshold (doc/interface.rst, sections Registers and Freeze).
  rtl/ and tb/ are release 1.1's patched sources byte for byte, and model/ and tests/cases/ take
  its model and case changes. Release 1.1's ECO stage, patches and configuration have left the
  build.
- Both levels carry spare cells, created by query in each level's placement stage after global
  placement and before the location stitch, so that the next change can be made in metal alone
  (doc/specification.rst, section Spare cells). A group holds 2 NAND2, 2 NOR2, 2 inverters, a
  buffer, AOI22, OAI22, AO21, XOR2, 2 SDFH scan flops and a tie-low cell. The partition has 30
  groups and the top 69, and four bank groups with 32 flops and 60 gates stand beside the register
  block. Gate inputs and flop D are on the group's tie cell, the flops are on scan_en and in the
  chains, and on the ungated clock of the logic around them. `make check-spares` checks count,
  reach and connections on the final layouts and writes the spare tables.
- The base is pinned: runs/spare_cells.rst and the hand-over manifest record the SHA-256 of both
  levels' final DEF and GDS, and `make handoff` ships both databases and the spare tables.
  doc/integration.rst says how a metal-only change starts from them.
- A long-burst bench of the whole cluster (tb/long_burst_tb.sv) is an extra bench of the top's
  sign-off, so that the mutant bar sees the burst length's stop at 65535.

Every figure below comes from the release 1.2 run, `make signoff` of fdc08b4 in a fresh clone with
an empty build folder (runs/signoff_release_1_2.rst), unless a row names another source.
doc/release.rst gives the contents of every release and how to rebuild each. "Estimate" marks
figures that rest on the memories' typical-only views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (27 checks) | SIGNOFF OPEN (27 checks passed; equivalence open, a tool fault listed in signoff/pending) | runs/signoff_engine.txt, runs/signoff_cluster.txt |
| Throughput | 32 cycles per position | 32 | 32 | sign-off bench (workload run) |
| Setup, SS, 5% OCV, 30 ps uncertainty | >= 0 | +69.5 ps (estimate) | +65.9 ps (estimate) | sign-off slack |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +6.9 ps at FF | +3.4 ps at FF | sign-off slack |
| Flat setup / hold, both levels | >= 0 | +55.8 ps at SS / +5.3 ps at FF | | make flat-timing |
| Insertion delay, flat | <= 600 ps | 563.4 ps at SS (569.4 ps in release 1.1) | | make check-clock-tree |
| Skew, flat | <= 100 ps | 44.0 ps, function and shift, at SS (45.2 ps in release 1.1) | | make check-clock-tree |
| SLVT share | <= 28% per level | 0.7% | 2.7% | make check-vt-share |
| Plain channels | <= 12 um | 10.88 um | | make floorplan-check |
| Static IR drop, bump array at the top | 0.75% + 2.25% of 3% | 0.47% | 1.69% VDD, 1.58% VSS | sign-off ir |
| Static IR drop, flat from the bump array, both levels in one network | 3% per rail | part below M6 up to 1.07% VDD, 1.06% VSS | 3.02% VDD, 3.20% VSS | make flat-ir: whole 3.94% VDD, 3.86% VSS (open, runs/ir_drop.rst) |
| Partition port budgets after the one rebudget | misses <= 10 ps | every port within 10 ps of its budget (8,416 checks); smallest margins +67.8 ps setup, -2.4 ps hold | | make port-table |
| Spare groups, cells, flops | plan: about 15 to 20 and 50 to 55 groups | 30 groups, 420 cells, 60 flops | 69 groups and 4 bank groups, 1,062 cells, 170 flops (40 on axi_clk) | make check-spares |
| Spare reach, worst type | <= 25 um | 18.9 um | 20.2 um | make check-spares |
| Die area at RTL freeze | 24,700 / 157,500 um2 | 24,690 um2 | 157,431 um2 | sign-off goals |
| Partition utilisation, routed | 54% | 53.9% | | sign-off placement |
| Cells at synthesis | 52,000 / 28,000 locked | 37,324 | 13,165 | sign-off size |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 90% (27 of 30, 2 proved equivalent; 86.7% with mutant 13 counted as a survivor), 80% (16 of 20) | sign-off mutants |
| Power, workload | | 76.66 mW | 324.77 mW with the four engines | sign-off power |
| Final DEF and GDS, SHA-256 | recorded | d04be8ec...646f, bb29ead4...fbcd | c72ec734...7875, 9931c4fd...0b7d | runs/spare_cells.rst |
| Hand-off hop, posterior loop, min update | 4, 8, 1 cycles | 2, 7, 1 | | specification; model/check_schedule |

The partition is 103.68 x 238.14 um and the top's die 289.656 x 543.510 um, as in release 1.0.

## Status

Release 1.2 is not signed off at the top. The release 1.2 run gave `SIGNOFF PASS` on the partition
(27 checks, runs/signoff_engine.txt) and `SIGNOFF OPEN` on the top (27 checks passed,
runs/signoff_cluster.txt), where equivalence is the one item open, as a fault of the sign-off
command that signoff/pending lists. Every own check passed except the flat IR drop, which stays
listed as before, and the run ended "own checks passed or listed". The release bars
(`signoff run --release`) passed on the partition in the same clone (28 checks, the record check
included). On the top they ended in `SIGNOFF FAIL` on the equivalence item alone, which the release
bars do not leave open: 28 checks passed, the mutant bar among them by the design's own bench
(runs/signoff_release_1_2.rst, section Hand-over).

Open, in signoff/pending:

- Sign-off's equivalence of the top leaves the next states of 11 of the 40 spare flops on axi_clk
  undecided (the bank's and one grid group's), although each has D on its tie cell, SE on scan_en
  and QN into scan inputs alone, so that it holds 0 in function mode and no compared output depends
  on it. The check passed on an earlier build of the same flow, and on a scratch copy of the
  release DEF with only those 11 flops moved onto a clk leaf; its own notes say that spares need no
  entry. Run again on the release build with the same command (1.6d), alone and with a larger
  patience, it left the same 11 undecided: each is an axi_clk spare flop whose QN reaches the scan
  input of a functional register of the AXI clock, and 11 of the 14 such flops are undecided, none
  of the others (runs/signoff_release_1_2.rst, section Equivalence tried again). The row's reason starts with 'tool:', and `make check-spares` stands in: it checks D, SE,
  SI, QN and the clock leaf of every spare flop on the final DEF (runs/spare_cells.rst).
- The flat static IR drop of both levels in one network, fed from the same bump array and powers as
  sign-off (`make flat-ir`, the project's own check), is 3.94% VDD, 3.86% VSS against 3% per rail. At its
  worst instances, the posterior memories on the engines' outer edges, the top's part alone is
  3.02% VDD, 3.20% VSS; those memories stand 80 to 100 um from the nearest bump of each net, M8 and M9
  take the kit's widest straps at their closest spacing, and M7 over the engines is as wide as the
  deck allows. Three attempts are recorded in runs/ir_drop.rst, and release 1.2 keeps the grid and
  bumps. Sign-off's own ir check passes at both levels.

Weaknesses and checks not made:

- No metal-only change has been made on the new base. The spares' counts, reach and connections
  are checked, but no spare has been wired into a function, and the hand-over's databases have not
  been read back by a change's start check.
- The spare groups were sited for a 20 um reach over the row area, which gives 30 groups in the
  partition and 69 at the top where the plan had estimated 15 to 20 and 50 to 55. A first siting on
  the placed logic alone missed 25 um at one cell that repair added late (runs/spare_cells.rst).
- The freeze-decision unit bench is not an extra bench of sign-off: sign-off mutates the top as one
  flattened design, so no bench of two of its modules sees a mutant, and sign-off's mutant build of
  that bench fails in its simulator (`__Vfork_4__sync` undeclared). It stays a landing check with
  its fault run, and the long-burst bench of the whole cluster stands in its place in sign-off.
- The long-burst bench runs about 90 s in sign-off's simulator, over the 40 s that the design file
  gives for the bench's runs together. It made the landing checks take 21 to 24 min one step
  after another (15 steps on clones of fdc08b4 and 22cbcf2); in three lanes side by side they took
  13 min 24 s on a clone of 89aab32 on an otherwise idle machine, the top's bench, coverage and
  mutants (801 s) being the longest lane.
- The top's mutant bar: with the long-burst bench counted, 27 of 30 (90%, mutants 12 and 13 proved
  equivalent), and 26 of 30 (86.7%) with mutant 13 counted as a survivor, which still meets the
  85% bar. Mutant 13's proof ended within its CPU limit in every release 1.2 run; in a later whole
  run of release 1.1 it did not. By the design's own bench alone, which binds at a release, the top
  catches 86.7%, and 83.3% with mutant 13 a survivor, below the 85% that `signoff run --release`
  asks. The release bars' run on the top passed its mutant bar with mutant 13 proved equivalent
  once more (26 of 30 by the bench alone), so a release run whose proof of mutant 13 does not end
  would fail it. The other survivors are release 1.1's, with their
  reasons in runs/mutant_survivors.rst: 4 and 19 (top) and 9 (partition) change only when a gated
  register loads and nothing reads it then; 91 and 98 make an engine's ring data register load while
  idle, which the top's station takes only with its valid; 17 stops half of engine 3's
  check-message writes, which the top never reads; 95 shifts the feeder's window where no column
  reads it; 107 changes a gated staging register's enable.
- Release 1.1's record: a later single, uninterrupted `make signoff` of 718abf2 in a fresh clone
  took 3 h 27 min and ended in SIGNOFF FAIL on the ECO'd top's mutants, 25 of 30 (83.3%, at least
  85) with one proved equivalent, where the release 1.1 run had caught 26. Mutant 13's proof ran
  into its CPU limit there and the mutant then survived simulation. Everything else repeated, and
  make stopped before the ECO'd top's own checks (doc/release.rst, section Release 1.1).
- A rebuild of an earlier release's commit in a clone of its own builds its layout, but not byte for
  byte: release 1.0's commit gave a top DEF other than the released one, since global placement
  differed. Placement repeated in one clone, and the GDS holds its writing date. Release 1.2
  therefore records its hashes and ships its databases.
- Figures that time through the memories, and the power and IR drop, rest on typical-only views
  and are estimates. DRC and LVS take the memories as black boxes.
- The DRC deck checks a sample of windows. With further seeds, 191 of 264 (72.3%) of the
  partition's windows (seeds 2 to 10 and the whole run's sample) and 1,100 of 1,595 (69.0%) of the
  top's (seeds 2 to 9 and the whole run's) were checked on the release 1.2 layouts, with no judged
  marker; the rest were not checked.
- The partition's equivalence check rests 7 of 38,527 compare points (ring counter bits) on
  random simulation, not proof.
- Flat timing runs at SS and FF only; the kit has one set of extraction rules.
- The partition routes at 53.9% against the specified 54%: the outline was sized with the
  hold repair's padding in it, which the flow no longer adds (runs/engine_congestion.rst).
- The partition's hold budgets are given to the top's repair from its fast-corner view alone.
- The ECO stage found nothing to repair on either level's routed layout, so its change path has been
  seen only in runs with a tightened hold margin (runs/eco_stage.rst).
- No SDC limits clock-path slew, so the project has no own check of it; sign-off's clocks check
  measures clock-pin slew (43.8 ps in the partition, 33.8 ps at the top).
- The floorplan check's growth estimate (7% from placement to routing) overstates the growth,
  since hold repair no longer pads; the check still passes.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The landing checks (CI runs `.ci/run`, which installs what they need and calls this): model tests and case check, bench, coverage and mutants at both levels, the partition's unit bench, the freeze-decision unit bench and the long-burst bench in the project's simulator, each with its fault run, the partition's flow through global placement with its spares and its equivalence proof, early sign-off of both levels, the floorplan and scan check, and the spare check on the placed partition with its fault runs. The steps run in three lanes side by side (the top's bench, coverage and mutants on 8 cores; the other benches; the flow steps), and once all have ended each step's verdict and time is printed in a fixed order, with the last lines of a failed step's log; the last line counts passed and failed steps (15 steps, 13 min 24 s on a clone of 89aab32 on an otherwise idle machine, and 14 min 48 s on a clone of dca1421 while a 4-core sign-off run shared it; one after another they took 21 to 24 min). |
| `make signoff` | Rebuilds both levels from a clean checkout to GDS and hand-off views, spares included, runs the sign-off command on the partition and then on the top, and runs the project's own checks (flat timing and the port table, clock tree, SLVT share, flat IR drop, scan flush, four-state run, floorplan, spares, the timing views' corner order). An own check that fails and that signoff/pending lists by name leaves the run open rather than failed. After a change that moves the recorded figures, add `ENGINE_SIGNOFF_ARGS="-j 4 --record" CLUSTER_SIGNOFF_ARGS="-j 3 --record"` and commit runs/signoff.csv. The top's routing check holds about 14 GB in its router; a run that shared the machine with other sign-off runs was once stopped for memory. |
| `make engine-place`, `engine-route`, `engine-eco`, `engine-gds`, `engine-views` | Partition stages and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode); each stage is redone only when the content of its inputs changes. |
| `make cluster-place`, `cluster-cts`, `cluster-route`, `cluster-eco`, `cluster-gds`, `cluster-views` | Top stages and hand-off views, on the partition's routed views (`CLUSTER_ENGINE_VIEW=routed`). |
| `make flat-timing`, `port-table`, `check-clock-tree`, `check-vt-share`, `flat-ir`, `floorplan-check`, `scan-flush`, `four-state` | The project's own checks, each on its own. `flat-ir` needs both levels' sign-off power reports under build/signoff/ and writes build/flat_ir/report.txt and worst_nodes.csv. |
| `make unit-bench`, `unit-bench-fault` | The partition's unit-bench cases that its sign-off configuration lists, on the RTL in the project's simulator; a case fails on any assertion failure. The fault run inverts the expected ring entries and passes only if every case then fails. |
| `make freeze-unit-bench`, `long-burst-bench` and their `-fault` runs | The freeze decision's unit bench (decision checker and burst record, past the 65535 stop) and the long-burst bench of the whole cluster (one burst of 65,567 failed positions, also an extra bench of the top's sign-off), in the project's simulator. Each fault run expects a wrong value and passes only if the bench then fails. |
| `make check-spares`, `check-spares-placed`, `check-spares-fault` | The spare check on each level's final DEF (count of each type in each group, reach of each type from every logic cell against 25 um, tie connections, and each spare flop's D, SE, SI, QN and clock leaf), which writes the spare tables to build/spares/; the same on the placed partition; and its fault runs (one group removed, one flop's SE on its tie). |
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
| doc/release.rst | releases 1.2, 1.1 and 1.0: contents, results with the run behind each, open items, weaknesses, the commit of each release and how to rebuild it |
| model/ | bit-exact reference model, schedule search and checks, case generator |
| rtl/ | RTL of both levels, one module per file; rtl/models/ holds the memories' behavioural models |
| tb/ | top-level self-checking testbench and the long-burst bench; tb/unit/ the partition's beat-level bench and the freeze decision's unit bench; tb/scan/ and tb/xprop/ the scan flush and four-state runs |
| tests/cases/ | generated test cases (model/gen_cases.py) |
| tests/faults/ | fault inputs of the project's own checks (a timing view written with two corners loaded) |
| constraints/ | SDC by level and mode |
| flow/ | stage scripts and settings of both levels |
| tools/ | tool-specific commands, synthesis script and hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations (ldpc_engine, ldpc_cluster), locked limits, pending list, make includes of the own checks |
| runs/ | run table (runs/README.rst), run records, port table, layout pictures, sign-off and flat timing excerpts |
