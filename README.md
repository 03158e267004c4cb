# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

![Placed engine, run r1](runs/pictures/engine_placed.png) ![Placed cluster, run r1](runs/pictures/cluster_placed.png)

Placed engine (110 um by 130 um) and cluster (470 um by 270 um), run r1: SRAMs and engines in blue, standard-cell density
in green, signal pins in red. The pictures are written by `scripts/layout_picture.tcl` and `scripts/layout_picture.py`.

**Status: not signed off.** Both levels are placed with scan and their power grids; the clock trees, routing, GDS and the
whole sign-off run are the next work. All timing below is from placement, with ideal clocks, estimated wires and
typical-only SRAM views, so it is an estimate.

## Targets and measured results

| target | required | measured | run (commit) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | engine WNS +20.2 ps, TNS 0; cluster WNS +118.8 ps, TNS 0 | r1 (dd1b584) |
| recursion word loop (DR2) | one multiply-add a cycle | slack +91.6 ps, arrival 1,015 ps | r1 engine (dd1b584) |
| queue insertion | one a cycle | worst path into the queue +68.5 ps | r1 engine (dd1b584) |
| AXI4-Lite clock | 2,352 ps, synchronous | in the cluster's WNS above | r1 cluster (dd1b584) |
| scan shift mode | 100 MHz | SDCs written; shift timing not yet reported | |
| full scan | 4 chains an engine, 18 in the cluster | 4 chains, 6,547 flops; 18 chains | r1 (dd1b584) |
| uncertainty | 35 ps setup, 5 ps hold | in every SDC; early sign-off `sdc` passes | early, both levels |
| port budgets | 530, 470, 1,180 ps | early sign-off `sdc` passes | early, cluster |
| max transition | 120 ps (90 ps stepping) | 87 pins above 90 ps before repair after the tree | r1 engine (dd1b584) |
| engine utilization | 56% | 56.1% at 110 um | r1 engine (dd1b584) |
| channels between engines | at most 10 um | 9.856 um | r1 cluster (dd1b584) |
| routing layers | engine M1-M5, top M1-M7, power M8-M9 | flow settings and grid held by the floorplan check | r1 (dd1b584) |
| SLVT share | at most 25% a level | engine 12.8%, cluster 6.3% | r1 (dd1b584) |
| static IR drop | 1% a level | not run yet | |
| hold buffers after the ECO | under 8% of cell area | not reached | |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,370; cluster 26,299 | benches (3a63a78) |
| cells | engine about 26,000, top 14,000 | engine 38,962, top 18,439 (synthesis) | r1 (dd1b584) |

`WINDOW_LANES` is 4. Two lanes gives 34,480 cells against 38,962, nearer the planned 26,000, but about 65,600 cycles a
well against the goal of 36,000 (runs/2026-12-22-engine-trial-synthesis.rst). The engine is 110 um wide instead of the
planned 90 um for the same reason.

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
the queue, runs `signoff run --only lock,design,bench,mutants` on both levels, takes the engine through global placement
with the flow's checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and
the floorplan check (`scripts/check_floorplan.tcl`), and runs `signoff run --early` on the placed engine and on the
synthesized cluster. `make bench` runs both testbenches alone (`tb/run.sh engine|cluster`).

The CI run takes about 35 minutes against the 20 aimed at: the flow chain takes 18 minutes, and the cluster's bench and
mutant checks, which run beside it, about 30.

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

- Clock trees, routing, GDS, IR drop, DRC and LVS at both levels, and the whole sign-off run.
- Mutants: 28 of 30 caught at each level after directed runs were added; the six survivors left change no output
  that any input reaches (runs/2026-12-22-mutants.rst).
- The engine abstract for the cluster comes from the placed engine (ideal clocks), and must be rewritten from the routed
  engine before the cluster's clock tree.
- The cells exceed the plan at both levels (see the table); the engine outline grew to 110 um and the cluster to 470 um.
