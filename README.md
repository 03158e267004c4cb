# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

**Status: the RTL at the head of main is not signed off.** The last layout signed off at both levels in both
revisions is release 1.0, built at 61fdfff (run w7), whose engines have the earlier child rule; that rule calls
noise-free wells wrongly once the templates dephase (DR16 in `doc/design_review.rst`), so release 1.0 does not stand
for this RTL. The requirements call the design signed off only when one `make -k signoff` from a clean checkout gives
SIGNOFF PASS at every level and the project's own checks of the routed levels pass. For this RTL:

- **Engine.** Runs w12 (b3b48aa) and w13 (429c9a8), the make from an empty clone at the head's flow inputs, gave
  SIGNOFF PASS engine; w13 with setup +2.02 ps at SS, hold +10.60 ps at FF, IR drop 0.46%, 0 DRC and 8,308.6 um2 of
  cells. w13's stepping changed no instance and gave SIGNOFF PASS engine_stepping (hold +5.60 ps at FF with 10 ps of
  uncertainty, every data pin within 90 ps), and the stepping's own checks of the engine pass
  (runs/2026-12-28-run-w13.rst).
- **Cluster.** No cluster of this RTL has been judged by the sign-off command, and none has had a stepping. c33, built
  on e20's views, was routed and repaired (setup +14.6 ps on its ECO's extraction, three data pins over 90 ps at SS,
  the worst 119.9 ps against the base's 120 ps), and its database was lost with the machine before its sign-off
  ended. w13's cluster, on w13's engine, routed globally with 0 overflow and setup +31.09 ps at SS on estimates, and
  in detail with 0 markers, and was in its post-route repair at the session's end.
- **Why.** The whole make takes longer than a session here. In w13, at 14 threads, the engine took 3 hours 38 minutes
  to GDS, and the cluster c33 took 5 hours 29 minutes from global routing to GDS at 10 threads, most of it in the
  post-route repair's detailed routing. A session's end stops the make, which goes on from its stage files only if
  the machine keeps its build cache, and the machine was replaced with its cache before each of the last two
  sessions. `signoff/pending` lists what is open, with figures.

Function. Model and RTL agree on every case. Both benches require every call of 16 random noise-free wells and of the
well with five bases at flow 140 to be right (`noise_free`), and pass at four lanes; on the earlier rule 12 of the 16
random wells and the fixed well came back wrong. `tb/run.sh engine` also runs it at two lanes, where the fixed well
keeps one wrong call in the tail that the budget's end commits, as the model does (a listed miss below). `make ci` runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels.

![Routed engine of run w13](runs/pictures/engine_routed_w13.png)

The routed engine of run w13, the RTL at the head of main (114.144 um by 130 um, the outline fixed at RTL freeze),
drawn from its GDS with M4 to M9 shown (`scripts/layout_render.py`). Release 1.0's engine e16 and cluster c31 are in
`runs/pictures/engine_routed.png` and `runs/pictures/cluster_routed.png`.

The RTL was frozen at 21498f3 and changed since only where a sign-off report showed a fault that no script can mend, and
for the child rule (doc/plan.rst, "RTL freeze and outlines"). Each run's figures and story are in its record under
`runs/`, listed in the runs table (`runs/README.rst`).

## Targets and measured results

Timing at SS rests on the SRAMs' typical view with the constraints' 10% SRAM derate, in every run. Figures are the
sign-off command's unless a row says otherwise. The first table gives the RTL at the head of main; the second gives
release 1.0 (run w7 at 61fdfff: the engine e16, its stepping s10, the cluster c31 judged with e16's views and its
stepping judged with s10's views; runs/2026-12-26-run-w7.rst), whose engines have the earlier child rule.

| target | required | RTL at the head of main |
|---|---|---|
| core clock at SS | 1,176 ps | engine: w12 +2.00 ps, w13 +2.02 ps; cluster: not judged (c33 +14.6 ps on its ECO's extraction) |
| hold at FF | 5 ps uncertainty (stepping 10 ps) | engine: w12 +4.52 ps, w13 +10.60 ps; engine stepping: s12 on e20 +7.84 ps with 10 ps, w13 +5.60 ps with 10 ps; cluster: not judged |
| static IR drop, DRC | 1%, no class beyond a stock block's | engine: w12 0.46% (3.21 mV), 0 DRC, LVS passes; w13 0.46% (3.21 mV), 0 DRC, LVS passes |
| engine utilization | 56% | missed: 67.9% after global placement and 71.2% after the tree (w10, floorplan check), in the locked outline |
| cells | engine about 26,000 | engine 50,246 synthesized (w12; e16's RTL: 39,293) |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,309 (largest interval at its call port); cluster 33,304 (mean interval of one engine's records, wells that use the whole budget) |
| coverage | 90% of lines and branches | 100% and 100% at both levels (407ea61) |
| mutants | 85% of 30, 70% of 20 in control | engine 28 of 30 (2 equivalent) and 20 of 20; cluster 26 of 30 and 19 of 20 (407ea61) |
| noise-free wells | every call right up to the metric's limit (specification, "End of search"; about 410 bases at the default parameters) | 16 random wells and the fixed well at both levels; at two lanes the fixed well keeps one wrong call at flow 462, beyond that limit |

| target | required (stepping) | base, measured (w7, 61fdfff) | stepping, measured (w7, 61fdfff) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | engine setup WNS +9.26 ps, TNS 0 (e16); cluster +9.60 ps, TNS 0 (c31) | engine +9.26 ps (s10); cluster +19.70 ps |
| hold at SS and FF | 5 ps (10 ps) uncertainty | engine +11.76 ps at FF, +17.84 ps at SS; cluster +13.12 ps at FF, +32.87 ps at SS | engine +6.76 ps at FF, +12.84 ps at SS; cluster +8.12 ps at FF, +27.88 ps at SS |
| AXI4-Lite clock | 2,352 ps, synchronous | met; its root is delayed to `clk`'s mean arrival (`clocks` passes) | met |
| scan shift mode | 100 MHz | engine shift setup +6,999.4 ps (e16); cluster +6,662.5 ps, hold as in func | as the base, hold with 10 ps |
| full scan | 4 chains an engine, 18 in the cluster | `make scan-shift` on c31 with e16 shifts all 18 chains intact (4,306 spine and 6,547 engine scan flops, all on chains, 13,520 shift cycles) | logic and scan frozen (`frozen` passes) |
| clock tree | skew and insertion per level | engine clock slew 28.7 ps at TT, port registers within 11.6 ps of the mean; cluster clock-pin slew 40.7 ps at TT (limit 60), port registers within 19.0 ps (limit 58.8); the clock reports pass | tree frozen (0 changes); no clock pin over 90 ps at SS |
| port budgets | 530, 470, 1,180 ps; engine 588 ps | `sdc` and the port checks pass at both levels | pass at both levels |
| max transition | 120 ps (90 ps) | engine every data pin within 90 ps at SS and FF; cluster no pin over 120 ps (worst 102.4 ps at SS), 2 data pins over 90 ps after the repair's final rounds | every pin within 90 ps: engine worst 81.4 ps at SS; cluster worst 86.6 ps at SS, and `make eco-transition` finds all 86,036 data pins within 90 ps at SS and FF |
| engine utilization | 56% | 57.3% of the core less the SRAMs (floorplan check) | unchanged |
| channels between engines | at most 10 um | 9.84 um (floorplan check on c31) | unchanged |
| routing layers | engine M1-M5, top M1-M7, power M8-M9 | engine routed on M2-M5, supply pins M5; cluster signals up to M7 (`routing` passes) | unchanged |
| SLVT share | at most 25% a level | engine 11.0%; cluster 7.4% | engine 11.0%; cluster 7.4% |
| static IR drop | 1% a level | engine VSS 0.58% (4.04 mV), VDD 0.46%; cluster VDD 0.52% (3.65 mV), VSS 0.50% | as the base at both levels |
| DRC and LVS | no class beyond a stock block's | 0 DRC and LVS passing at both levels; `levels` passes on c31 with e16 | 0 DRC and LVS passing at both levels |
| instances disturbed by the ECO | at most 3% a level | | engine 0 of 43,743; cluster 9 of 28,240 (0.03%), buffers and delay cells only (`make eco-disturbed`) |
| hold buffers after the ECO | under 8% of cell area | engine 1.87%; cluster 3.28% (`make eco-hold-buffers ECO_VARIANT=base`, w7's folder) | engine 1.87%; cluster 3.29% (3 delay cells and 1,777 hold buffers) |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,370; cluster 26,299 (the old figure, on `cluster_workload`) | same RTL |
| flat timing across the hierarchy | met in every mode and corner | c31 with e16 passes in func and shift at SS and FF: func setup +9.3 ps at SS, hold +10.4 ps at FF | c31's stepping with s10 passes: func setup +9.3 ps at SS, hold +5.4 ps at FF with 10 ps of uncertainty |
| die areas | engine 14,839 um2, cluster 131,376 um2 | engine 14,838.7 um2; cluster 486.576 x 270 um = 131,375.5 um2 | unchanged (frozen) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | same RTL |
| mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 20 of 20; cluster 29 of 30 and 17 of 20 | same RTL |
| cells | engine about 26,000, top 14,000 | engine 39,288 synthesized, cluster 19,228 | same netlist, 8 cells more in the cluster (5 buffers, 3 delay cells) |

The SRAMs have a typical timing view only, so paths through them are estimates. For IR drop the sign-off command adds a
macro's `macro_mw` to its own Liberty power. Liberty gives the five engine SRAMs 12.1 mW together in the workload run, more
than the specification's 6.8 mW (2.0 mW for the 256x128 and 1.2 mW for each other one), so no `macro_mw` is set and the
drop is on the high side.

`WINDOW_LANES` is 4. Two lanes gives 34,480 cells against 38,962, nearer the planned 26,000, but up to 65,714 cycles a
well against the goal of 36,000 (runs/2026-12-22-engine-trial-synthesis.rst).

## Required tools

- `signoff`, the installed sign-off command (`signoff help`). It judges every level; only `SIGNOFF PASS` is signed off.
  Its configurations are `signoff/engine.toml` and `signoff/cluster.toml`, with `signoff/engine_stepping.toml` and
  `signoff/cluster_stepping.toml` for the second stepping, with the locked limits beside them; open items would stand
  in `signoff/pending`.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and
  tclsh (Debian's `tcl`, which `.ci/run` installs if missing), as installed on the machine. The only process kit used is ASAP7 from the flow's platform folder.

## Test command

```
.ci/run          # installs what is missing, then: make -j 4 ci
```

`make ci` checks that the generated cases equal a fresh run of their generator, runs the unit tests of the recursion, the
queue, the post-route clock split's grouping and the repeater plan and reach of the post-route repair and the stepping
ECO (`tests/route_repair/run.sh`, which also runs the cases on the old grouping, on two wrong plans and on a wrong
reach rule, and expects them to fail) and the four-state Icarus runs (`make fourstate`), runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the engine through global placement with the flow's checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and the floorplan check
(`scripts/check_floorplan.tcl`), and runs `signoff run --early` on the placed engine and on the synthesized cluster.
`make bench` runs both testbenches alone
(`tb/run.sh engine|cluster`), the engine's `noise_free` run also at two lanes, which fails (see the open items).

CI on a clean clone of 429c9a8 passed in 27 minutes 53 seconds on this kind of machine, at its landing. The cluster's mutant run is the longest step.

`make -k signoff` rebuilds both levels from a clean checkout to GDS, writes the engine's views from its finished database,
runs the sign-off command on each level, and runs the project's own checks: the four-state runs, the floorplan check on
the finished databases, the scan shift simulation through every chain (`make scan-shift`), flat timing of the cluster
with the engines' netlists and parasitics (`make flat-timing`), and the clock and threshold reports of each level
(`make clock-report vt-share LEVEL=engine|cluster`), the skew allowed between the cluster's clock pins (`make
crossing-report`), then the second stepping (`make signoff-stepping`, below). It runs
outside CI. From an empty clone at the head of main's flow inputs, `make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6
ECO_THREADS=8 STA_THREADS=2` took the engine 5 hours 4 minutes to GDS on an otherwise idle machine (run w12: detailed
routing 48 minutes, the post-route repair 2 hours 14 minutes, the setup ECO stage 1 hour 10 minutes), and the cluster
c33 took 5 hours 29 minutes from global routing to GDS at 10 threads (detailed routing 56 minutes, the post-route repair
3 hours 26 minutes, the setup ECO stage 58 minutes). With the sign-off runs and both steppings the whole make is longer
than a session here. Run w13, the same at `NUM_CORES=14`, took the engine 3 hours 38 minutes to GDS (detailed routing 36 minutes, the post-route repair 1 hour 33 minutes, the setup ECO stage 48 minutes). The cluster's ECO has stopped with DRT-1231 in earlier runs (w3 twice, w5 once), and
each new session costs about 10 minutes.

Each level's routing ends in three steps: detailed routing, the post-route repair in the filler step
(`flow/lib/route_repair.tcl`), and a setup ECO on the routed, filled database (`flow/lib/route_eco.tcl`, since
1477419). The ECO extracts the wires and, only where setup, hold, a transition or a clock pin still misses its target,
runs up to two more repair rounds with setup repaired to 10 ps on estimates, rerouting only the nets that it touched;
a clock pin over `ROUTE_REPAIR_CLOCK_SLEW` (85 ps where the level sets none) gets a tree buffer of its own. Its result
replaces `5_route.odb`, which the finishing steps read. On e20 (w10 continued) it took setup from -0.72 ps to +5.39 ps at sign-off with 105 instances disturbed, and on w12's engine from +1.2 ps to +2.0 ps on its own extraction, with hold at FF down from +13.1 ps to +4.5 ps.

For the release, run `signoff run signoff/NAME.toml --release` on the four configurations after the make, the engine's
base with `--out build/signoff/engine` and before the cluster's: the stepping stage calls `make engine-gds` and `make
cluster-gds` again, and the flow's GDS merge (whose `check-klayout` prerequisite always runs) then writes both base GDS
files anew, with a new timestamp inside. The cluster's `levels` check needs a run of the engine's own on the GDS as it
stands. Where `record` fails on figures that a flow change moved, run `signoff run signoff/NAME.toml --record` first,
in a run of its own (the command refuses `--record` with `--release`), and commit `runs/signoff.csv`.

## Stepping

The second stepping holds hold uncertainty to 10 ps and data transitions to 90 ps, as an ECO on copies of the routed
bases, which make still rebuilds unchanged. Its constraint changes are patches in `eco/constraints/`, which make applies
to copies under `build/eco/constraints/`. `make eco-engine eco-cluster` repairs each level in the flow variant
`stepping` with `eco/stepping.tcl` (buffers and delay cells only, off the clock tree) and finishes it to GDS, the engine
first, since the cluster's ECO runs on the engine's stepping views. `make signoff-stepping` runs the sign-off command with
`signoff/engine_stepping.toml` and `signoff/cluster_stepping.toml`, then the stepping's own checks (`make eco-checks`):
instances disturbed against 3% of the base's, buffers and delay cells only, hold buffers under 8% of cell area, SLVT
share, 90 ps on every data pin at SS and FF, and flat timing.

The ECO reroutes only the nets that it touched and the signal nets on the cells beside them, and every data net only
where markers remain. A detailed route that stops with DRT-1231 ends the stage, and make runs it again in a new session,
up to five times, with the nets that the stop names unrouted from the start. The sign-off command judges a propagated
clock's pins at the stepping's data limit too, and the ECO may not touch the tree, so the base's post-route repair and
setup ECO stage split every tree net whose pins read over 85 ps at SS. A data pin that two extractions in a row find
over 90 ps, on a net whose driver cannot grow, gets a BUFx12f repeater half way from the driver to the pins over the
limit, in the nearest row (`route_repair_insert_repeater` in `flow/lib/route_repair.tcl`).

Release 1.0's steppings pass sign-off: the engine's s10 changed no instance, and the cluster's changed 9 of 28,240
(run w7). For the RTL at the head of main, s12 on e20 passed with no instance changed (w10 continued). In run w13 the engine's stepping changed no instance and gave SIGNOFF PASS engine_stepping with its own checks passing. No
stepping of a cluster of this RTL has been built.

## Hand-off

`make views REVISION=base` or `REVISION=stepping` writes every level's GDS, LEF, Liberty at SS, FF and TT, routed
netlist, SPEF of each corner and SDC of each mode to `build/views/REVISION/LEVEL/`. `doc/integration.rst` describes them
together with the clocks, resets, port budgets, supply pins, scan chains and the disturbed-instance count of each
level. In run w7's folder `make views` built every view of both revisions (base: e16 and c31; stepping: s10 and c31's
stepping).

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
| `runs/` | runs table, run records, pictures, and in `runs/trials/` the scripts of trials on copied databases, which stand outside the build and CI: `final_rounds_try.tcl` runs at 5e83d5b (trial ft) and `mend_smoke.tcl` at 50c07cd |

## Open items

- **The RTL at the head of main is not signed off** (see the status above). No cluster of this RTL has passed the
  sign-off command, nor either cluster revision's own checks (flat timing, the clock and threshold reports, the scan
  shift run), and the release runs have not been made on this RTL. The cluster's `record` rows are still c31's, of the
  earlier RTL (`bench_well_cycles` 26,299 against the 33,304 that the cluster bench gives now), so `cluster:record`
  and `cluster_stepping:record` stay pending until a cluster of this RTL is recorded. `signoff/pending` lists them.
- **The whole make does not fit in a session.** The engine takes 3 hours 38 minutes to GDS at 14 threads (w13)
  and the cluster about 6.5 hours more at 10 (c33), with the post-route repair's detailed routing most of both: its
  first round routes every data net again (`ROUTE_REPAIR_REROUTE = first`), and each later round, however few nets it
  touches, still takes about 15 minutes on the engine at 14 threads (w13: 33 nets in a final round). The cluster's
  flow starts only once the engine's views are written from its finished database: the sign-off command's closing
  notes (`signoff help closing`, "asap7, at 20,000 cells and more") report that views from the tree stage gave a top
  40 ps too much clock latency and a hold miss of 27 ps on the final views. Beyond w13's 14 threads, no change to the
  make's length was tried.
- **The engine's utilization misses the requirement of 56%.** The child rule's logic takes the standard cells from
  5,431 um2 to 6,664 um2 in synthesis, and the outline is locked (the die area is a locked goal), so the placed engine
  stands at 67.9% after global placement and 71.2% after the clock tree (w10), against 56%. The floorplan check holds
  it to 69% +- 5 (`flow/engine/targets.mk`), and the placement density is 0.74. Meeting 56% needs a larger engine
  outline, which the locked die area rules out, or less logic.
- **The engine's timing closes only after the setup ECO, by a few ps**, and the ECO can cost hold. The filler step's
  four repair rounds leave the engine near 0 ps (w12: +1.2 ps, w13: -3.4 ps on the repair's extraction), and the
  setup ECO stage takes it to +2.0 ps in both. Its rounds also add hold buffers and move hold at FF: in w12 from
  +13.1 ps to +4.5 ps (w11: +4.2 ps), under the ECO's own 10 ps target (`FLW-0973`), so that engine's stepping
  started short of hold at 10 ps of uncertainty; in w13 to +10.6 ps, and the stepping needed no change. Which of the
  round's changes cost the hold in w12 was not read from the paths. The flow's mapping leaves long paths close to the
  clock before placement: the lag loop read 1,104.7 ps of 1,105.6 ps on w10's unplaced netlist, and the queue's
  metric comparison is a ripple of 24 MAJ cells into the entries and their clock gates. A target delay for the
  mapping (`ABC_CLOCK_PERIOD_IN_PS` at 1,000) changed nothing. A shorter comparison and lag loop in the RTL were not
  tried.
- The engine's filler step has no clock target (`ROUTE_REPAIR_CLOCK_SLEW` is the cluster's alone, and the engine's
  `config.mk` is an input of its floorplan stage), so its tree pins over 85 ps are split by the setup ECO stage, whose
  rounds each cost a reroute.
- **The two-lane noise-free run fails.** In `tb/run.sh engine "+test=noise_free +lanes=2"` the well with five bases
  at flow 140 keeps one wrong call at flow 462, in the tail that the budget's end commits, as the model does. Only
  9.4% of the templates are in phase there, so a 2-base child's residual costs nothing under the bias, and the search
  spends its budget on paths of equal metric: the limit that the specification states under "End of search". The run
  requires every call right and stays in as a listed miss. Four lanes pass because the fill happens to give 1.
- Sign-off's mutants leave `u_lag.fraction_q[1]` stuck at 0 alive: the 12 kept bits of the lag sum hide the low bits
  in every bench run. The extend unit test checks the whole sum and fails on that mutant.
- `rtl/engine/bc_frac_mul_add.sv` repeats the row generation of `bc_frac_mul.sv`, with an addend of 31 bits in place
  of 16 at bit 15.
- The cluster's scan chains come out within 22 flops of each other rather than one (trial cw): two chains through the
  engines exceed the clk domain's share by a flop, so they take only their end flop (b177e83).
- The cluster's worst setup path at SS, from `u_reset_tree.spine_rst_n` to the enable of the dispatcher's capture clock
  gate, varies from run to run between +8 ps and +39 ps (c27 to c31) with no cause found; the port registers lie within
  19.0 ps of the mean on c31.
- The post-route repair's final rounds can be undone within the same round. Where a long net has no row near its half
  way point, the final round makes its driver a BUFx12f, and the transition repair that follows in the round then puts
  a new BUFx6f beside it, which drives the long wire again. c33 left five data pins over 90 ps after four rounds this
  way, the worst at 119.9 ps at SS against the base's 120 ps. Keeping the transition repair off the nets that a final
  round has just mended is not done.
- The cluster's post-route repair can leave nets in the spine west of the channel between engines 4 and 5 with long
  detours after its full reroute (c30: 2 nets at 366.7 ps and 258.6 ps). The final rounds mend such nets after the
  fact; the crowding itself is not relieved.
- Stage results do not always repeat from run to run at a fixed thread count: w11's engine equals w10's placement
  byte for byte, and w11 and w12 read w10's slack after global routing, but all three part in detailed routing. Each
  run's figures are its own.
- The stage stamps (`flow/lib/stale.sh`) hash the inputs' absolute paths with their content, so a build folder
  copied to another place redoes every stage.
- Every `make engine-gds` or `make cluster-gds` writes the base's GDS anew (ORFS's phony `check-klayout`), with a new
  timestamp inside, and the stepping stage calls both. A sign-off report of the base is then about the GDS before
  that, and the cluster's `levels` fails until the engine's base is judged again (see the release steps above).
- The ECO's detailed route stops with DRT-1231 on scan-enable pins of link registers near added cells in some cluster
  ECOs (about half the sessions of c23, c25, w3 and w5; none in w6 and w7); each new session costs its repair and part
  of a route.
- The base repair disturbs over 5% of the cluster's instances (c33: 1,677 of 32,918 in its post-route repair); no
  limit bounds the base.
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
- The cells exceed the plan at both levels (see the tables).
