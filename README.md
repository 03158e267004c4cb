# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

**Status: not signed off.** The engine's child rule changed at e15d85e (DR16 in `doc/design_review.rst`), because the
earlier rule called noise-free wells wrongly once the templates dephase. Each path now keeps an estimate of the signal
that its next call will give, which adds a lag recursion and a table of 32 estimates to every engine: 22.7% more
standard-cell area in synthesis, in the locked outline. The engine of that RTL, e20, gave SIGNOFF PASS in both
revisions (run w10 continued), and its cluster c33 was finished but not judged; their databases were lost with the
machine they were built on, so no routed database of the RTL at the head of main is left. The requirements call the
design signed off only when one `make -k signoff` from a clean checkout gives SIGNOFF PASS at every level and the
project's own checks pass; that make (run w12) is under way, and `signoff/pending` lists what is open.

- **Function.** Model and RTL agree on every case. Both benches require every call of 16 random noise-free wells and
  of the well with five bases at flow 140 to be right (`noise_free`), and pass at four lanes; on e2acda3's rule 12 of
  the 16 random wells and the fixed well came back wrong. `tb/run.sh engine` also runs it at two lanes, where the fixed
  well keeps one wrong call in the tail that the budget's end commits, as the model does (a listed miss below).
  `signoff run --only lock,design,bench,coverage,mutants` passes on the engine at 2a502d3 and on the cluster at
  407ea61.
- **Run w8** (e15d85e, the whole make from an empty folder; runs/2026-12-27-run-w8.rst): the engine e17 gave
  **SIGNOFF FAIL engine: 26 passed; failed: slack, record**, with setup -2.6 ps at SS on the lag recursion's loop alone
  (1 of 16,369 endpoints), hold +12.99 ps at FF, IR drop 0.58%, 0 DRC and 8,163 um2 of cells. Its cluster did not
  finish. Run w9 (521a2d2) read -106.1 ps after global routing, again on the lag loop, and was stopped.
- **Run w10** (2a502d3 with 8cf9ce4's post-route repair, the whole make from an empty folder;
  runs/2026-12-27-run-w10.rst): the engine e18 gave **SIGNOFF OPEN engine: 26 passed; open: slack, record**. Setup
  misses by 0.72 ps at SS on 3 of 16,479 endpoints (1.63 ps in all), from `u_metric.metric[1]` to the queue's
  entries; hold +12.94 ps at FF, IR drop 0.46%, 0 DRC, LVS, equivalence, gate-level runs and mutants pass; 8,301 um2
  of cells, 24.3 mW. The post-route repair took four rounds (2 hours 41 minutes) from -8.2 ps. The make was stopped
  after the engine's GDS, since its cluster could not finish in the session, and the engine was judged alone.
- **Run w10 continued** (runs/2026-12-27-run-w10-eco.rst): w10's folder taken on with the setup ECO stage
  (`flow/lib/route_eco.tcl`). At 1477419 it took e18 to e19, **SIGNOFF PASS engine: 27 passed** (setup +6.92 ps), but
  e19's stepping s11 failed `electrical` on one clock pin of the frozen tree, `clkbuf_leaf_161_clk_regs/A` at 109.5 ps
  at SS against 90 ps. At e139716 the ECO also splits tree nets whose pins read over 85 ps, and `make engine-gds` took
  e18 to **e20: SIGNOFF PASS engine: 27 passed**, setup +5.39 ps at SS, hold +12.84 ps at FF, IR drop 0.46%, 0 DRC,
  8,309 um2 of cells, 24.3 mW; its stepping s12 changed no instance and gave **SIGNOFF PASS engine_stepping** (28
  passed: setup +5.39 ps, hold +7.84 ps at FF with 10 ps of uncertainty, no pin over 90 ps). Both wrote their rows
  with `--record`. The cluster c32, built on e19's views, was stopped in its post-route repair once s11 failed.
- **Cluster c33 and run w11** (runs/2026-12-27-run-w10-cluster.rst): the cluster on e20's views, in w10's folder,
  routed with 0 overflow and 0 markers; its post-route repair's four rounds ended at setup +5.6 ps and hold at FF
  +12.9 ps on the repair's extraction, with five data pins over 90 ps at SS (worst 119.9 ps, the base's limit being
  120 ps). Its setup ECO stage took setup to +14.6 ps and left three such pins (worst still 119.9 ps). On the
  finished c33 `make crossing-report` and `make floorplan-checks` pass; its sign-off had passed 22 checks, `slack`,
  `electrical`, `lvs`, `equiv` and `ir` among them, but drc, the gate-level runs, mutants and record had not ended
  by the session's end, so c33 has no verdict. Run w11, the whole make from an empty clone of c3520b2, finished its engine
  (GDS and views) in 5 hours 30 minutes at the lowest priority. The folders of w10 and w11 were lost with the machine
  before either went further.
- **Run w12** (runs/2026-12-28-run-w12.rst): the whole make again, from an empty clone of b3b48aa (the same flow inputs
  as w11) on a new machine. Its engine repeats w10 and w11 up to global routing (setup -42.88 ps); detailed routing
  gave 0 markers, and the post-route repair's four rounds took setup from -7.7 ps to +1.2 ps and hold at FF to
  +13.1 ps on the repair's extraction, with every data pin within 90 ps and 799 instances disturbed (1.37%).
  Its setup ECO stage split the one clock pin over 85 ps and took setup to +2.0 ps, but left hold at FF at +4.5 ps on
  the ECO's extraction after its two rounds, under its own 10 ps target (101 instances disturbed); the engine's GDS
  and views were written 5 hours 4 minutes after the start. The make's engine sign-off gave **SIGNOFF PASS engine: 28 passed**,
  `record` within 2% of e20's rows: setup +2.00 ps at SS, hold +4.52 ps at FF (a scan path in `u_ctrl`), IR drop
  0.46% (3.21 mV), 0 DRC, LVS, equivalence, gate-level runs and mutants passing, 8,308.7 um2 of cells, 24.3 mW. At the
  session's end the make was in the cluster's placement and the engine's stepping ECO.

**Release 1.0** is run w7's databases of both levels in both revisions, built at 61fdfff by one `make -k -j2 signoff`
from an empty folder and signed off with `signoff run --release` on all four configurations (runs/2026-12-26-run-w7.rst;
the make itself failed `record` on both cluster configurations, whose rows then came from `--record` runs). Its engines
use the earlier child rule, so release 1.0 does not stand for the RTL in this tree. Its figures are in the table below.

![Routed engine e16](runs/pictures/engine_routed.png)

The routed engine e16 of run w7 (114.144 um by 130 um, the outline fixed at RTL freeze), drawn from its GDS with M4 to
M9 shown (`scripts/layout_render.py`). The routed cluster c31 of the same run, with the engines drawn as outlines, is in
`runs/pictures/cluster_routed.png`.

The RTL was frozen at 21498f3 and changed since only where a sign-off report showed a fault that no script can mend, and
for the child rule (doc/plan.rst, "RTL freeze and outlines").

## Targets and measured results

Timing at SS rests on the SRAMs' typical view with the constraints' 10% SRAM derate, in every run. Figures are the
sign-off command's unless a row says otherwise, all from run w7 at 61fdfff, release 1.0, whose engines have the earlier
child rule: the engine e16, its stepping s10, the cluster c31 judged with e16's views and its stepping judged with
s10's views (runs/2026-12-26-run-w7.rst). Earlier runs' figures are in the runs table (`runs/README.rst`). The RTL at
the head of main has these figures so far:

| target | required | RTL at the head of main |
|---|---|---|
| core clock at SS | 1,176 ps | engine e20 (w10 continued, e139716's ECO) +5.39 ps at sign-off; w12's engine (the make from an empty folder) +2.00 ps; cluster c33 +14.6 ps on its setup ECO's extraction, not judged |
| hold at FF | 5 ps uncertainty | engine e20 +12.84 ps; w12's engine +4.52 ps; stepping s12 +7.84 ps with 10 ps |
| static IR drop, DRC | 1%, no class beyond a stock block's | engine e20 0.46% (3.21 mV), 0 DRC, LVS passes |
| engine utilization | 56% | missed: 67.9% after global placement and 71.2% after the tree (w10, floorplan check), in the locked outline |
| cells | engine about 26,000 | engine 50,246 synthesized (w10, 2a502d3; e16's RTL: 39,293) |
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

A clean clone at 4a9779a passed `.ci/run` with an empty HOME in 15 minutes 2 seconds on an otherwise idle machine
(8cd773d: 17 minutes 2 seconds beside the cluster's flow; 7a9d433: 46 minutes 24 seconds at the lowest priority beside
three flow runs). The cluster's mutant run is the longest step.

`make -k signoff` rebuilds both levels from a clean checkout to GDS, writes the engine's views from its finished database,
runs the sign-off command on each level, and runs the project's own checks: the four-state runs, the floorplan check on
the finished databases, the scan shift simulation through every chain (`make scan-shift`), flat timing of the cluster
with the engines' netlists and parasitics (`make flat-timing`), and the clock and threshold reports of each level
(`make clock-report vt-share LEVEL=engine|cluster`), the skew allowed between the cluster's clock pins (`make
crossing-report`), then the second stepping (`make signoff-stepping`, below). It runs
outside CI. Run from an empty clone of 61fdfff as `make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8
STA_THREADS=2` (run w7), it took 5 hours 24 minutes: the engine 1 hour 7 minutes to GDS (post-route repair 36
minutes), the cluster 2 hours 38 minutes more to GDS (detailed routing 21 minutes, the post-route repair's two full and
two final rounds 2 hours 1 minute), 35 minutes of the cluster's sign-off, most of it in drc and mutants, and the
steppings 1 hour 3 minutes after that. The cluster's ECO ran beside the cluster's sign-off, in one session; it has
stopped with DRT-1231 in earlier runs (w3 twice, w5 once), and each new session costs about 10 minutes.

Each level's routing ends in three steps: detailed routing, the post-route repair in the filler step
(`flow/lib/route_repair.tcl`), and a setup ECO on the routed, filled database (`flow/lib/route_eco.tcl`, since
1477419). The ECO extracts the wires and, only where setup, hold, a transition or a clock pin still misses its target,
runs up to two more repair rounds with setup repaired to 10 ps on estimates, rerouting only the nets that it touched;
a clock pin over `ROUTE_REPAIR_CLOCK_SLEW` (85 ps where the level sets none) gets a tree buffer of its own. Its result
replaces `5_route.odb`, which the finishing steps read. On run w10's engine (e20) it took setup from -0.72 ps to
+5.39 ps at sign-off and the clock pins over 90 ps at SS from 1 to 0, with 105 instances disturbed.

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
share, 90 ps on every data pin at SS and FF, and flat timing. The engine's stepping (s7 on e13 in w5, as s6, s5, s4, s3, s2 and s1 on
the engines before) passes sign-off with no instance changed. The cluster's stepping missed twice on the old pin
plan (c18f, c19: port nets from the west pins lay 60 um over engines 0 and 4, and the ECO may not move pins;
runs/2026-12-24-stepping-cluster-c18f.rst, runs/2026-12-25-stepping-cluster-c19.rst). On c20, whose pins lie within
30 um of the edge's middle, the third attempt stalled at 6,592 markers: its detailed route had stopped with DRT-1231 and
was run again in the same session, which keeps the router's state from the stop. Since 531d995 such a stop ends the
stage and make runs it again in a new session, up to five times, with the named nets unrouted from the start. The
fourth attempt (c20b) then met every data-net target with 164 instances disturbed (0.49% in the ECO's count, 0.61% in
`make eco-disturbed`), and all own stepping checks pass; sign-off fails only on the frozen tree, whose inputs reach
104.4 ps at SS against the stepping's 90 ps (runs/2026-12-25-stepping-cluster-c20b.rst). An ECO reroutes only the
nets that it touched and the signal nets on the cells beside them, and every data net only where markers remain. The frozen tree then stood over 90 ps at SS, where the sign-off command
judges a propagated clock's pins at the stepping's data limit too; since ac0a3ae the base's post-route split holds
the tree under 85 ps at SS, and the stepping on c28 (run w5) passes all 30 checks of `signoff/cluster_stepping.toml`
with 58 buffers added. On c29 (run w4) the ECO left two data nets at 115.0 ps and 108.8 ps, 45 um and 54 um from
BUFx12f drivers. Since 3df3836, a data pin that two extractions in a row find over 90 ps, on a net whose driver cannot
grow, gets a BUFx12f repeater at the start of the next round. The repeater stands half way from the driver to the pins
over the limit, in the nearest row (`route_repair_insert_repeater` in `flow/lib/route_repair.tcl`). On c29 it mended
both nets in one round, and `cluster_stepping` passed (runs/2026-12-26-run-w6.rst). On c31 (run w7) the first round's
transition repair mended the two pins over 90 ps with 8 cells, and no repeater was needed; the engine's stepping s10,
as s1 to s9 before it, changed no instance.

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
| `runs/` | runs table, run records, pictures and the scripts of trials on copied databases (`runs/trials/`) |

## Open items

- **The design at the head of main is not signed off.** The engine e20 and its stepping s12 passed sign-off (w10
  continued), and the cluster on e20, c33, was finished, with `make crossing-report` and `make floorplan-checks`
  passing on it; but c33's sign-off, its stepping, the rest of the project's checks of the routed levels (flat timing,
  the clock and threshold reports, the scan shift run) and the release were not run to the end on the new RTL, and
  w10's folder was lost with the machine. The whole `make -k signoff` from an empty folder (w12, b3b48aa) takes longer
  than one session here: w12's engine took 5 hours 4 minutes to GDS on an idle machine, and c33 took 5 hours 29
  minutes from global routing to GDS at 10 threads. A session's end stops the make, which goes on from its stage
  files in the next one, if the machine keeps its build cache. The cluster's `record` rows are still c31's, of the
  earlier RTL (`bench_well_cycles` 26,299 against the 33,304 that the cluster bench gives now), so `cluster:record`
  stays pending until a cluster of the new RTL is recorded.
  `signoff/pending` lists the misses with their figures.
- **The engine's utilization misses the requirement of 56%.** The child rule's logic takes the standard cells from
  5,431 um2 to 6,664 um2 in synthesis, and the outline is locked (the die area is a locked goal), so the placed engine
  stands at 66.7% after global placement and 70.1% after the clock tree in w8, against 56%. The floorplan check now
  holds it to 69% +- 5 (`flow/engine/targets.mk`), and the placement density is 0.74. Meeting 56% needs a larger engine
  outline, which the locked die area rules out, or less logic.
- **The engine's timing closes only after the setup ECO, by a few ps.** The filler step's four repair rounds leave
  e18 at -0.72 ps, and the ECO stage takes it to +5.39 ps (e20). The flow's mapping leaves long paths close to the
  clock before placement: the lag loop read 1,104.7 ps of 1,105.6 ps on w10's unplaced netlist, and the queue's
  metric comparison is a ripple of 24 MAJ cells into the entries and their clock gates. A target delay for the
  mapping (`ABC_CLOCK_PERIOD_IN_PS` at 1,000) changed nothing. A shorter comparison and lag loop in the RTL were not
  tried.
- The engine's filler step has no clock target (`ROUTE_REPAIR_CLOCK_SLEW` is the cluster's alone, and the engine's
  `config.mk` is an input of its floorplan stage), so its tree pins over 85 ps are split by the ECO stage, whose rounds
  each cost a reroute (e20: two rounds, 58 minutes at 10 threads).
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
- The cluster's worst setup path at SS runs from `u_reset_tree.spine_rst_n` to the enable of the dispatcher's capture
  clock gate: +38.76 ps on c27, +24.74 ps on c28, +8.45 ps on c30 and +9.60 ps on c31. w6's record matched the drop
  with a late west end of the tree; c31 disproves that match, since its port registers lie within 19.0 ps of the
  mean. The path's variation is not explained. The stepping's timing repair took it to +19.70 ps with one
  threshold swap of a BUFx2 on it.
- The post-route repair's final rounds can be undone within the same round. On c31 two nets cross engine 2 (116 um)
  with no row near their half way point, so the final round made each driver a BUFx12f; the transition repair that
  follows in the round then put a new BUFx6f beside it, which drove the long wire again. Two data pins stayed over
  90 ps (102.4 ps and 99.9 ps at SS), within the base's 120 ps; the stepping ECO mended them. c33 repeats it on two
  nets near (305, 60) um: five data pins stayed over 90 ps after four rounds, the worst at 119.9 ps at SS on the
  repair's extraction. Keeping the transition repair off the nets that a final round has just mended is not done.
- The cluster's post-route repair can leave nets in the spine west of the channel between engines 4 and 5 with long
  detours after its full reroute (c29: 2 nets up to 115.6 ps at SS; c30: 2 nets at 366.7 ps and 258.6 ps). The final
  rounds mend such nets after the fact; the crowding itself is not relieved.
- Stage results do not repeat exactly from run to run at 10 threads. w4's engine differs from w3's e13 from clock
  tree synthesis on, and w6's engine parts from w4's in the detailed router. w7's engine e16 and its stepping repeat
  w6's e15 and s9 byte for byte in the final DEF. Each run's figures are its own.
- The stage stamps (`flow/lib/stale.sh`) hash the inputs' absolute paths with their content, so a build folder
  copied to another place redoes every stage; w5's folder needed its stamps written and its results copied back.
- Every `make engine-gds` or `make cluster-gds` writes the base's GDS anew (ORFS's phony `check-klayout`), with a new
  timestamp inside, and the stepping stage calls both. A sign-off report of the base is then about the GDS before
  that, and the cluster's `levels` fails until the engine's base is judged again (see the release steps above). In
  w7 the make's base reports are of the GDS before the merge at 12:21; the release runs judged the GDS after it.
- The ECO's detailed route stops with DRT-1231 on scan-enable pins of link registers near added cells in most cluster
  ECOs (c23: two of three sessions, c25: one of two, w3: two of three, w5: one of two; w6 and w7: none); each new session
  costs its repair and part of a route.
- The base repair disturbs 6.2% of the cluster's instances (c31: 2,015 of 32,575, 1,837 added in two full and two
  final rounds); no limit bounds the base.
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
- The cells exceed the plan at both levels (see the table).
