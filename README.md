# Window-decoder cluster

The window-decoder cluster is the SC-LDPC decoding core of an FEC emulation ASIC for
coherent-optical test instruments. Coupled positions of 512 coded bits arrive as 5-bit LLRs on a
160-bit stream, pass a chain of four identical decoder engines (one layered offset-min-sum
iteration each, 64 check-node lanes, one position every 32 cycles) and leave as hard decisions,
while a checker counts bit errors, failed positions and bursts of failures for software. It is
built in ASAP7 at 1.0 GHz as two levels: the engine partition `ldpc_engine`, hardened once and
placed four times around a central spine, and the top `ldpc_cluster`. RTL freeze is declared in
the specification (section RTL freeze). Release 1.1 adds a burst-length threshold to the freeze of
the engine rings, as a functional ECO on release 1.0's routed top.

<img src="runs/cluster_layout.png" alt="Routed top with the four engine placements" width="220">

The picture is release 1.0's routed top (runs/cluster_layout.png, drawn by `make readme-picture`
with flow/common/picture.tcl from the layout of release 1.0's release run, which the release 1.1 run
made again byte for byte). The ECO'd top of release 1.1 differs from it by the 225 cells of
runs/eco_region.png.

## Release 1.1

This is release 1.1 of the window-decoder cluster. It adds a burst-length threshold to the freeze
of the engine rings: a new register, FREEZE_LENGTH at 0x0018, makes a failed position freeze the
rings only once its burst has reached the threshold (doc/interface.rst, sections Registers and
Freeze). While FREEZE_LENGTH holds 0 or 1, which is its reset value, every other address behaves
as in release 1.0.

The change is a functional ECO on release 1.0's routed top, as a block owner changes a released
block. rtl/ and tb/ stay as release 1.0 froze them, so make still rebuilds release 1.0 as it was;
the RTL, bench and model changes are patches in eco/patches/ that `make eco-sources` applies to a
copy. The new logic (eco/freeze_length_patch.sv) is synthesized on its own and joined by
query to the routed top by flow/cluster/eco_freeze_length.tcl: 225 cells added beside the register
block and the burst record, none removed, resized or moved, and the changed nets routed
incrementally (runs/eco_freeze_length.rst, runs/eco_region.png). The partition is not touched. The
ECO'd top has its own sign-off configuration, signoff/ldpc_cluster_eco.toml, with the top's locked
limits, a frozen table on release 1.0's final layout and goals of its own.

Every figure below comes from the release 1.1 run, `make signoff` begun in a clean clone of
cb7bbd1 with an empty build folder and continued at 818e955 (runs/signoff_release_1_1.rst), which
rebuilt release 1.0 from synthesis, applied the ECO and signed off the partition, release 1.0's top
and the ECO'd top, unless a row names another source. doc/release.rst gives the contents of both releases and how to rebuild
each. "Estimate" marks figures that rest on the memories' typical-only views.

| Target | Limit | Partition | Top, release 1.1 | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks, frozen and goals included) | runs/signoff_engine.txt, runs/signoff_cluster_eco.txt |
| Sign-off command, release bars | SIGNOFF PASS | SIGNOFF PASS (29 checks, on the same layout in release 1.0, runs/signoff_closing.rst) | SIGNOFF PASS (31 checks, record included) | `signoff run --release` (runs/signoff_release_1_1.rst) |
| Release 1.0's top in the same run | SIGNOFF PASS | | SIGNOFF PASS (30 checks), layout byte for byte release 1.0's | runs/signoff_cluster.txt |
| ECO: cells added, removed, moved | at most 300 added and removed, none moved | | 225, 0, 0 | sign-off frozen and goals |
| ECO start | release 1.0's final DEF | | SHA-256 035d0d0c...732a, equal | eco-top (eco/release_1.0.sha256) |
| Throughput | 32 cycles per position | 32 | 32 | sign-off bench (workload run) |
| Setup, SS, 5% OCV, 30 ps uncertainty | >= 0 | +40.4 ps (estimate) | +42.1 ps (estimate) | sign-off slack |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +7.3 ps at FF | +4.6 ps at FF | sign-off slack |
| Flat setup / hold, both levels | >= 0 | +28.6 ps at SS / +5.5 ps at FF, on the ECO'd top | | make flat-timing-eco |
| Insertion delay, flat | <= 600 ps | 569.4 ps at SS | | make check-clock-tree-eco |
| Skew, flat | <= 100 ps | 45.2 ps, function and shift, at SS | | make check-clock-tree-eco |
| SLVT share | <= 28% per level | 0.7% | 1.4% | make check-vt-share-eco |
| Plain channels | <= 12 um | 10.88 um | | make floorplan-check-eco |
| Static IR drop, bump array at the top | 0.75% + 2.25% of 3% | 0.52% | 1.69% VDD, 1.57% VSS | sign-off ir |
| Static IR drop, flat from the bump array, both levels in one network | 3% per rail | part below M6 up to 1.07% VDD, 1.06% VSS | 3.01% VDD, 3.19% VSS | make flat-ir-eco: whole 3.94% VDD, 3.86% VSS (open, runs/ir_drop.rst) |
| Partition port budgets after the one rebudget | misses <= 10 ps | every port within its budget on the ECO'd top (8,416 checks); smallest margins +63.3 ps setup, +7.9 ps hold | | make port-table-eco |
| Die area at RTL freeze | 24,700 / 157,500 um2 | 24,690 um2 | 157,431 um2 | sign-off goals |
| Partition utilisation, routed | 54% | 53.3% | | sign-off placement |
| Cells at synthesis | 52,000 / 28,000 locked | 37,324 | 13,078 (the patched top synthesized whole) | sign-off size |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 86.7% (26 of 30), 80% (16 of 20) | sign-off mutants |
| Power, workload | | 76.40 mW | 323.44 mW with the four engines | sign-off power |
| Hand-off hop, posterior loop, min update | 4, 8, 1 cycles | 2, 7, 1 | | specification; model/check_schedule |

The partition is 103.68 x 238.14 um and the top's die 289.656 x 543.510 um, as in release 1.0.

## Status

Release 1.1 is signed off: the sign-off command passes the partition, release 1.0's top and the
ECO'd top, and one target of the requirements is missed, the flat IR drop below. The release 1.1
run (`make signoff` of 818e955, runs/signoff_release_1_1.rst) rebuilt release 1.0 from synthesis,
applied the ECO and gave `SIGNOFF PASS` on the partition (29 checks, runs/signoff_engine.txt), on
release 1.0's top (30 checks, runs/signoff_cluster.txt) and on the ECO'd top (30 checks, the
frozen check and the goals included, runs/signoff_cluster_eco.txt). Release 1.0's layouts came out
byte for byte as released, and the ECO's start DEF had release 1.0's SHA-256. Every own check
passes on both tops except the flat IR drop, which signoff/pending lists as missed for each top, so
the run ended "own checks passed or listed". The run began in a clean clone of cb7bbd1, stopped
when the ECO'd top's bump check compared the first line of the feed-point file, which names its
source DEF, and went on in the same clone at 818e955, which changed only that comparison; the
partition's and release 1.0's top's sign-off stamps were then up to date and were not run again.
The release bars (`signoff run --release`) then passed on the ECO'd top in the same clone (31
checks, the record check included).

Open, in signoff/pending:

- The flat static IR drop of both levels in one network, fed from the same bump array and powers as
  sign-off (`make flat-ir` and `make flat-ir-eco`, the project's own check), is 3.94% VDD, 3.86% VSS
  against 3% per rail on both tops: the ECO keeps release 1.0's grid, bump array and partition. At
  its worst instances, the posterior memories on the engines' outer edges, the top's part alone is
  3.01% VDD, 3.19% VSS; those memories stand 80 to 100 um from the nearest bump of each net, M8 and
  M9 take the kit's widest straps at their closest spacing, and M7 over the engines is as wide as the
  deck allows. Three attempts are recorded in runs/ir_drop.rst. Sign-off's own ir check passes at
  both levels: it feeds the partition on all its M6 pins and draws each engine at the centre nodes
  of its M6 pins at the top, where the flat check draws every cell where it stands.

Weaknesses and checks not made:

- Release 1.1: the threshold at 65,535 and the burst length's saturation (mutant survivor 21) are
  seen only by the freeze-decision unit bench (`make eco-unit-bench`, a landing check), which
  sign-off's coverage and mutant bars do not count; the top's bench cannot reach 65,536 failed
  positions in its time.
- Release 1.1: the ECO'd top meets the mutant bar of the default draw with no mutant to spare (26 of
  30, control 16 of 20). Its eight survivors are release 1.0's eight (98 and 107 here are 97 and 106
  there), with the reasons below.
- Release 1.1: the ECO stage's own count of slew violations gave none where sign-off found the new
  registers' scan-enable net over its limit, since fixed (runs/eco_freeze_length.rst); the ECO'd
  top's slew, capacitance and fanout rest on sign-off's electrical check alone. The ECO's repair
  may change only new cells and nets, and the density of the ECO region is one query of a window
  around the new logic, not a check of the flow.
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
| `make ci` | The landing checks (CI runs `.ci/run`, which installs what they need and calls this): model tests and case check, bench, coverage and mutants at both levels, the partition's unit bench in the project's simulator with its fault run, release 1.1's patches applied with the patched model's tests, the case check against the patched generator, the freeze-decision unit bench with its fault run and the ECO'd top's lock, design and bench checks, the partition's flow through global placement with its equivalence proof, early sign-off of both levels and the floorplan and scan check. The last line counts passed and failed steps (17 steps, 13 min 17 s on a clone of 0076f2b). |
| `make signoff` | Rebuilds release 1.0 from a clean checkout to GDS and its hand-off views, applies the release 1.1 ECO to its top, runs the sign-off command on the partition, on release 1.0's top and then on the ECO'd top, and runs the project's own checks on both tops (flat timing and the port table, clock tree, SLVT share, flat IR drop, scan flush, four-state run, floorplan; the ECO'd top's under names ending in `-eco`, writing to build/eco_checks/). An own check that fails and that signoff/pending lists by name leaves the run open rather than failed. After a change that moves the recorded figures, add `ENGINE_SIGNOFF_ARGS="-j 4 --record" CLUSTER_SIGNOFF_ARGS="-j 3 --record" ECO_SIGNOFF_ARGS="-j 3 --record"` and commit runs/signoff.csv. The top's routing check holds about 14 GB in its router; with `-j 3` the closing run peaked at 21 GB of memory in use, and a run that shared the machine with other sign-off runs was stopped for memory. |
| `make engine-place`, `engine-route`, `engine-eco`, `engine-gds`, `engine-views` | Partition stages and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode); each stage is redone only when the content of its inputs changes. |
| `make cluster-place`, `cluster-cts`, `cluster-route`, `cluster-eco`, `cluster-gds`, `cluster-views` | Top stages and hand-off views, on the partition's routed views (`CLUSTER_ENGINE_VIEW=routed`). |
| `make eco-sources`, `eco-synth`, `eco-patch`, `eco-top`, `eco-reports`, `eco-gds`, `eco-views`, `eco-signoff` | Release 1.1: the patched sources in build/eco/src/, the patched top synthesized whole (sign-off's reference for equivalence), the patch logic synthesized alone, the ECO on release 1.0's final top (build/eco/top/final/, with eco.log, eco_changes.csv, eco_connections.csv and eco_endpoints.csv), its routed reports, GDS and views, and its sign-off. The ECO stage compares the start DEF's SHA-256 with release 1.0's (eco/release_1.0.sha256) and reports a difference. |
| `make eco-cases`, `eco-cases-check`, `eco-model-tests`, `eco-unit-bench`, `eco-unit-bench-fault` | Release 1.1's test cases from the patched generator and their check, the patched model's tests, and the unit bench of the freeze decision, which reaches the 65,535 threshold that the top's bench cannot, with its fault run. |
| `make flat-timing`, `port-table`, `check-clock-tree`, `check-vt-share`, `flat-ir`, `floorplan-check`, `scan-flush`, `four-state` | The project's own checks, each on its own. `flat-ir` needs both levels' sign-off power reports under build/signoff/ and writes build/flat_ir/report.txt and worst_nodes.csv. |
| `make unit-bench`, `unit-bench-fault` | The partition's unit-bench cases that its sign-off configuration lists, on the RTL in the project's simulator; a case fails on any assertion failure. The fault run inverts the expected ring entries and passes only if every case then fails. |
| `make handoff` | Gathers one build of the partition and the ECO'd top into build/handoff/ (databases, GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, the partition's constraints and budgets, the flat timing reports and the port table before and after the rebudget), with MANIFEST.txt giving each file's size, SHA-256, the make target that wrote it and the checkout. |
| `make engine-layout-picture`, `readme-picture` | Draw the routed partition (runs/engine_layout.png, with only its ports' wires so that macros, link strip and pins show) and the routed top (runs/cluster_layout.png) for the specification and this page. |
| `make flat-excerpts`, `flat-excerpts-eco`, `eco-picture` | Write runs/flat_timing_excerpt.txt and runs/flat_timing_excerpt_eco.txt, the worst setup and hold path of the flat timing at SS and FF in both modes of release 1.0's and the ECO'd top, and runs/eco_region.png, the cells that the ECO added. |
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
| doc/release.rst | releases 1.1 and 1.0: contents, results with the run behind each, open items, weaknesses and how to rebuild each |
| eco/ | release 1.1: the patches to rtl/, tb/ and model/, the patch logic, release 1.0's final DEF SHA-256, and the make rules of the ECO and its tests |
| model/ | bit-exact reference model, schedule search and checks, case generator |
| rtl/ | RTL of both levels, one module per file; rtl/models/ holds the memories' behavioural models |
| tb/ | top-level self-checking testbench; tb/unit/ the partition's beat-level bench; tb/scan/ and tb/xprop/ the scan flush and four-state runs |
| tests/cases/ | generated test cases (model/gen_cases.py) |
| constraints/ | SDC by level and mode |
| flow/ | stage scripts and settings of both levels |
| tools/ | tool-specific commands, synthesis script and hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations (ldpc_engine, ldpc_cluster, ldpc_cluster_eco), locked limits, pending list, make includes of the own checks |
| runs/ | run table (runs/README.rst), run records, port table, layout pictures, sign-off and flat timing excerpts |
