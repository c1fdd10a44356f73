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

Figures come from the runs named in each row, on the commit named under the table. "Estimate"
marks figures that rest on the memories' typical-only views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Throughput | 32 cycles per position | 32 | 32 | bench workload run (sign-off bench check) |
| Setup, SS, 5% OCV, 30 ps uncertainty | >= 0 | +57.8 ps (estimate) | +76.0 ps (estimate) | sign-off slack; runs/signoff_engine.txt, runs/cluster_route.rst |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +6.6 ps at FF | +13.6 ps at FF | sign-off slack |
| Flat setup / hold, both levels | >= 0 | +50.3 ps at SS / +9.6 ps at FF | | make flat-timing |
| Insertion delay, flat | <= 600 ps | 533.8 ps at SS | | make check-clock-tree |
| Skew, flat | <= 100 ps | 53.5 ps, function and shift, at SS | | make check-clock-tree |
| SLVT share | <= 28% per level | 0.7% | 0.7% | make check-vt-share |
| Plain channels | <= 12 um | 10.88 um | | make floorplan-check |
| Static IR drop | 0.75% + 2.25% of 3% | 0.47% | 0.49% | sign-off ir |
| Partition port budgets after the rebudget | misses <= 10 ps | before the rebudget, setup over at 1,990 of 4,208 ports (worst 371.4 ps), hold within 6.8 ps (open) | | runs/flat_port_table.rst |
| Partition utilisation, routed | 54% | 52.2% (open) | | runs/engine_routed.rst |
| Cells at synthesis | 52,000 / 28,000 locked | 37,104 | 12,899 | sign-off size |
| Hand-off hop, posterior loop, min update | 4, 8, 1 cycles | 2, 7, 1 | | specification; model/check_schedule |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/signoff_engine.txt, runs/signoff_cluster.txt |

The partition's layout and its whole sign-off run come from commit 3ac5573, and nothing that
builds the partition has changed since. The top's figures, its whole sign-off run
(runs/signoff_cluster.txt), the flat figures and the own checks come from the top built at commit
cf74732, with the partition's routed views and GDS placed four times; the top's levels check
found the partition's run passing on the same GDS and RTL. Commit cf74732 delayed the clock mux's
test input so that the AXI registers keep their arrival in shift mode, which took the flat
shift-mode skew from 127.4 ps to 53.5 ps.

## Status

Both levels pass the sign-off command (`SIGNOFF PASS`, runs/signoff_engine.txt and
runs/signoff_cluster.txt), with the same partition in all four places. The design is not yet
signed off, because two of the project's own targets are unmet; they stand in signoff/pending:

- The partition port budgets have not had their single rebudget. Before it, 1,990 of 4,208
  ports miss their 250 ps setup budget, by up to 371.4 ps (runs/flat_port_table.rst), although
  flat timing meets setup and hold everywhere.
- The routed partition is at 52.2% utilisation against 54%.

The project's own checks on the top built at cf74732: `make scan-flush` (16 top chains of 3,311
to 3,313 flops and the partition's 4 chains shift through), `make four-state` (RTL and netlists),
`make floorplan-check`, `make check-clock-tree` and `make check-vt-share` pass; `make
port-table` fails on the first item above. The clock-path slew check does not exist,
because no SDC limits clock-path slew.

Also open or not run:

- `make signoff` has not yet been run whole from a clean checkout. Each level was rebuilt and
  signed off stage by stage from committed scripts, and the landing checks pass on a clean
  clone.
- With the placed partition's abstract (`CLUSTER_ENGINE_VIEW=abstract`), the top's scan
  stitching leaves chains 4, 9, 11 and 15 broken; the routed views give 16 whole chains, so the
  landing checks use those.
- Flat timing was run at SS and FF only (ASAP7 has one set of extraction rules).
- No ECO stage exists yet.
- Figures that time through the memories rest on typical-only views and are estimates.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The landing checks (CI runs `.ci/run`, which installs what they need and calls this): model tests and case check, bench, coverage and mutants at both levels, the partition's flow through global placement with its equivalence proof, early sign-off of both levels and the floorplan and scan check. The last line counts passed and failed steps. |
| `make signoff` | Rebuilds every level from a clean checkout to GDS, runs the sign-off command on the partition and then the top, and runs the project's own checks (flat timing and the port table, clock tree, SLVT share, scan flush, four-state run, floorplan). |
| `make engine-place`, `engine-route`, `engine-gds`, `engine-views` | Partition stages; each is redone only when the content of its inputs changes. |
| `make cluster-place`, `cluster-cts`, `cluster-route`, `cluster-gds` | Top stages, on the partition's routed views (`CLUSTER_ENGINE_VIEW=routed`). |
| `python3 -m model.report` | The reference model's code, schedule checks and error rates. |

`build/` is a link to a folder under `/var/cache`, made by hand and never committed.

The project needs the installed `signoff` command (the sign-off checks), the synthesis, layout,
simulation and equivalence tools named in tools/README.rst (with their versions and the step each
runs), OpenROAD and KLayout for pictures and the GDS merge, the ASAP7 platform under `$FLOW_HOME`,
Python 3.11 with NumPy and pytest, and GNU make.

## Where things are

| Path | Content |
|---|---|
| doc/ | specification.rst (the plan as specification, with floorplan and clocking), interface.rst (ports, beats, registers, resets), design_review.rst (review findings and the tests that cover them), integration.rst |
| model/ | bit-exact reference model, schedule search and checks, case generator |
| rtl/ | RTL of both levels, one module per file; rtl/models/ holds the memories' behavioural models |
| tb/ | top-level self-checking testbench; tb/unit/ the partition's beat-level bench; tb/scan/ and tb/xprop/ the scan flush and four-state runs |
| tests/cases/ | generated test cases (model/gen_cases.py) |
| constraints/ | SDC by level and mode |
| flow/ | stage scripts and settings of both levels |
| tools/ | tool-specific commands, synthesis script and hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list, make includes of the own checks |
| runs/ | run table (runs/README.rst), run records, port table, layout pictures, sign-off excerpts |
