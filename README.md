# Rattlesnake-BC

Rattlesnake-BC is a flow-space base-caller cluster in ASAP7 at 850 MHz. Eight hardened engines (`bc_engine`) each run a
best-first tree search over homopolymer calls for one well at a time, with a look-ahead phasing recursion, a 16-entry
path queue in flops and five SRAMs. A thin spine of top logic (`bc_cluster`) hands wells to the engines over AXI4-Stream,
collects their result records and holds the AXI4-Lite register file. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings and their covers are in `doc/design_review.rst`.

![Routed engine e13](runs/pictures/engine_routed.png)

The routed engine e13 (114.144 um by 130 um, the outline fixed at RTL freeze), drawn from its GDS with M4 to M9 shown
(`scripts/layout_render.py`). The routed cluster c28 is in `runs/pictures/cluster_routed.png`.

**Status: both revisions of both levels are signed off on run w5's databases at 20caf49. One `make -k signoff`
(run w5, started from the base results of run w3) gave SIGNOFF PASS on all four configurations, `signoff/engine.toml`,
`signoff/cluster.toml`, `signoff/engine_stepping.toml` and `signoff/cluster_stepping.toml`, every own check passed,
and `signoff run --release` then passed on each of them. Release 1.0 is not declared, because no make from an empty
folder has yet passed all four. The latest one (run w6) failed the cluster's base on `clocks`, `electrical` and
`record`. The flow at the head of main has a remedy for each of the three misses that stopped w4 and w6, but no whole
run has tried them together.** `signoff/pending` is empty.

- **Since w5** (runs/2026-12-26-run-w6.rst):
  - The stepping ECO gives a repeater to a data net that stays over 90 ps on a driver that cannot grow (3df3836). It
    mended the two nets that stopped w4's cluster stepping. On w4's c29, `cluster_stepping` then gave SIGNOFF PASS
    (30 checks): 61 instances disturbed (0.22%), hold +8.08 ps at FF with 10 ps of uncertainty, setup +46.07 ps, worst
    pin 82.6 ps at SS, and every own stepping check passed. That ECO was run by hand in w4's folder, not by the make.
  - Run w6, from an empty folder with the base flow of 20caf49 and the ECO of 3df3836:
    - engine e15: SIGNOFF PASS, 28 checks (setup +9.26 ps, hold +11.76 ps at FF);
    - its stepping s9: SIGNOFF PASS, 29 checks, 0 instances disturbed, hold +6.76 ps at FF with 10 ps of
      uncertainty;
    - cluster c30: SIGNOFF FAIL on three checks.
      - `electrical`: 2 data pins at 366.7 ps and 258.6 ps at SS. The last full reroute of the post-route repair
        left them there, and no round followed.
      - `clocks`: port registers up to 81.0 ps from the mean, against 58.8 ps.
      - `record`: setup +8.45 ps against the recorded +48.0 ps.
    - c30's stepping ECO took all 8 data pins over 90 ps to 0, the one at 366.7 ps included, with 82 instances
      disturbed (0.24%). `cluster_stepping` then passed `electrical` (worst pin 89.1 ps at SS) and `slack` (setup
      +14.85 ps; hold +8.01 ps at FF with 10 ps of uncertainty). It failed `clocks` on the base's port skew, which the
      frozen tree keeps, and `record`.
  - The post-route repair now ends with up to two final rounds (72895f1). Each gives a repeater, or a BUFx12f driver,
    to every data net still over the limit, and reroutes only what it touched. On c30 (trial ft) they took the worst
    data pin from 366.7 ps to 108.2 ps at SS, with 84 instances added. `signoff/cluster.toml` on that database then
    passed `electrical`, and still failed `clocks` and `record` on c30's tree and figures.
  - The clock late-branch feed now hops at most 40 um, not 50 um (c94dfb1), the hop that its timing assumes. In c30
    the feed ran late, and the spine's west end with it. The dispatcher's port registers read up to 68.3 ps from the
    mean after detailed routing, and 81.0 ps once the post-route split had buffered a 48 um hop of the feed. That is
    where the port-skew miss and the setup drop on the reset-to-capture-gate path lie.
    - On c30's placement with 40 um (trial ht), the port registers read within 17.5 ps after detailed routing, and no
      pin of the feed needed a split.
    - Global routing needed 61 hold buffers against 339.
    - The trial's repair had not ended when this was written.
- **Run w5** (20caf49; runs/2026-12-25-run-w5.rst). The make started from the base results of the whole run w3
  (f1e51ca, whose flow differs from 20caf49 only in the cluster's post-route clock split) and redid the cluster from
  that repair on, both steppings, every sign-off and every own check:
  - engine e13: SIGNOFF PASS, 28 checks; setup +5.83 ps at SS, hold +12.87 ps at FF, IR drop 0.57%;
  - cluster c28 with e13's views: SIGNOFF PASS, 29 checks; setup +24.74 ps, hold +9.70 ps at FF, clock-pin slew
    43.9 ps at TT, worst pin 105.1 ps at SS, IR drop 0.64%, 0 DRC; no clock pin over 90 ps at SS (c27: 26);
  - engine stepping s7: SIGNOFF PASS, 29 checks; 0 instances disturbed, hold +7.87 ps at FF with 10 ps of
    uncertainty;
  - cluster stepping on c28 with s7's views: SIGNOFF PASS, 30 checks; 58 buffers added (0.21% of 27,324
    instances), hold +7.17 ps at FF with 10 ps of uncertainty, setup +24.70 ps, every data pin within 90 ps
    (worst 86.1 ps at SS), tree and logic frozen;
  - own checks of both revisions: four-state runs, floorplan checks, scan shift through all 18 chains, flat timing
    in func and shift at SS and FF (stepping: hold +6.6 ps at FF), clock reports, SLVT shares, and the stepping's
    disturbed, buffer, hold-buffer and 90 ps checks.
- **Whole run w3** (f1e51ca, empty folder; runs/2026-12-25-whole-run-w3.rst) gave the base verdicts from an empty
  folder: SIGNOFF PASS on e13 and on c27, every own check passing, 4 hours 24 minutes after the start.
- **Run w4** (20caf49, empty folder, the same make beside w5 at the lowest priority; runs/2026-12-25-run-w5.rst)
  gave both base verdicts from an empty folder at the release commit: engine e14 SIGNOFF PASS (28 checks, setup
  +5.54 ps, hold +12.73 ps at FF) and cluster c29 with e14's views SIGNOFF PASS (29 checks, setup +47.52 ps, hold
  +12.08 ps at FF, clock-pin slew 51.4 ps at TT, IR drop 0.52%), with every own check of the bases passing, 4 hours
  16 minutes after its start. Its engine stepping s8 gave SIGNOFF PASS (29 checks, 0 instances disturbed, hold +7.73 ps at
  FF). Its cluster stepping ECO disturbed 59 instances (0.18%) with hold +8.1 ps at FF and setup +40.4 ps, but left
  2 data nets over 90 ps after three rounds: two repeater-to-repeater nets driven by BUFx12f in the spine, 45 um and
  54 um down the channel between engines 4 and 5 (23.4 fF of wire), at 115.0 ps and 108.8 ps at SS. In its
  `cluster_stepping` sign-off `electrical` fails on those 2 pins at every corner. With the ECO's repeater rule
  (3df3836), the same stepping passes (above).
- `make views REVISION=base` and `REVISION=stepping` build every view of e13 and c28 and of s7 and c28's stepping
  (2 minutes 12 seconds and 2 minutes 6 seconds, in w5's folder).

The RTL was frozen at 21498f3 and changed since only where a sign-off report showed a fault that no script can mend:
the queue's order bits and the cluster's ports, scan joins and merged registers (doc/plan.rst, "RTL freeze and
outlines").

## Targets and measured results

Timing at SS rests on the SRAMs' typical view with the constraints' 10% SRAM derate, in every run. Figures are the
sign-off command's unless a row says otherwise, all from run w5 at 20caf49: the engine e13, its stepping s7, the
cluster c28 judged with e13's views and its stepping judged with s7's views (runs/2026-12-25-run-w5.rst). Earlier
runs' figures are in the runs table (`runs/README.rst`).

| target | required (stepping) | base, measured (w5, 20caf49) | stepping, measured (w5, 20caf49) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | engine setup WNS +5.83 ps, TNS 0 (e13); cluster +24.74 ps, TNS 0 (c28) | engine +5.83 ps (s7); cluster +24.70 ps |
| hold at SS and FF | 5 ps (10 ps) uncertainty | engine +12.87 ps at FF, +17.81 ps at SS; cluster +9.70 ps at FF, +32.84 ps at SS | engine +7.87 ps at FF, +12.81 ps at SS; cluster +7.17 ps at FF, +27.66 ps at SS |
| AXI4-Lite clock | 2,352 ps, synchronous | met; its root is delayed to `clk`'s mean arrival (`clocks` passes) | met |
| scan shift mode | 100 MHz | engine shift setup +7,001.1 ps (e13); cluster +6,717.4 ps, hold as in func | as the base, hold with 10 ps |
| full scan | 4 chains an engine, 18 in the cluster | `make scan-shift` on c28 with e13 shifts all 18 chains intact (4,306 spine and 6,547 engine scan flops, all on chains, 13,520 shift cycles) | logic and scan frozen (`frozen` passes) |
| clock tree | skew and insertion per level | engine clock slew 30.9 ps at TT, port registers within 11.3 ps of the mean; cluster clock-pin slew 43.9 ps at TT (limit 60), port registers within 51.6 ps; the clock reports pass | tree frozen (0 changes); no clock pin over 90 ps at SS |
| port budgets | 530, 470, 1,180 ps; engine 588 ps | `sdc` and the port checks pass at both levels | pass at both levels |
| max transition | 120 ps (90 ps) | engine every data pin within 90 ps at SS and FF; cluster no pin over 120 ps (worst 105.1 ps at SS), 3 data pins over 90 ps after two repair rounds | every pin within 90 ps: engine worst 81.9 ps at SS; cluster worst 86.1 ps at SS, and `make eco-transition` finds all 84,262 data pins within 90 ps at SS and FF |
| engine utilization | 56% | 57.3% of the core less the SRAMs (floorplan check) | unchanged |
| channels between engines | at most 10 um | 9.84 um (floorplan check on c28) | unchanged |
| routing layers | engine M1-M5, top M1-M7, power M8-M9 | engine routed on M2-M5, supply pins M5; cluster signals up to M7 (`routing` passes) | unchanged |
| SLVT share | at most 25% a level | engine 10.9%; cluster 7.3% | engine 10.9%; cluster 7.3% |
| static IR drop | 1% a level | engine VSS 0.57% (4.01 mV), VDD 0.47%; cluster VSS 0.64% (4.49 mV), VDD 0.52% | as the base at both levels |
| DRC and LVS | no class beyond a stock block's | 0 DRC and LVS passing at both levels; `levels` passes on c28 with e13 | 0 DRC and LVS passing at both levels |
| instances disturbed by the ECO | at most 3% a level | | engine 0 of 43,725; cluster 58 of 27,324 (0.21%), buffers only (`make eco-disturbed`) |
| hold buffers after the ECO | under 8% of cell area | engine 1.88%; cluster 2.06% (`make eco-hold-buffers ECO_VARIANT=base`, w5's folder) | engine 1.88%; cluster 2.10% (20 delay cells and 1,096 hold buffers) |
| cycles a well (`bench_well_cycles`) | at most 36,000 | engine 33,370; cluster 26,299 | same RTL |
| flat timing across the hierarchy | met in every mode and corner | c28 with e13 passes in func and shift at SS and FF: func setup +9.5 ps at SS, hold +12.4 ps at FF | c28's stepping with s7 passes: func setup +9.5 ps at SS, hold +6.6 ps at FF with 10 ps of uncertainty |
| die areas | engine 14,839 um2, cluster 131,376 um2 | engine 14,838.7 um2; cluster 486.576 x 270 um = 131,375.5 um2 | unchanged (frozen) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | same RTL |
| mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 20 of 20; cluster 29 of 30 and 17 of 20 | same RTL |
| cells | engine about 26,000, top 14,000 | engine 39,288 synthesized, cluster 19,228 | same netlist, 58 buffers more in the cluster |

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
queue, the post-route clock split's grouping and the repeater plan of the post-route repair and the stepping ECO
(`tests/route_repair/run.sh`, which also runs the cases on the old grouping and on two wrong plans and expects them to
fail) and the four-state Icarus runs (`make fourstate`), runs `signoff run --only lock,design,bench,coverage,mutants`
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
outside CI. Run from an empty clone of f1e51ca as `make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8
STA_THREADS=2` (run w3), it took 4 hours 24 minutes to the verdicts of both bases and their own checks, beside two
trials: the engine 1 hour 19 minutes to GDS (post-route repair 38 minutes), the cluster 2 hours 16 minutes more to GDS
(detailed routing 27 minutes, two post-route repair rounds 91 minutes) and 49 minutes of sign-off, most of it in drc
and mutants. The steppings add about 1 hour 30 minutes; the cluster's ECO stopped with DRT-1231 once in w5 and twice in
w3, and each new session costs about 10 minutes. Run w5 at 20caf49, which started from w3's base results and redid the
cluster from its post-route repair, took 3 hours 47 minutes to the end of the make (runs/2026-12-25-run-w5.rst).

For the release, run `signoff run signoff/NAME.toml --release` on the four configurations after the make, the engine's
base with `--out build/signoff/engine`: the stepping stage calls `make engine-gds` and `make cluster-gds` again, and
the flow's GDS merge (whose `check-klayout` prerequisite always runs) then writes both base GDS files anew, with a new
timestamp inside. The cluster's `levels` check needs a run of the engine's own on the GDS as it stands.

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
both nets in one round, and `cluster_stepping` passed (runs/2026-12-26-run-w6.rst).

## Hand-off

`make views REVISION=base` or `REVISION=stepping` writes every level's GDS, LEF, Liberty at SS, FF and TT, routed
netlist, SPEF of each corner and SDC of each mode to `build/views/REVISION/LEVEL/`. `doc/integration.rst` describes them
together with the clocks, resets, port budgets, supply pins, scan chains and the disturbed-instance count of each level. In run w5's folder `make views` built every view of both revisions
(base: e13 and c28; stepping: s7 and c28's stepping).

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

- Run w5 started from the base results of the whole run w3 rather than from an empty folder: its engine is w3's
  e13, and its cluster is w3's up to the detailed route.
- **No make from an empty folder has passed all four configurations.**
  - w4 (20caf49) missed the cluster's stepping.
  - w6 (base flow of 20caf49) missed the cluster's base on `clocks`, `electrical` and `record`
    (runs/2026-12-26-run-w6.rst).
  - Each miss has a change at the head of main, but each was tried only on one run's database:
    - the stepping ECO's repeaters, on c29 to sign-off;
    - the post-route repair's final rounds, on c30's repaired database to sign-off;
    - the 40 um late-branch hop, on c30's placement to detailed routing.
  - The next step is one whole make from an empty folder at the head of main, then the release runs.
- The final rounds on c30 left 2 data pins over 90 ps (worst 108.2 ps at SS). The stepping ECO's job is to take
  those under 90 ps; it was not run on that database.
- The sign-off command's `record` compares each figure with the recorded row, within its tolerance. The cluster's
  setup slack has read +8.45 ps (c30), +24.74 ps (c28), +38.76 ps (c27) and +47.52 ps (c29), against +48.0 ps
  recorded, within 23.5 ps. So the check passes or fails with run-to-run variation. The command's help says to run
  with `--record` and commit `runs/signoff.csv` after a change that moves the figures. The flow has changed since the
  rows were written, so the next whole run will need that for the rows that it moves.
- The cluster's post-route repair can leave nets in the spine west of the channel between engines 4 and 5 with long
  detours after its full reroute. c29 had 2 such nets (up to 115.6 ps at SS), and c30 had 2 at 366.7 ps and 258.6 ps,
  one of them with 6.3 kohm of wire for pins 63 um apart. The final rounds mend such nets after the fact; the
  crowding itself is not relieved.
- Stage results do not repeat exactly from run to run. w4's engine differs from w3's e13 from clock tree synthesis
  on (94,037 DEF components against 94,023, same commit inputs, 10 threads each), and gives setup +5.54 ps and hold
  +12.73 ps at FF, the figures of e10 and e11, against e13's +5.83 ps and +12.87 ps. w6's engine matches w4's up to
  global routing and parts from it in the detailed router (223,563 um of wire against 223,556 um). Each run's figures
  are its own.
- The stage stamps (`flow/lib/stale.sh`) hash the inputs' absolute paths with their content, so a build folder
  copied to another place redoes every stage; w5's folder needed its stamps written and its results copied back.
- Every `make engine-gds` or `make cluster-gds` writes the base's GDS anew (ORFS's phony `check-klayout`), with a new
  timestamp inside, and the stepping stage calls both. A sign-off report of the base is then about the GDS before
  that, and the cluster's `levels` fails until the engine's base is judged again (see the release steps above).
- The cluster's worst setup path at SS runs from `u_reset_tree.spine_rst_n` to the enable of the dispatcher's capture
  clock gate. It read +38.76 ps on c27, +24.74 ps on c28 and +8.45 ps on c30, while c29 read +47.52 ps on another
  path. The drop goes with a late west end: port registers 51.6 ps (c28) and 81.0 ps (c30) from the mean, against
  37.1 ps on c29. This is a match across runs; no timing report of the path traces it to the tree.
- The ECO's detailed route stops with DRT-1231 on scan-enable pins of link registers near added cells in most cluster
  ECOs (c23: two of three sessions, c25: one of two, w3: two of three, w5: one of two); each new session costs its
  repair and part of a route.
- The base repair disturbs 5.3% of the cluster's instances (c28: 1,694 of 31,974, 1,522 added in two rounds); no limit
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
