# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

![Routed engine, run e8](runs/pictures/engine_routed.png)

The routed engine of run e8 (114.144 um by 130 um, the outline fixed at RTL freeze), drawn from its GDS with M4 to M9
shown (`scripts/layout_render.py`). The routed cluster of run c18f is in `runs/pictures/cluster_routed.png`.

**Status: the engine is signed off in both revisions; the cluster base passes sign-off on a database that one
scripted step after the flow made (c18f); its stepping is not done.** Run e8 (ecc624d, from an empty build folder) gives
SIGNOFF PASS on `signoff/engine.toml` (27 checks), and its stepping ECO s2 gives SIGNOFF PASS on
`signoff/engine_stepping.toml` (29 checks) with no instance changed and every own check of the stepping passing. The
cluster's run c18 (fb67b51, one post-route repair round, judged with e8) has planned repeaters on the long scan wires
and its port buffers at the edge; its sign-off passed every check but `electrical`, which two tree-buffer inputs on one
clock net kept open (135.3 and 123.9 ps at SS), and three pending rows from c17 that no longer matched. c18f is c18 with
those two pins split by the clock split that 8ffd548 adds to the base's post-route repair, run on c18's finished
database alone: SIGNOFF PASS on `signoff/cluster.toml` (29 checks, drc, LVS, `levels`, `clocks`, `electrical` and `slack` among them), setup +2.2 ps at SS and hold +11.0 ps. Every own check passes on c18f: flat timing in both modes at SS and FF, scan shift through
all 18 chains, the clock report at every corner and the SLVT share. No whole rebuild has the clock split inside its
repair round yet, and the cluster's stepping, a whole `make -k signoff` and the release are not done; see Open items.

The RTL was frozen at 21498f3 and changed since only where a sign-off report showed a fault that no script can mend:
the queue's order bits and the cluster's ports, scan joins and merged registers (doc/plan.rst, "RTL freeze and
outlines").

## Targets and measured results

Timing at SS rests on the SRAMs' typical view with the constraints' 10% SRAM derate, in every run. Engine figures are
the sign-off command's on run e8 (ecc624d) and the stepping's on s2 (14e802b); cluster figures are from run c18
(fb67b51, one post-route repair round) or, where named, c18f (c18 with its clock split, 8ffd548), judged with e8's
views.

| target | required (stepping) | base, measured | run (commit) | stepping, measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | engine setup WNS +3.07 ps, TNS 0; cluster setup WNS +2.2 ps on c18f, +0.64 ps on c18 (c17: -30.2 ps on scan inputs of chain heads) | e8 (ecc624d), c18 (fb67b51), c18f (8ffd548) | engine +3.07 ps (s2); cluster not run |
| hold at SS and FF | 5 ps (10 ps) uncertainty | engine +11.95 ps (FF), +18.14 ps (SS); cluster +11.0 ps on c18f, +10.9 ps on c18 (c17: -7.5 ps at FF) | e8, c18, c18f | engine +6.95 ps at 10 ps uncertainty (s2) |
| AXI4-Lite clock | 2,352 ps, synchronous | met; its root is delayed to `clk`'s mean arrival | c18 | |
| scan shift mode | 100 MHz | engine shift setup +6,999 ps, hold +11.95 ps (FF); cluster shift setup and hold met | e8, c18 | |
| full scan | 4 chains an engine, 18 in the cluster | engine 4 chains of 1,636 and 1,637 flops; cluster: `make scan-shift` on the routed c18 with e8 shifts all 18 chains intact (4,306 spine and 6,547 engine scan flops, all on chains, 13,520 shift cycles) | e8, c18 | |
| clock tree | skew and insertion per level | engine clock check passes (clock slew 30.5 ps at TT, port registers within 11.5 ps of the mean); cluster `clocks` items all pass, clock report passes at SS, FF and TT: 276 `clk` port registers within 40.1 ps of the mean at SS (limit 58.8 ps; c9n: 104.3 ps), skew at the registers 65.9 ps | e8, c18 | |
| port budgets | 530, 470, 1,180 ps; engine 588 ps | engine `sdc` and port checks pass; cluster `sdc` passes and every port path meets its budget | e8, c18 | |
| max transition | 120 ps (90 ps) | engine worst 88.4 ps at SS; cluster: no pin over 120 ps on c18f; on c18 no data pin over (worst 112.6 ps at SS, 47 data pins over 90 ps after one repair round) and 2 tree-buffer inputs over, 135.3 and 123.9 ps at SS | e8, c18, c18f | engine: every data pin within 90 ps at SS and FF (s2) |
| engine utilization | 56% | 57.2% of the core less the SRAMs (floorplan check on e8's final database) | e8 | |
| channels between engines | at most 10 um | 9.840 um, spine 9.46 um | c8 floorplan | |
| routing layers | engine M1-M5, top M1-M7, power M8-M9 | engine routed on M2-M5, supply pins M5 | e8 | |
| SLVT share | at most 25% a level | engine 10.9%; cluster 7.5% | e8, c18 | engine 10.9% (s2) |
| static IR drop | 1% a level | engine VSS 0.57% (4.0 mV), VDD 0.46%; cluster passes (c9n: VDD 0.52%, VSS 0.52%) | e8, c18 | engine passes (s2) |
| DRC and LVS | no class beyond a stock block's | engine 0 DRC, LVS passes; cluster drc and LVS pass, `levels` passes with e8 | e8, c18 | engine 0 DRC, LVS passes (s2) |
| hold buffers after the ECO | under 8% of cell area | engine 1.85% | e8 | engine 1.85% (s2) |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,370; cluster 26,299 | e8, benches (c8da053) | |
| flat timing across the hierarchy | met in every mode and corner | c18 with e8: passes in func and shift at SS and FF; func setup +6.5 ps at SS, hold +6.6 ps at FF in func and shift (c17: -40.4, -9.6, -8.7 ps) | c18 with e8 | not run |
| die areas | engine 14,839 um2, cluster 131,376 um2 | engine 14,838.7 um2; cluster 486.576 x 270 um = 131,375.5 um2 | e8, c9n | unchanged (frozen) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | e8, c9n | |
| mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 20 of 20; cluster 29 of 30 and 17 of 20 | e8, sign-off (c8da053) | |
| cells | engine about 26,000, top 14,000 | engine 39,288 synthesized | e8 | |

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

A clean clone at 58fc7b5 passed `.ci/run` with an empty HOME in 19 minutes 20 seconds, beside the cluster's sign-off
and a routing run on the same cores. The cluster's mutant run is the longest step.

`make -k signoff` rebuilds both levels from a clean checkout to GDS, writes the engine's views from its finished database,
runs the sign-off command on each level, and runs the project's own checks: the four-state runs, the floorplan check on
the finished databases, the scan shift simulation through every chain (`make scan-shift`), flat timing of the cluster
with the engines' netlists and parasitics (`make flat-timing`), and the clock and threshold reports of each level
(`make clock-report vt-share LEVEL=engine|cluster`), then the second stepping (`make signoff-stepping`, below). It runs
outside CI. It has not yet been run whole from a clean checkout: the figures above come from its steps run one at a
time. From an empty build folder the engine took 1 hour 47 minutes to GDS on 8 threads (e8) and its sign-off about 14
minutes on 4; the cluster took 2 hours 6 minutes from placement to GDS on 14 threads (c18: placement 5 minutes, tree 6, global
routing 10, detailed routing 36, one post-route repair round with its full reroute 69) and its sign-off 53 minutes on 6,
most of it in drc, so a whole run needs more than six hours.

## Stepping

The second stepping holds hold uncertainty to 10 ps and data transitions to 90 ps, as an ECO on copies of the routed
bases, which make still rebuilds unchanged. Its constraint changes are patches in `eco/constraints/`, which make applies
to copies under `build/eco/constraints/`. `make eco-engine eco-cluster` repairs each level in the flow variant
`stepping` with `eco/stepping.tcl` (buffers and delay cells only, off the clock tree) and finishes it to GDS, the engine
first, since the cluster's ECO runs on the engine's stepping views. `make signoff-stepping` runs the sign-off command with
`signoff/engine_stepping.toml` and `signoff/cluster_stepping.toml`, then the stepping's own checks (`make eco-checks`):
instances disturbed against 3% of the base's, buffers and delay cells only, hold buffers under 8% of cell area, SLVT
share, 90 ps on every data pin at SS and FF, and flat timing. The engine's stepping (run s2 on e8, as s1 on e7) passes
sign-off and its own checks with no instance changed. The cluster's ECO was started on c17 (178 buffers and 14 hold
buffers, 336 nets to reroute) and did not finish, and has not been run on c18; its sign-off has not been run. An ECO reroutes only the nets that it
touched, and every data net only where markers remain.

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

- Cluster clock split: on c18 two tree-buffer inputs on `clknet_leaf_0_clk` were over 120 ps (135.3 and 123.9 ps at
  SS): one BUFx12f in the channel between columns 0 and 1 drove two branch buffers 62 um either way along the spine,
  and the base repair freezes the tree. 8ffd548 gives such pins a tree buffer half way from their driver at the start
  of each base repair round. It was run on c18's finished database alone (c18f, with a reroute of the 17 nets that it
  touched), not inside a repair round of a whole rebuild, so the signed-off database is not yet what `make` builds.
- Cluster setup at SS is met by 0.64 ps (c18, `u_dispatcher.beat[58]`), and hold at FF ended at +4.8 ps by the repair's
  own figures with `scan_en` free (+10.9 ps by sign-off): the stepping ECO must add up to 5 ps of hold there.
- Clock tree: `clock_late_branches` and the early-leaf buffers were judged by placement estimates at the tree and on
  the sign-offs of c17 and c18 (`clocks` and the clock report pass); c18 is the first routed run after the refactor of
  2df27f7.
- Cluster stepping, a whole `make -k signoff` from a clean checkout and the cluster's hand-off views were not run. No
  release. The engine's views of both revisions (e8 and s2) were written by `scripts/write_views.sh engine
  base|stepping`, the engine part of `make views`.
- The engine's tree and post-route repair stages now have other script contents (the cluster's tree procedures, the
  clock split and the neighbour nets of the reroute share their files), so `make` redoes the engine from the tree; the
  engine's own settings leave the clock split off, but e8 has not been rebuilt from these scripts.
- Cluster port regions (`flow/cluster/regions.tcl`) stay off; the spine's west end is held at low density.
- Cluster scan enable: the planned tree estimated 105 ps on a trunk net across the cluster, so the cluster keeps
  repair's buffering of `scan_en`.
- The four-state runs check `m_axis_call_tlast` and `call_last` only while their valid is high, because their register
  slices have no reset on the data path (doc/interface.rst).
- Other unpacked register arrays in the engine's extension unit (`held`, `entry_digits`, `s1_*`, `step_word`) are still
  inferred as memories by synthesis, the naming hazard that broke the queue's register match. They pass today.
- No bench runs the engine at two lanes.
- The cells exceed the plan at both levels (see the table).
