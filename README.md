# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

![Routed engine, run e8](runs/pictures/engine_routed.png)

The routed engine of run e8 (114.144 um by 130 um, the outline fixed at RTL freeze), drawn from its GDS with M4 to M9
shown (`scripts/layout_render.py`). The routed cluster of run c17 is in `runs/pictures/cluster_routed.png`.

**Status: the engine is signed off in both revisions; the cluster is not.** Run e8 (ecc624d, from an empty build
folder) gives SIGNOFF PASS on `signoff/engine.toml` (27 checks), and its stepping ECO s2 gives SIGNOFF PASS on
`signoff/engine_stepping.toml` (29 checks) with no instance changed and every own check of the stepping passing. The
cluster's latest routed run, c17 (5256886), has a tree whose late leaves have feeds of their own: `clocks` passes all
its items (292 port registers within 24.2 ps of the mean at SS, where c9n had 104.3 ps) and the clock report passes at
every corner. Its sign-off gives SIGNOFF FAIL with 24 checks passing, drc, LVS and `levels` among them. c17 ran one
post-route repair round and fails `electrical` (5 pins over 120 ps, worst 143.5 ps on
`m_axis_call_tdata[10]`), `slack` (func setup -30.2 ps and hold -7.5 ps at FF, both on scan inputs of chain heads) and
`equiv` and `rtl` (the chain heads feed the engines' `scan_in` inputs with func data when `scan_en` is 0; the heads are
taken out again in 575297a). Flat timing of c17 with e8 misses func setup by 40.4 ps and hold by 9.6 ps, again on chain
wires. The cluster's stepping, a whole `make -k signoff` and the release are not done. Every miss is in
`signoff/pending` and under Open items.

The RTL was frozen at 21498f3 and changed since only where a sign-off report showed a fault that no script can mend:
the queue's order bits and the cluster's ports, scan joins and merged registers (doc/plan.rst, "RTL freeze and
outlines").

## Targets and measured results

Timing at SS rests on the SRAMs' typical view with the constraints' 10% SRAM derate, in every run. Engine figures are
the sign-off command's on run e8 (ecc624d) and the stepping's on s2 (14e802b); cluster figures are from run c17
(5256886, one post-route repair round), judged with e8's views, unless another run is named.

| target | required (stepping) | base, measured | run (commit) | stepping, measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | engine setup WNS +3.07 ps, TNS 0; cluster setup met on every path but 4 scan inputs of chain heads, -30.2 ps from `scan_in[12]` (c9n: `scan_out[13]` -56.7 ps) | e8 (ecc624d), c17 (5256886) | engine +3.07 ps (s2); cluster not run |
| hold at SS and FF | 5 ps (10 ps) uncertainty | engine +11.95 ps (FF), +18.14 ps (SS); cluster -7.5 ps at FF on 4 chain-head scan inputs | e8, c17 | engine +6.95 ps at 10 ps uncertainty (s2) |
| AXI4-Lite clock | 2,352 ps, synchronous | met; its root is delayed to `clk`'s mean arrival | c17 | |
| scan shift mode | 100 MHz | engine shift setup +6,999 ps, hold +11.95 ps (FF); cluster shift setup met, hold -7.5 ps at FF (chain heads) | e8, c17 | |
| full scan | 4 chains an engine, 18 in the cluster | engine 4 chains of 1,636 and 1,637 flops; cluster: `make scan-shift` on the routed c17 with e8 shifts all 18 chains intact (4,306 spine and 6,547 engine scan flops, all on chains, 13,520 shift cycles) | e8, c17 | |
| clock tree | skew and insertion per level | engine clock check passes (clock slew 30.5 ps at TT, port registers within 11.5 ps of the mean); cluster `clocks` items all pass, clock report passes at SS, FF and TT: 292 port registers within 24.2 ps of the mean at SS (c9n: 104.3 ps), skew at the registers 50.6 ps | e8, c17 | |
| port budgets | 530, 470, 1,180 ps; engine 588 ps | engine `sdc` and port checks pass; cluster `sdc` passes, scan inputs miss in func by up to 30.2 ps through the chain heads | e8, c17 | |
| max transition | 120 ps (90 ps) | engine worst 88.4 ps at SS; cluster 5 pins over at SS, worst 143.5 ps (`m_axis_call_tdata[10]`), none on the clock tree, after one repair round (65 data pins over 90 ps) | e8, c17 | engine: every data pin within 90 ps at SS and FF (s2) |
| engine utilization | 56% | 57.2% of the core less the SRAMs (floorplan check on e8's final database) | e8 | |
| channels between engines | at most 10 um | 9.840 um, spine 9.46 um | c8 floorplan | |
| routing layers | engine M1-M5, top M1-M7, power M8-M9 | engine routed on M2-M5, supply pins M5 | e8 | |
| SLVT share | at most 25% a level | engine 10.9%; cluster 8.2% | e8, c17 | engine 10.9% (s2) |
| static IR drop | 1% a level | engine VSS 0.57% (4.0 mV), VDD 0.46%; cluster passes (c9n: VDD 0.52%, VSS 0.52%) | e8, c17 | engine passes (s2) |
| DRC and LVS | no class beyond a stock block's | engine 0 DRC, LVS passes; cluster drc and LVS pass, `levels` passes with e8 | e8, c17 | engine 0 DRC, LVS passes (s2) |
| hold buffers after the ECO | under 8% of cell area | engine 1.85% | e8 | engine 1.85% (s2) |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,370; cluster 26,299 | e8, benches (c8da053) | |
| flat timing across the hierarchy | met in every mode and corner | c17 with e8: func setup -40.4 ps at SS (4 endpoints on chain wires into engine 3), hold -9.6 ps at FF in func and -8.7 ps in shift (4 endpoints); shift setup passes | c17 with e8 | not run |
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

A clean clone at 44369f5 passed `.ci/run` with an empty HOME in 22 minutes 41 seconds, beside the cluster's sign-off and
one repair run on the same cores. The cluster's mutant run is the longest
step.

`make -k signoff` rebuilds both levels from a clean checkout to GDS, writes the engine's views from its finished database,
runs the sign-off command on each level, and runs the project's own checks: the four-state runs, the floorplan check on
the finished databases, the scan shift simulation through every chain (`make scan-shift`), flat timing of the cluster
with the engines' netlists and parasitics (`make flat-timing`), and the clock and threshold reports of each level
(`make clock-report vt-share LEVEL=engine|cluster`), then the second stepping (`make signoff-stepping`, below). It runs
outside CI. It has not yet been run whole from a clean checkout: the figures above come from its steps run one at a
time. From an empty build folder the engine took 1 hour 47 minutes to GDS on 8 threads (e8) and its sign-off about 14
minutes on 4; the cluster took about 2 hours 20 minutes to detailed routing on 7 threads (c17: placement 12 minutes,
tree 6, global routing 17, detailed routing 77) and 88 minutes for one post-route repair round with its full reroute,
and its sign-off about an hour on 6, so a whole run needs more than six hours.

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
buffers, 336 nets to reroute) and did not finish; its sign-off has not been run. An ECO reroutes only the nets that it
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

- Cluster scan wires (c17): the chain wires between the west edge and the eastern engines are buffered by repair for
  transition alone, with chains of `BUFx2` about 15 um apart, and setup repair keeps every buffer. The flat path into
  engine 3 takes 1,062 ps through 21 of them and four hold buffers in the engine, and misses func setup by 40.4 ps; the
  cluster's own sign-off misses by 30.2 ps from `scan_in[12]` to a chain head and hold at FF by 7.5 ps. These wires need
  a planned chain of strong repeaters, as the tree's late feeds have (about 30 ps a 50 um hop). Not built.
- Chain heads: c5f4eab started each engine chain on a spine flop beside its `scan_in` pin. On c17 that made `equiv` and
  `rtl` fail on the 16 `scan_in` inputs of the northern engines (the head passes func data there when `scan_en` is 0,
  where the RTL joins the pin), and it did not cure the timing. 575297a takes the heads out; no run has that yet.
- Cluster `electrical` (c17): 5 pins over 120 ps at SS after one repair round, worst 143.5 ps on
  `m_axis_call_tdata[10]`, 65 data pins over 90 ps. The cluster's post-route repair reroutes every data net (75 to 88
  minutes a round on 7 threads); a second round did not fit in the session (c16 was stopped in it). A buffers-only
  round with a touched reroute on c17 (c17e: 186 buffers, 351 nets) and the stepping ECO on c17 did not finish.
- Clock tree: `clock_late_branches` and the early-leaf buffers were judged by placement estimates at the tree and on
  c17's sign-off (`clocks` and the clock report pass); the refactor in 2df27f7 gives the same tree on c9n's trial but
  has not been routed.
- Cluster stepping, a whole `make -k signoff` from a clean checkout and the cluster's hand-off views were not run. No
  release. The engine's views of both revisions (e8 and s2) were written by `scripts/write_views.sh engine
  base|stepping`, the engine part of `make views`.
- The engine's tree stage now has other script contents (the cluster's tree procedures share its files), so `make`
  redoes the engine from the tree; the engine's own steps are unchanged, but e8 has not been rebuilt from them.
- Cluster port regions (`flow/cluster/regions.tcl`) stay off; the spine's west end is held at low density.
- Cluster scan enable: the planned tree estimated 105 ps on a trunk net across the cluster, so the cluster keeps
  repair's buffering of `scan_en`.
- The four-state runs check `m_axis_call_tlast` and `call_last` only while their valid is high, because their register
  slices have no reset on the data path (doc/interface.rst).
- Other unpacked register arrays in the engine's extension unit (`held`, `entry_digits`, `s1_*`, `step_word`) are still
  inferred as memories by synthesis, the naming hazard that broke the queue's register match. They pass today.
- No bench runs the engine at two lanes.
- The cells exceed the plan at both levels (see the table).
