# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

![Routed engine, run e10](runs/pictures/engine_routed.png)

The routed engine of run e10 (114.144 um by 130 um, the outline fixed at RTL freeze), drawn from its GDS with M4 to M9
shown (`scripts/layout_render.py`). The routed cluster of run c27 (whole run w3) is in `runs/pictures/cluster_routed.png`.

**Status: both bases are signed off from one `make -k signoff` in an empty folder; the engine's stepping is signed
off; the cluster's stepping passes every check on trial c25, and the release waits for one whole run of the current
commit.**

- **Whole run w3** (f1e51ca, empty folder, `make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8
  STA_THREADS=2`; runs/2026-12-25-whole-run-w3.rst): engine e13 gives SIGNOFF PASS (28 checks, setup +5.83 ps, hold
  +12.87 ps at FF), cluster c27 with e13's views gives SIGNOFF PASS (29 checks, setup +38.76 ps, hold +10.73 ps at FF,
  clock-pin slew 43.0 ps at TT, worst pin 105.1 ps at SS, IR drop 0.63%, `record` within 2% of c23), and every own
  check passes: four-state runs, floorplan checks, scan shift through all 18 chains, flat timing in func and shift at
  SS and FF (setup +9.5 ps, hold +12.5 ps at FF), clock reports and SLVT shares. Both verdicts came 4 hours 24 minutes
  after the start. In the same make the engine's stepping s6 gave SIGNOFF PASS (29 checks) and the cluster's
  stepping ECO ended (62 instances disturbed, 0.19%; hold +8.1 ps at FF with 10 ps of uncertainty; no data pin over
  90 ps). We stopped the make 741 s into the cluster's stepping sign-off, where `electrical` was open on f1e51ca's
  'tool:' row (26 tree-buffer inputs up to 102.7 ps at SS, from the split target of 108 ps).
- **Signed-off cluster c23** (23d8033 on c20's routing; runs/2026-12-25-cluster-c22-c23.rst): SIGNOFF PASS, 28 checks,
  setup +48.00 ps, hold +12.61 ps at FF; its figures are the rows of `runs/signoff.csv`, against which c27's `record`
  passed.
- **Stepping.** The engine's stepping changes no instance and passes (s3 to s6). The cluster's stepping on c23 gave
  SIGNOFF OPEN: the stepping's SDC holds data nets to 90 ps by `set_max_transition -data_path`, and the timer in the
  sign-off command judges a propagated tree's pins at that limit too (4 tree-buffer inputs up to 94.4 ps at SS; run
  again with signoff 1.6d, the same). The base now holds the tree under 90 ps at SS: the post-route clock split acts
  over 85 ps instead of 108 ps, with at most 4 loads a new buffer (ac0a3ae). On trial c25 (85 ps on c20's routing)
  the clock pins over 90 ps at SS fell from 27 to 0, and its stepping ECO (70 instances disturbed, 0.21%; hold
  +8.09 ps at FF with 10 ps of uncertainty, setup +39.57 ps) passes every check of `signoff/cluster_stepping.toml`
  but `record` (29 passed; its run with `--record` wrote the stepping's rows into `runs/signoff.csv` and failed only on
  the pending row that those rows mend) and every own stepping check. c26 (ac0a3ae's grouping on the same routing) splits no pin in its
  second round and keeps hold at +12.37 ps at FF (c25: +3.2 ps); its whole sign-off and stepping have not run
  (runs/2026-12-25-cluster-c25-c26.rst).

`make views REVISION=base` and `REVISION=stepping` build every view of e11 and c23 and of s4 and c23's stepping
(2 minutes 25 seconds and 2 minutes 11 seconds). See Open items.

The RTL was frozen at 21498f3 and changed since only where a sign-off report showed a fault that no script can mend:
the queue's order bits and the cluster's ports, scan joins and merged registers (doc/plan.rst, "RTL freeze and
outlines").

## Targets and measured results

Timing at SS rests on the SRAMs' typical view with the constraints' 10% SRAM derate, in every run. Figures are the
sign-off command's: engine e10 from the whole run of bc467eb (e11 repeats every figure; e12, from the empty-folder run
w2 at 531d995, passes too), its stepping s3, and cluster c23 (23d8033 on c20's routing of 89b8149) judged with e11's
views. The stepping column of the cluster is the ECO on trial c25 (f1e51ca with the clock split at 85 ps, on c20's routing),
judged with s4's views (runs/2026-12-25-cluster-c25-c26.rst); its flat timing is c23's stepping's (c25's stepping also
passes flat timing: func setup +9.8 ps at SS, hold +7.7 ps at FF). The whole run w3
(f1e51ca) repeats the base verdicts from an empty folder: engine e13 setup +5.83 ps, hold +12.87 ps at FF, IR drop
0.57%; cluster c27 setup +38.76 ps, hold +10.73 ps at FF, clock-pin slew 43.0 ps at TT, worst pin 105.1 ps at SS,
IR drop 0.63% (runs/2026-12-25-whole-run-w3.rst).

| target | required (stepping) | base, measured | run (commit) | stepping, measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | engine setup WNS +5.54 ps, TNS 0; cluster +48.00 ps, TNS 0 | e10 (bc467eb), c23 (23d8033) | engine +5.54 ps (s3); cluster +39.57 ps (c25's stepping) |
| hold at SS and FF | 5 ps (10 ps) uncertainty | engine +12.73 ps (FF), +17.86 ps (SS); cluster +12.61 ps at FF, +31.74 ps at SS | e10, c23 | engine +7.73 ps at 10 ps uncertainty (s3); cluster +8.09 ps at FF (c25's stepping) |
| AXI4-Lite clock | 2,352 ps, synchronous | met; its root is delayed to `clk`'s mean arrival | c23 | |
| scan shift mode | 100 MHz | engine shift setup +6,999 ps; cluster +6,699.2 ps, hold as in func | e10, c23 | |
| full scan | 4 chains an engine, 18 in the cluster | engine 4 chains of 1,636 and 1,637 flops; `make scan-shift` on c23 with e11 shifts all 18 chains intact (4,306 spine and 6,547 engine scan flops, all on chains, 13,520 shift cycles) | e10, c23 | |
| clock tree | skew and insertion per level | engine clock slew 30.6 ps at TT, port registers within 11.7 ps of the mean; cluster clock-pin slew 51.9 ps at TT (limit 60), port registers within 27.8 ps (`clk`) and 35.9 ps (`axil_clk`) of the mean at SS; the clock report passes | e10, c23 | cluster tree frozen (0 changes); no pin over 90 ps at SS on c25's stepping, where sign-off judges the tree at the data limit (c23's stepping: 4 tree-buffer inputs up to 94.4 ps) |
| port budgets | 530, 470, 1,180 ps; engine 588 ps | `sdc` and the port checks pass at both levels | e10, c23 | |
| max transition | 120 ps (90 ps) | engine every data pin within 90 ps at SS and FF; cluster no pin over 120 ps (worst 94.5 ps at SS, a tree buffer's input) and 1 data pin over 90 ps (90.6 ps) after two repair rounds | e10, c23 | engine every data pin within 90 ps (s3); cluster every one of 84,162 data pins within 90 ps at SS and FF (`make eco-transition`) |
| engine utilization | 56% | 57.3% of the core less the SRAMs (floorplan check on e10) | e10 | |
| channels between engines | at most 10 um | 9.840 um, spine 9.46 um | c8 floorplan | |
| routing layers | engine M1-M5, top M1-M7, power M8-M9 | engine routed on M2-M5, supply pins M5 | e10 | |
| SLVT share | at most 25% a level | engine 10.9%; cluster 7.3% | e10, c23 | engine 10.9% (s3, unchanged); cluster 7.3% |
| static IR drop | 1% a level | engine VSS 0.58% (4.03 mV), VDD 0.46%; cluster VDD 0.52% (3.65 mV), VSS 0.50% | e10, c23 | engine as the base (s3); cluster 0.52% |
| DRC and LVS | no class beyond a stock block's | 0 DRC and LVS passing at both levels; `levels` passes on c23 with e11 | e10, c23 | engine 0 DRC, LVS passes (s3); cluster 0 DRC, LVS passes |
| hold buffers after the ECO | under 8% of cell area | engine 1.85% (s2 on e8) | e8 | engine 1.87% (s3); cluster 1.96%, 70 instances disturbed (0.21%, c25's stepping) |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,370; cluster 26,299 | e10, c23 | |
| flat timing across the hierarchy | met in every mode and corner | c23 with e11 passes in func and shift at SS and FF: func setup +9.9 ps at SS, hold +12.6 ps at FF | c23 | c23's stepping with s4 passes: func setup +9.9 ps at SS, hold +7.7 ps at FF |
| die areas | engine 14,839 um2, cluster 131,376 um2 | engine 14,838.7 um2; cluster 486.576 x 270 um = 131,375.5 um2 | e10, c23 | unchanged (frozen) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | e10, c23 | |
| mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 20 of 20; cluster 29 of 30 and 17 of 20 | e10, c23 | |
| cells | engine about 26,000, top 14,000 | engine 39,288 synthesized, cluster 19,228 | e10, c23 | |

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
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and
  tclsh (Debian's `tcl`, which `.ci/run` installs if missing), as installed on the machine. The only process kit used is ASAP7 from the flow's platform folder.

## Test command

```
.ci/run          # installs what is missing, then: make -j 4 ci
```

`make ci` checks that the generated cases equal a fresh run of their generator, runs the unit tests of the recursion, the
queue and the post-route clock split's grouping (`tests/route_repair/run.sh`, which also runs its cases on the old
grouping and expects them to fail) and the four-state Icarus runs (`make fourstate`), runs `signoff run --only lock,design,bench,coverage,mutants`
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
share, 90 ps on every data pin at SS and FF, and flat timing. The engine's stepping (s4 on e11, as s3 on e10, s1 on e7,
s2 on e8 and s5 on e12) passes sign-off with no instance changed. The cluster's stepping missed twice on the old pin
plan (c18f, c19: port nets from the west pins lay 60 um over engines 0 and 4, and the ECO may not move pins;
runs/2026-12-24-stepping-cluster-c18f.rst, runs/2026-12-25-stepping-cluster-c19.rst). On c20, whose pins lie within
30 um of the edge's middle, the third attempt stalled at 6,592 markers: its detailed route had stopped with DRT-1231 and
was run again in the same session, which keeps the router's state from the stop. Since 531d995 such a stop ends the
stage and make runs it again in a new session, up to five times, with the named nets unrouted from the start. The
fourth attempt (c20b) then met every data-net target with 164 instances disturbed (0.49% in the ECO's count, 0.61% in
`make eco-disturbed`), and all own stepping checks pass; sign-off fails only on the frozen tree, whose inputs reach
104.4 ps at SS against the stepping's 90 ps (runs/2026-12-25-stepping-cluster-c20b.rst). An ECO reroutes only the
nets that it touched and the signal nets on the cells beside them, and every data net only where markers remain.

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

- The current commit (ac0a3ae's clock split) has not run inside one whole `make -k signoff`: the base verdicts of
  w3 are of f1e51ca, the cluster's stepping passes on trial c25, and c26 has only the timing checks of its base. No
  make has yet run the cluster's stepping sign-off to its end (w3 was stopped in it), and the release (`signoff run
  --release` on all four configurations) is not done.
- The cluster's stepping figures in `runs/signoff.csv` are c25's stepping, on a base that f1e51ca's grouping built;
  ac0a3ae's base (c26) holds hold at FF 9 ps better, so its stepping may move them beyond 2% and need `--record`
  again.
- The ECO's detailed route stops with DRT-1231 on scan-enable pins of link registers near added cells in most cluster
  ECOs (c23: two of three sessions, c25: one of two, w3: two before we stopped it); each new session costs its repair
  and part of a route.
- The base repair disturbs 5.3% of the cluster's instances (c27: 1,690 of 31,974, 1,518 added in two rounds); no limit
  bounds the base.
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
