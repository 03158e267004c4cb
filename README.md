# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

![Routed engine, run e10](runs/pictures/engine_routed.png)

The routed engine of run e10 (114.144 um by 130 um, the outline fixed at RTL freeze), drawn from its GDS with M4 to M9
shown (`scripts/layout_render.py`). The routed cluster of run c20 is in `runs/pictures/cluster_routed.png`.

**Status: the engine is signed off in both revisions; the cluster is signed off in neither.**
The last build from an empty folder is the whole run of bc467eb (3 hours 26 minutes, runs/2026-12-24-whole-run.rst):
SIGNOFF PASS on `signoff/engine.toml` for e10 and SIGNOFF FAIL for the cluster's c19. Since then make has redone, in
that run's folder, what the changes below touched (runs/2026-12-25-cluster-c20.rst):

- The post-route repair reads the committed SDC after each extraction, as sign-off does. The engine, redone from its
  repair as e11, is figure for figure e10 and gives SIGNOFF PASS (28 checks); its stepping s4 changes no instance, as s3.
  On the cluster this cleared c19's hold miss: c20 holds +3.58 ps at FF.
- The west pins lie within 30 um of the edge's middle instead of 60 um (runs/2026-12-25-cluster-pin-span.rst), so no
  west port net is over 90 ps after the base's repair any more.
- Cluster c20, redone from its floorplan at 89b8149, gives SIGNOFF FAIL on `signoff/cluster.toml` (25 checks pass,
  among them drc, LVS, `levels`, `ir` and `slack` with setup +45.85 ps). It misses the clock-pin slew at TT, 68.7 ps
  against 60 ps on three registers 30 um from the rest of their leaf, and one data pin, `place6858/A`, reads 127.5 ps
  against 120 ps; `record` still holds c18f's setup. Its own checks pass but the cluster's clock report at TT (flat
  timing in both modes at SS and FF, scan shift through all 18 chains, the floorplan check, SLVT 7.3%).
- fa084ac gives the cluster two post-route repair rounds, for `place6858/A`; no run has used it to the end yet. A trial
  that split clock pins over 65 ps at SS in one round on c20's routing (c21b) split a tree buffer's output pin and missed
  the three late registers by name; both faults of the split are mended, 65 ps is not tried again yet, and the target
  stays at 108 ps.

The cluster's stepping has missed twice (c18f, c19) for the west pin plan, which the ECO may not change; the third
attempt, on c20, stopped in its first round, whose reroutes twice ended at 6,592 markers
(runs/2026-12-25-stepping-cluster-c20.rst). `make views REVISION=base` builds every
base view of e11 and c20 (2 minutes 34 seconds), and `scripts/write_views.sh engine stepping` the engine's stepping views
of s4, which gives SIGNOFF PASS on `signoff/engine_stepping.toml` (29 checks) and passes every own stepping check. The
cluster's stepping views and the release are not done. See Open items.

The RTL was frozen at 21498f3 and changed since only where a sign-off report showed a fault that no script can mend:
the queue's order bits and the cluster's ports, scan joins and merged registers (doc/plan.rst, "RTL freeze and
outlines").

## Targets and measured results

Timing at SS rests on the SRAMs' typical view with the constraints' 10% SRAM derate, in every run. Figures are the
sign-off command's: engine e10 from the whole run of bc467eb (e11 repeats every figure), its stepping s3, and cluster
c20 (89b8149, in that run's folder) judged with e11's views. The stepping column of the cluster is c19's second ECO.
c18f (c18 at fb67b51 with the clock split of 8ffd548 run on its finished database, judged with e8) is still the only
cluster database that passed.

| target | required (stepping) | base, measured | run (commit) | stepping, measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | engine setup WNS +5.54 ps, TNS 0; cluster +45.85 ps (c18f: +2.2 ps) | e10 (bc467eb), c20 (89b8149) | engine +5.54 ps (s3); cluster **-49.0 ps** at sign-off, 6 endpoints on the well stream (c19 eco, c0d126b) |
| hold at SS and FF | 5 ps (10 ps) uncertainty | engine +12.73 ps (FF), +17.86 ps (SS); cluster +3.58 ps at FF, +28.8 ps at SS (c19: -1.86 ps at FF) | e10, c20 | engine +7.73 ps at 10 ps uncertainty (s3); cluster +8.08 ps at FF (c19 eco) |
| AXI4-Lite clock | 2,352 ps, synchronous | met; its root is delayed to `clk`'s mean arrival | c20 | |
| scan shift mode | 100 MHz | engine shift setup +6,999 ps; cluster +6,698.9 ps, hold as in func | e10, c20 | |
| full scan | 4 chains an engine, 18 in the cluster | engine 4 chains of 1,636 and 1,637 flops; `make scan-shift` on c20 with e11 shifts all 18 chains intact (4,306 spine and 6,547 engine scan flops, all on chains, 13,520 shift cycles) | e10, c20 | |
| clock tree | skew and insertion per level | engine clock slew 30.6 ps at TT, port registers within 11.7 ps of the mean; cluster **`clocks` fails**: clock-pin slew **68.7 ps at TT** on 3 of 4,310 pins (limit 60), port registers within 28.7 ps (`clk`) and 35.7 ps (`axil_clk`) of the mean; the clock report fails at TT (c19: 48.8 ps, passed) | e10, c20 | |
| port budgets | 530, 470, 1,180 ps; engine 588 ps | `sdc` and the port checks pass at both levels | e10, c20 | |
| max transition | 120 ps (90 ps) | engine every data pin within 90 ps at SS and FF; cluster **1 pin over 120 ps** (place6858/A 127.5 ps at SS) and 33 data pins over 90 ps after one repair round, none on a west port net (c19: 122.2 ps on a port net) | e10, c20 | engine every data pin within 90 ps (s3); cluster **10 data pins over 90 ps at SS**, worst 141.9 ps, and 1 at FF, 123.3 ps (`make eco-transition`; sign-off counts 45 pins at SS with ports) |
| engine utilization | 56% | 57.3% of the core less the SRAMs (floorplan check on e10) | e10 | |
| channels between engines | at most 10 um | 9.840 um, spine 9.46 um | c8 floorplan | |
| routing layers | engine M1-M5, top M1-M7, power M8-M9 | engine routed on M2-M5, supply pins M5 | e10 | |
| SLVT share | at most 25% a level | engine 10.9%; cluster 7.3% | e10, c20 | engine 10.9% (s3, unchanged); cluster 7.9% |
| static IR drop | 1% a level | engine VSS 0.58% (4.03 mV), VDD 0.46%; cluster VDD 0.52% (3.65 mV), VSS 0.50% | e10, c20 | engine as the base (s3) |
| DRC and LVS | no class beyond a stock block's | 0 DRC and LVS passing at both levels; `levels` passes on c20 with e11 | e10, c20 | engine 0 DRC, LVS passes (s3) |
| hold buffers after the ECO | under 8% of cell area | engine 1.85% (s2 on e8) | e8 | engine 1.87% (s3); cluster 2.66% (c19 eco) |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,370; cluster 26,299 | e10, c20 | |
| flat timing across the hierarchy | met in every mode and corner | c20 with e11 passes in func and shift at SS and FF: func setup +9.8 ps at SS, hold +3.6 ps at FF | c20 | c19 eco with s3: **func setup -54.5 ps at SS** (7 endpoints), hold +17.1 ps |
| die areas | engine 14,839 um2, cluster 131,376 um2 | engine 14,838.7 um2; cluster 486.576 x 270 um = 131,375.5 um2 | e10, c20 | unchanged (frozen) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | e10, c20 | |
| mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 20 of 20; cluster 29 of 30 and 17 of 20 | e10, c20 | |
| cells | engine about 26,000, top 14,000 | engine 39,288 synthesized, cluster 19,228 | e10, c20 | |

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

A clean clone at 4a9779a passed `.ci/run` with an empty HOME in 15 minutes 2 seconds on an otherwise idle machine
(8cd773d: 17 minutes 2 seconds beside the cluster's flow; 7a9d433: 46 minutes 24 seconds at the lowest priority beside
three flow runs). The cluster's mutant run is the longest step.

`make -k signoff` rebuilds both levels from a clean checkout to GDS, writes the engine's views from its finished database,
runs the sign-off command on each level, and runs the project's own checks: the four-state runs, the floorplan check on
the finished databases, the scan shift simulation through every chain (`make scan-shift`), flat timing of the cluster
with the engines' netlists and parasitics (`make flat-timing`), and the clock and threshold reports of each level
(`make clock-report vt-share LEVEL=engine|cluster`), then the second stepping (`make signoff-stepping`, below). It runs
outside CI. Run from a clean clone at bc467eb as `make -k -j2 signoff NUM_CORES=12 SIGNOFF_CORES=6 ECO_THREADS=8
STA_THREADS=2`, it took 3 hours 26 minutes to the verdicts of both bases and their own checks
(runs/2026-12-24-whole-run.rst): the engine 68 minutes to GDS (detailed routing 16, post-route repair 34) and 8 minutes
of sign-off, the cluster 95 minutes to GDS (detailed routing 31, one post-route repair round 44) and 41 minutes of
sign-off, most of it in drc. In that run the cluster's stepping ECO was stopped to take c0d126b and resumed by hand
(`make eco-cluster`), so the stepping part has not yet run whole inside one make.

## Stepping

The second stepping holds hold uncertainty to 10 ps and data transitions to 90 ps, as an ECO on copies of the routed
bases, which make still rebuilds unchanged. Its constraint changes are patches in `eco/constraints/`, which make applies
to copies under `build/eco/constraints/`. `make eco-engine eco-cluster` repairs each level in the flow variant
`stepping` with `eco/stepping.tcl` (buffers and delay cells only, off the clock tree) and finishes it to GDS, the engine
first, since the cluster's ECO runs on the engine's stepping views. `make signoff-stepping` runs the sign-off command with
`signoff/engine_stepping.toml` and `signoff/cluster_stepping.toml`, then the stepping's own checks (`make eco-checks`):
instances disturbed against 3% of the base's, buffers and delay cells only, hold buffers under 8% of cell area, SLVT
share, 90 ps on every data pin at SS and FF, and flat timing. The engine's stepping (s4 on e11, as s3 on e10, s1 on e7 and
s2 on e8) passes sign-off with no instance changed. The cluster's stepping has missed twice. The first ECO on c18f left 26
data pins over 90 ps (worst 140.1 ps) and setup at -32.7 ps (runs/2026-12-24-stepping-cluster-c18f.rst). The second,
on c19, reads the wires before its SDC and repairs the nets still over the limit further under it in later rounds, and
records how far legalization moves each added cell; it showed the cause (runs/2026-12-25-stepping-cluster-c19.rst).
The nets over 90 ps are input port nets from the west pins, which lie over engines 0 and 4 up to 60 um from the
nearest row, and every buffer that repair adds along them is legalized back beside the first load. The ECO cannot move
pins, so the third attempt ran on c20, whose pins lie within 30 um of the edge's middle; it stopped in its first round,
whose reroutes of the touched nets twice ended at 6,592 markers (runs/2026-12-25-stepping-cluster-c20.rst). An ECO reroutes only the nets that it touched and the
signal nets on the cells beside them, and every data net only where markers remain.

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

- Cluster clock-pin slew at TT, 68.7 ps against 60 ps on c20 (`signoff/pending`): three registers 30 um from the
  other loads of their leaf net. A trial of a lower split target after routing (65 ps at SS, c21b) was spoiled by two
  faults of the split, now mended; the lower target has not been tried again.
- Cluster transitions: one repair round left `place6858/A` at 127.5 ps on c20, over 120 ps, and 33 data pins over
  90 ps; the cluster takes two rounds since fa084ac, not yet run to the end. The west port nets pass since the pins
  came within 30 um of the edge's middle.
- `record` on the cluster holds c18f's setup (+2.2 ps), and c20 reads +45.85 ps. It is recorded again from a run that
  passes.
- Cluster stepping: two attempts have missed transitions and setup (c18f, c19) on the old pin plan; on c19's ECO
  `signoff/cluster_stepping.toml` gives SIGNOFF FAIL (setup -49.0 ps, 45 pins over 90 ps; hold +8.08 ps). The third
  attempt, on c20, stopped in its first round: both reroutes of the touched nets ended at the same 6,592 markers, and
why the router could not clear them was not found. The stepping inherits c20's clock tree, whose TT clock-pin
  slew fails in the base. The stepping's views and the release are not done, and no stepping run has yet gone whole
  inside one make.
- The whole flow has not been rebuilt from an empty folder since bc467eb. Every run after it was made by make in that
  run's folder, where two stage digests were put back by hand after byte-identical rebuilds (runs/2026-12-25-cluster-c20.rst).
- Global routing can detour a clock net where the spine is crowded: with the pins within 20 um a late-leaf trunk net
  ran 230 um for a 46 um gap and hold read -103 ps at FF. 30 um avoided it on one run; no setting prevents it.
- Clock tree: `clock_late_branches` and the early-leaf buffers were judged by placement estimates at the tree and on the
  sign-offs of c17, c18 and c19 (`clocks` and the clock report pass).
- Cluster scan enable: the planned tree estimated 105 ps on a trunk net across the cluster, so the cluster keeps
  repair's buffering of `scan_en`.
- The four-state runs check `m_axis_call_tlast` and `call_last` only while their valid is high, because their register
  slices have no reset on the data path (doc/interface.rst).
- Other unpacked register arrays in the engine's extension unit (`held`, `entry_digits`, `s1_*`, `step_word`) are still
  inferred as memories by synthesis, the naming hazard that broke the queue's register match. They pass today.
- No bench runs the engine at two lanes.
- The cells exceed the plan at both levels (see the table).
