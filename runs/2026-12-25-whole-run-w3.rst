Whole run w3: make -k signoff from an empty folder at f1e51ca
=============================================================

What ran
--------

A clone of f1e51ca into an empty folder, started at 14:31 UTC as
``make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2``. Beside it ran the trials c25 and
c26 (5 and 4 threads) and c25's stepping ECO and sign-offs, so the machine held 15 to 19 threads for most of the run.
f1e51ca has every repair rule of the signed-off c23 (two post-route rounds, the clock split at 108 ps with register
pins at 60 ps, the BUFx12f rule for stubborn nets, a new session after DRT-1231) and the pending rows of c23, in which
no base row is left. Its engine is called e13, the engine's stepping s6 and its cluster c27 here.

Times
-----

============================================  ==========
step                                          end (UTC)
============================================  ==========
engine GDS                                    15:50 (1 h 19 min)
engine sign-off (``signoff/engine.toml``)     15:56
engine stepping s6 GDS                        15:58
cluster GDS                                   18:06 (repair 1 h 31 min, two rounds)
cluster sign-off (``signoff/cluster.toml``)   18:55
============================================  ==========

The own checks ran under the same make, the last of them before the cluster's sign-off ended. So the
verdicts of both bases and their own checks took **4 hours 24 minutes** from an empty folder.

Verdicts
--------

- ``signoff/engine.toml`` on e13: **SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults**. Setup +5.83 ps at SS, hold +12.87 ps at FF (+17.81 ps at SS), clock slew 30.9 ps at TT, port
  registers within 11.3 ps of the mean, worst data pin 81.9 ps at SS, IR drop 0.57%, 0 DRC, LVS, record within 2%.
- ``signoff/cluster.toml`` on c27 with e13's views: **SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen,
  antenna, rebuilt, faults**. Setup +38.76 ps at SS, hold +10.73 ps at FF (+30.62 ps at SS), clock-pin slew 43.0 ps at
  TT, port registers within 51.7 ps, worst pin ``wire15697/A`` 105.1 ps at SS against 120 ps, IR drop 0.63%, 0 DRC,
  LVS, ``levels`` and ``record`` pass (the record compares with c23's rows, within 2%).

Own checks in the same make, all pass:

- four-state runs: engine and cluster, no unknown control output after reset;
- floorplan check on both finished databases: all targets met, 4 engine chains of 6,547 flops, 18 cluster chains of
  4,306;
- scan shift through all 18 chains of c27 and the engines (4,306 spine and 6,547 engine scan flops, all on chains,
  13,520 shift cycles);
- flat timing with e13's netlist and parasitics in func and shift at SS and FF: func setup +9.5 ps at SS, hold
  +22.1 ps at SS and +12.5 ps at FF;
- clock reports of both levels at SS, FF and TT;
- SLVT 10.9% (engine) and 7.3% (cluster).

Post-route repair of c27
------------------------

c27's layout, drawn from its GDS with M4 to M9 (``scripts/layout_render.py``), is ``runs/pictures/cluster_routed.png``.

=========================================  ==========  ==========
``5_route_repair.rpt``                      before      after
=========================================  ==========  ==========
data pins over 90 ps, SS                    1,733       2
worst data transition, SS                   213.3 ps    105.1 ps
clock pins over 90 ps, SS                   25          26
worst hold slack, FF                        -10.3 ps    +12.0 ps
setup WNS, SS                               +33.6 ps    +38.8 ps
instances added / resized / moved                       1,518 / 172 / 101
instances disturbed                                     1,690 (5.29% of 31,974)
=========================================  ==========  ==========

The 26 clock pins over 90 ps at SS are within the base's 120 ps and the tree's split target of 108 ps at f1e51ca;
they are what the stepping's sign-off judges at 90 ps (see ``signoff/pending``). ac0a3ae lowers that target to 85 ps
(runs/2026-12-25-cluster-c25-c26.rst).

The engine's repair took 121 data pins over 90 ps at SS to 0 and hold at FF from +3.8 to +12.9 ps, disturbing 469
of 45,037 instances, as in w2. Its stepping s6 changed no instance.

Stepping
--------

The make went on to the cluster's stepping ECO at 18:55. Its detailed route stopped with DRT-1231 on scan-enable pins
of link skid registers twice (``u_link_0.u_well_south.out_data[50]$_DFFE_PP_/SE``, then
``u_link_2.u_call_north.skid_data[26]$_DFFE_PP_/SE``), and make ran it again in a new session each time; the third
session ended the ECO, and the stepping's GDS was written at 19:50.

================================================  ==========  ==========
``6_0_eco.rpt`` of c27's stepping                  before      after
================================================  ==========  ==========
data pins over 90 ps, SS                           2           0
worst data transition, SS                          105.1 ps    within 90
clock pins over 90 ps, SS (frozen tree)            26          26
worst hold slack, FF (10 ps uncertainty)           +7.0 ps     +8.1 ps
setup WNS, SS                                      +38.8 ps    +40.0 ps
instances added / resized / moved                              60 / 2 / 0
instances disturbed                                            62 (0.19% of 33,492)
================================================  ==========  ==========

- ``signoff/engine_stepping.toml`` on s6 (19:57): **SIGNOFF PASS engine_stepping: 29 passed; not applicable: lock,
  antenna, rebuilt, levels, faults**.
- ``signoff/cluster_stepping.toml`` on c27's stepping: we stopped the make at 20:10, 741 s into this sign-off, with
  mutants, drc, levels, goals and record still to come. Every check that had ended passed (frozen, slack, clocks, lvs,
  power, ir, bench and 16 more) but ``electrical``, which was open on the 'tool:' row of f1e51ca: 26 tree-buffer inputs
  over 90 ps at SS (worst ``clkbuf_leaf_145_clk_regs/A``, 102.7 ps), the tree that the split at 108 ps leaves and that
  ac0a3ae's 85 ps target takes under 90 ps. ``record`` would have been open too, since f1e51ca's ``runs/signoff.csv``
  had no stepping row for the cluster. The stepping's own checks did not run.

What it shows
-------------

One ``make -k signoff`` from an empty folder of f1e51ca gives SIGNOFF PASS on both levels and every
own check passes. The commits after f1e51ca change the cluster's post-route clock split (ac0a3ae: target 85 ps, at
most 4 loads a new buffer) for the stepping; they have not yet run inside a whole make.
