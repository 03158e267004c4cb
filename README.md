# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

![Routed engine, run e7](runs/pictures/engine_routed.png)

The routed engine of run e7 (114.144 um by 130 um, the outline fixed at RTL freeze), drawn from its GDS with M4 to M9
shown (`scripts/layout_render.py`). The routed cluster of run c8 is in `runs/pictures/cluster_routed.png`.

**Status: the engine is signed off in both revisions; the cluster is not.** Run e7 (flow scripts of ab8816d) gives
SIGNOFF PASS on `signoff/engine.toml` (28 checks), and its stepping ECO s1 gives SIGNOFF PASS on
`signoff/engine_stepping.toml` (29 checks) with every own check of the stepping passing; the base's post-route repair
left the ECO nothing to change. The cluster's run c8 (4b6670a, routed around the e5 engine views and judged with e7's)
fails `slack` (-8.05 ps at SS on 2 endpoints, and -17.9 ps on 4 scan outputs in func), `electrical` and `clocks` (one
level of the clock tree in the channel between columns 2 and 3 drives 16 leaf buffers over 112 um), all pending; its
`equiv`, `rtl`, `sdc`, `ir`, `drc` and `levels` checks now pass, and `record` still compares with c6. The cluster's stepping has not been run, `make -k signoff` has not been
run whole from a clean checkout, and there is no release. Every miss is in `signoff/pending`.

The RTL was frozen at 21498f3 and changed since only where a sign-off report showed a fault that no script can mend:
the queue's order bits and the cluster's ports, scan joins and merged registers (doc/plan.rst, "RTL freeze and
outlines").

## Targets and measured results

Timing at SS rests on the SRAMs' typical view with the constraints' 10% SRAM derate, in every run. Engine figures are
the sign-off command's on run e7 (ab8816d) and the stepping's on s1 (ab8816d); cluster figures are from run c8 (4b6670a)
unless another run is named.

| target | required (stepping) | base, measured | run (commit) | stepping, measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | engine setup WNS +6.86 ps, TNS 0; cluster -8.05 ps on 2 of 9,216 endpoints | e7 (ab8816d), c8 (4b6670a) | engine +6.86 ps (s1); cluster not run |
| hold at SS and FF | 5 ps (10 ps) uncertainty | engine +13.08 ps (FF), +17.05 ps (SS); cluster met at every corner | e7, c8 | engine +8.08 ps at 10 ps uncertainty (s1) |
| AXI4-Lite clock | 2,352 ps, synchronous | met; its root is delayed to `clk`'s mean arrival | c8 | |
| scan shift mode | 100 MHz | engine shift setup +6,997 ps, hold +17.1 ps | e7 | |
| full scan | 4 chains an engine, 18 in the cluster | engine 4 chains of 1,636 and 1,637 flops (floorplan check on e7); cluster at global placement 16 chains through the engines of 3,315 or 3,316 flops, chain 17 of 321 `axil_clk` flops (`make scan-shift` on a placed trial, a546fb9) | e7, trial | |
| clock tree | skew and insertion per level | engine clock check passes (clock slew 30.7 ps at TT, port registers within 11.4 ps of the mean); cluster 106.1 ps clock-pin slew at TT on 7 pins and 5 port registers up to 96.8 ps from the mean | e7, c8 | |
| port budgets | 530, 470, 1,180 ps; engine 588 ps | engine `sdc` and port checks pass; cluster `sdc` passes, scan outputs miss by up to 17.9 ps in func at 200 ps | e7, c8 | |
| max transition | 120 ps (90 ps) | engine worst 81.9 ps at SS; cluster 59 pins over at SS, worst 291.5 ps on two clock-tree buffer inputs | e7, c8 | engine: every data pin within 90 ps at SS and FF (s1) |
| engine utilization | 56% | 57.3% of the core less the SRAMs (floorplan check on e7's final database) | e7 | |
| channels between engines | at most 10 um | 9.840 um, spine 9.46 um | c8 floorplan | |
| routing layers | engine M1-M5, top M1-M7, power M8-M9 | engine routed on M2-M5, supply pins M5 | e7 | |
| SLVT share | at most 25% a level | engine 10.9%; cluster 6.0% (c6) | e7, c6 | engine 10.9% (s1) |
| static IR drop | 1% a level | engine VSS 0.58% (4.05 mV), VDD 0.47%; cluster VDD 0.52%, VSS 0.50% | e7, c8 | engine passes (s1) |
| DRC and LVS | no class beyond a stock block's | engine 0 DRC, LVS passes; cluster LVS passes, drc passes (no marker beyond the stock classes); levels passes with e7 | e7, c8 | engine 0 DRC, LVS passes (s1) |
| hold buffers after the ECO | under 8% of cell area | engine 1.87% | e7 | engine 1.87% (s1) |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,370; cluster 26,299 | e7, benches (c8da053) | |
| flat timing across the hierarchy | met in every mode and corner | last run: c6 with r3, setup -57.7 ps at SS; not rerun on c8 with e7 | c6 with r3 | not run |
| die areas | engine 14,839 um2, cluster 131,376 um2 | engine 14,838.7 um2; cluster 486.576 x 270 um = 131,375.5 um2 | e7, c8 | unchanged (frozen) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | e7, c8 | |
| mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 20 of 20; cluster 29 of 30 and 17 of 20 | e7, sign-off (c8da053) | |
| cells | engine about 26,000, top 14,000 | engine 39,288 synthesized, 43,728 placed | e7 | |

The SRAMs have a typical timing view only, so paths through them are estimates. For IR drop the sign-off command adds a
macro's `macro_mw` to its own Liberty power. Liberty gives the five engine SRAMs 12.1 mW together in the workload run, more
than the specification's 6.8 mW (2.0 mW for the 256x128 and 1.2 mW for each other one), so no `macro_mw` is set and the
drop is on the high side.

`WINDOW_LANES` is 4. Two lanes gives 34,480 cells against 38,962, nearer the planned 26,000, but about 65,600 cycles a
well against the goal of 36,000 (runs/2026-12-22-engine-trial-synthesis.rst).

## Required tools

- `signoff`, the installed sign-off command (`signoff help`). It judges every level; only `SIGNOFF PASS` is signed off.
  Its configurations are `signoff/engine.toml` and `signoff/cluster.toml`, with the locked limits beside them, and open
  items stand in `signoff/pending`.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3, as
  installed on the machine. The only process kit used is ASAP7 from the flow's platform folder.

## Test command

```
.ci/run          # installs what is missing, then: make -j 4 ci
```

`make ci` checks that the generated cases equal a fresh run of their generator, runs the unit tests of the recursion and
the queue and the four-state Icarus runs (`make fourstate`), runs `signoff run --only lock,design,bench,coverage,mutants`
on both levels, takes the engine through global placement with the flow's checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies) and the floorplan check (`scripts/check_floorplan.tcl`), and
runs `signoff run --early` on the placed engine and on the synthesized cluster. `make bench` runs both testbenches alone
(`tb/run.sh engine|cluster`).

A clean clone at 193c537 passed `.ci/run` with an empty HOME in 28 minutes 17 seconds, with two engine routing runs
beside it on the same cores (fcb2b87 took 20 minutes 25 seconds on a quieter machine). The cluster's mutant run is the
longest step (25 minutes under that load).

`make -k signoff` rebuilds both levels from a clean checkout to GDS, writes the engine's views from its finished database,
runs the sign-off command on each level, and runs the project's own checks: the four-state runs, the floorplan check on
the finished databases, the scan shift simulation through every chain (`make scan-shift`), flat timing of the cluster
with the engines' netlists and parasitics (`make flat-timing`), and the clock and threshold reports of each level
(`make clock-report vt-share LEVEL=engine|cluster`). It takes about three hours on 8 cores and runs outside CI. It has not yet been run whole from a clean checkout: the
figures above come from its steps run one at a time.

## Stepping

The second stepping holds hold uncertainty to 10 ps and data transitions to 90 ps, as an ECO on copies of the routed
bases, which make still rebuilds unchanged. Its constraint changes are patches in `eco/constraints/`, which make applies
to copies under `build/eco/constraints/`. `make eco-engine eco-cluster` repairs each level in the flow variant
`stepping` with `eco/stepping.tcl` (buffers and delay cells only, off the clock tree) and finishes it to GDS, the engine
first, since the cluster's ECO runs on the engine's stepping views. `make signoff-stepping` runs the sign-off command with
`signoff/engine_stepping.toml` and `signoff/cluster_stepping.toml`, then the stepping's own checks (`make eco-checks`):
instances disturbed against 3% of the base's, buffers and delay cells only, hold buffers under 8% of cell area, SLVT
share, 90 ps on every data pin at SS and FF, and flat timing. The engine's stepping (run s1) passes sign-off and its own
checks with no instance changed; the cluster's has not been run.

## Hand-off

`make views REVISION=base` or `REVISION=stepping` writes every level's GDS, LEF, Liberty at SS, FF and TT, routed
netlist, SPEF of each corner and SDC of each mode to `build/views/REVISION/LEVEL/`. `doc/integration.rst` describes them
together with the clocks, resets, port budgets, supply pins, scan chains and the disturbed-instance count of each level.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `bc_pkg.sv`, `engine/`, `cluster/`, `common/` (register slice, synchronizer, clock gate, SRAM wrappers), `macros/` (own SRAM models for simulation) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | engine and cluster testbenches, unit tests, the clock-gate model |
| `constraints/` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow/` | make-driven flow over OpenROAD-flow-scripts: `flow/lib/` and one folder a level |
| `scripts/` | the project's own checks and reports |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | runs table, run records and pictures |

## Open items

- Cluster `slack`, `electrical` and `clocks` (run c8): one level-4 net of the clock tree in the channel between columns
  2 and 3 drives 16 leaf buffers over 112 um (291.5 ps at their inputs, 106.1 ps at 7 register clock pins, 5 port
  registers up to 96.8 ps from the mean); setup misses by 8.05 ps on the well stream into the dispatcher and by 17.9 ps on
  4 scan outputs in func. The post-route repair brought the cluster's data pins over 90 ps from 1,703 to 26, but its
  full reroute took setup from -4.3 to -14.1 ps, and it keeps the clock nets as the tree built them.
- The post-route repair now routes a net that a leftover marker names again (`route_repair_marker_nets`); no run has yet
  needed that path.
- Cluster stepping, flat timing of c8 with e7, the scan-shift simulation on the routed cluster, the cluster's clock and
  threshold reports, and a whole `make -k signoff` from a clean checkout were not run. No release.
- Cluster port regions (`flow/cluster/regions.tcl`) stay off; the spine's west end is held at low density.
- Cluster scan enable: the planned tree estimated 105 ps on a trunk net across the cluster, so the cluster keeps
  repair's buffering of `scan_en`.
- The four-state runs check `m_axis_call_tlast` and `call_last` only while their valid is high, because their register
  slices have no reset on the data path (doc/interface.rst).
- Other unpacked register arrays in the engine's extension unit (`held`, `entry_digits`, `s1_*`, `step_word`) are still
  inferred as memories by synthesis, the naming hazard that broke the queue's register match. They pass today.
- No bench runs the engine at two lanes.
- The cells exceed the plan at both levels (see the table).
