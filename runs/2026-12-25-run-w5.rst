Run w5: make -k signoff at 20caf49 from w3's routed bases
=========================================================

What ran
--------

A clone of 20caf49, whose only flow change since f1e51ca is the cluster's post-route clock split (ac0a3ae: target
85 ps at SS instead of 108 ps, at most 4 loads a new buffer within 10 um of the first). Its ``build/flow`` held the
base results of the whole run w3 (f1e51ca, runs/2026-12-25-whole-run-w3.rst), both steppings left out, prepared so:

- ``make -C flow engine-stale`` and ``make -C flow cluster-inputs`` wrote this folder's stage stamps. Every stamp
  changed, since a stamp's digest holds the input files' absolute paths as well as their content, so both commands
  removed every stage result; the results were then copied back from w3.
- The cluster's results from ``5_3_fillcell.odb`` on were removed, so that the post-route repair, the only stage whose
  inputs differ (``flow/lib/route_repair.tcl`` and ``ROUTE_REPAIR_CLOCK_SLEW`` in ``flow/cluster/config.mk``), ran
  again with the rest of the flow after it. The engine has no ``ROUTE_REPAIR_CLOCK_SLEW``, so the split does not act
  there, and its results were kept whole.
- Every result file was touched in its old order, so that the flow's date rules take them as current.

Then, at 20:33 UTC, ``make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2`` as in w3. The
make redid the cluster from its post-route repair, both steppings, every sign-off and every own check. Beside it ran
w4, the same make in an empty clone of 20caf49, at the lowest priority (below).

Here the engine is e13 (w3's database), its stepping s7 and the cluster c28.

Times
-----

============================================  ==========
step                                          end (UTC)
============================================  ==========
engine sign-off (``signoff/engine.toml``)     20:42
engine stepping s7 GDS and views              20:45
cluster GDS (repair 1 h 21 min, two rounds)   21:57
own checks of both bases                      22:28
cluster sign-off (``signoff/cluster.toml``)   22:40
cluster stepping GDS (two sessions)           23:24
stepping sign-offs and own checks             00:20 (make ends, exit 0)
============================================  ==========

Verdicts of the bases
---------------------

- ``signoff/engine.toml`` on e13: **SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults**. Setup +5.83 ps at SS, hold +12.87 ps at FF (+17.81 ps at SS), clock slew 30.9 ps at TT, port
  registers within 11.3 ps of the mean, IR drop 0.57% (4.01 mV), 0 DRC, LVS, record; the figures of w3.
- ``signoff/cluster.toml`` on c28 with e13's views: **SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen,
  antenna, rebuilt, faults**. Setup +24.74 ps at SS, hold +9.70 ps at FF (+32.84 ps at SS), clock-pin slew 43.9 ps
  at TT, port registers within 51.6 ps, worst pin ``wire15657/A`` 105.1 ps at SS against 120 ps (no pin over), IR drop
  0.64% (4.49 mV), 0 DRC, LVS, ``levels``, and ``record`` within 2% of c23's rows.

The worst setup path is the one of c27, from ``u_reset_tree.spine_rst_n`` to the enable of the dispatcher's capture
clock gate: +24.74 ps against c27's +38.76 ps. Its cause was not traced; a split buffer on the tree can move the
gate's clock earlier or the launching register's later.

Own checks in the same make, all pass: four-state runs of both levels; floorplan checks on both finished databases;
scan shift through all 18 chains of c28 with the engines; flat timing with e13's netlist and parasitics (func setup
+9.5 ps at SS, hold +22.2 ps at SS and +12.4 ps at FF; shift hold +12.4 ps at FF); clock reports of both levels at
SS, FF and TT; SLVT 10.9% (engine) and 7.3% (cluster).

Post-route repair of c28
------------------------

=========================================  ==========  ==========
``5_route_repair.rpt``                      before      after
=========================================  ==========  ==========
data pins over 90 ps, SS                    1,733       3
worst data transition, SS                   213.3 ps    105.1 ps
clock pins over 90 ps, SS                   25          0
worst hold slack, FF                        -10.3 ps    +10.5 ps
setup WNS, SS                               +33.6 ps    +24.7 ps
instances added / resized / moved                       1,522 / 172 / 102
instances disturbed                                     1,694 (5.30% of 31,974)
=========================================  ==========  ==========

The first round split 17 tree nets (``FLW-0992``), none with more than 4 loads; the second split none. The clock
pins over 90 ps at SS went to 0 (c27, with the split at 108 ps: 26). The three data pins over 90 ps at SS are within
the base's 120 ps; the stepping takes them under 90 ps.

Stepping
--------

The make went on to the cluster's stepping ECO at 22:13, beside the cluster's sign-off. Its detailed route stopped
with DRT-1231 once, and make ran it again in a new session, which ended the ECO; the stepping's GDS was written at
23:24. The engine's stepping s7 changed no instance (0 of 45,490 in its report), as s1 to s6 did.

================================================  ==========  ==========
``6_0_eco.rpt`` of c28's stepping                  before      after
================================================  ==========  ==========
data pins over 90 ps, SS                           3           0
worst data transition, SS                          105.1 ps    within 90
clock pins over 90 ps, SS (frozen tree)            0           0
worst hold slack, FF (10 ps uncertainty)           +5.5 ps     +8.0 ps
worst hold slack, SS (10 ps uncertainty)           +27.8 ps    +27.7 ps
setup WNS, SS                                      +24.7 ps    +24.7 ps
instances added / resized / swapped / moved                    58 / 0 / 0 / 0
instances disturbed                                            58 (0.17% of 33,496, taps and fillers in)
================================================  ==========  ==========

- ``signoff/engine_stepping.toml`` on s7: **SIGNOFF PASS engine_stepping: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults**. Setup +5.83 ps at SS, hold +7.87 ps at FF and +12.81 ps at SS with 10 ps of uncertainty,
  worst data pin 81.9 ps at SS against 90 ps, every ``frozen`` item 0 changes.
- ``signoff/cluster_stepping.toml`` on c28's stepping with s7's views: **SIGNOFF PASS cluster_stepping: 30 passed;
  not applicable: lock, antenna, rebuilt, faults**. Setup +24.70 ps at SS, hold +7.17 ps at FF and +27.66 ps at SS
  with 10 ps of uncertainty, worst pin ``scan_repeater_53/A`` 86.1 ps at SS against 90 ps (tree pins included),
  ``frozen`` 0 changes in logic, ports, pins, pin order, outline and clock tree, IR drop 0.64%, 0 DRC, LVS, ``levels``,
  and ``record`` within 2% of c25's stepping rows.
- Own stepping checks (``make eco-checks``), all pass:

  =========================================  =====================================  =====================================
  check                                      engine (s7 against e13)                cluster (c28's stepping against c28)
  =========================================  =====================================  =====================================
  instances disturbed (``eco-disturbed``)    0 of 43,725 (3% allows 1,311)          58 of 27,324, 0.21% (3% allows 819)
  only buffers and delay cells touched       0 instances                            58 buffers added
  hold buffers (``hold*`` and HB cells)      1.88% of cell area                     2.10% (1,096 buffers, 20 delay cells)
  SLVT share                                 10.9%                                  7.3%
  data pins within 90 ps at SS and FF        every pin                              all 84,262
  =========================================  =====================================  =====================================

  Flat timing of the stepping with s7's netlist and parasitics and the stepping's SDCs: func setup +9.5 ps at SS,
  hold +17.2 ps at SS and +6.6 ps at FF; shift hold +24.5 ps at SS and +6.6 ps at FF, all with 10 ps of
  uncertainty.

The base's hold buffers, read the same way (``make eco-hold-buffers ECO_VARIANT=base``), are 1.88% of the engine's
cell area and 2.06% of the cluster's.

Release runs
------------

After the make, ``signoff run NAME.toml --release`` ran on the four configurations, each with an ``--out`` of its
own:

- ``engine.toml`` (23:31 to 23:41): **SIGNOFF PASS, 28 passed**, release bars met.
- ``engine_stepping.toml`` (23:53 to 00:05): **SIGNOFF PASS, 29 passed**, release bars met.
- ``cluster.toml``, first try (23:31 to 00:13): **SIGNOFF FAIL, 27 passed; failed: levels, record**. ``levels``:
  "bc_engine: no run of its own has judged this GDS". The make's stepping stage had called ``make engine-gds`` and
  ``make cluster-gds`` again at 23:31, and the flow's GDS merge, whose ``check-klayout`` prerequisite is phony, wrote
  both base GDS files anew with a new timestamp inside; the engine's report in ``build/signoff/engine`` was of the
  GDS before. Without the engine's own run, power counted no engine, and ``record`` failed on power_mw (8.93 mW
  against 179.54 mW). The make's own cluster sign-off had passed both at 22:40, before the merge.
- ``engine.toml`` again with ``--release --out build/signoff/engine`` (00:15 to 00:25): **SIGNOFF PASS, 28 passed**,
  release bars met; then ``cluster.toml`` again (00:25 to 01:10): **SIGNOFF PASS, 29 passed**, release bars met, with
  ``levels`` and ``record`` passing.
- ``cluster_stepping.toml`` (00:15 to 01:00): **SIGNOFF PASS, 30 passed**, release bars met.


What it shows
-------------

One ``make -k signoff`` at 20caf49, started from w3's base results, gives SIGNOFF PASS on both levels in both
revisions, with every own check, and the release bars pass on all four configurations of its databases. The same make
from an empty folder (w4, below) misses the stepping's 90 ps on two nets of the cluster, so the result does not yet
hold for every rebuild. The split at 85 ps takes the cluster's tree under the stepping's 90 ps
at SS in the base, so the stepping's ``electrical`` check, the last open item of the stepping, passes with the tree
frozen; the ECO then needs 58 buffers, all for hold at FF and three data nets.

The make started from w3's base results rather than from an empty folder. The stage stamps could not carry them
over, since they hash absolute paths; the kept results are those of stages whose inputs did not change between
f1e51ca and 20caf49.

w4: the same make from an empty folder
--------------------------------------

A clone of 20caf49 into an empty folder ran the same make from 20:33, at the lowest priority (``nice 19``) beside
w5. Its engine is e14, its stepping s8 and its cluster c29.

- Engine e14, GDS at 21:52: ``signoff/engine.toml`` **SIGNOFF PASS, 28 passed** at 21:57; setup +5.54 ps at SS,
  hold +12.73 ps at FF, clock slew 30.6 ps at TT, IR drop 0.58% (4.03 mV). Its post-route repair disturbed 479 of
  45,037 instances. e14 is not e13: its database differs from w3's from clock tree synthesis on (the DEF has 94,037
  components against 94,023; synthesis, floorplan and global placement are the same byte for byte), at the same
  commit inputs and 10 threads. Its figures are those of e10 and e11, and e13's those of e12, so the flow's results
  do not repeat exactly from run to run.
- Engine stepping s8: 0 instances disturbed (ECO report, 0 of 45,500).
- Cluster c29 with e14's views, GDS at 00:01: post-route repair with 1,700 data pins and 27 clock pins over 90 ps at
  SS before, 4 and 0 after, hold at FF +0.4 ps to +12.1 ps, 1,702 instances disturbed (5.34%).
  ``signoff/cluster.toml`` **SIGNOFF PASS, 29 passed** at 00:49; setup +47.52 ps at SS (worst path from
  ``m_axis_call_tready`` to the merger's output skid register), hold +12.08 ps at FF and +31.32 ps at SS, clock-pin
  slew 51.4 ps at TT, port registers within 37.1 ps, worst pin 115.6 ps at SS against 120 ps, IR drop 0.52%.
- Own checks of the bases, all pass: four-state runs, floorplan checks, scan shift through all 18 chains, flat timing
  (func setup +9.7 ps at SS, hold +11.9 ps at FF), clock reports, SLVT 10.9% and 7.3%.
- Engine stepping s8: ``signoff/engine_stepping.toml`` **SIGNOFF PASS, 29 passed** at 01:37; hold +7.73 ps at FF
  with 10 ps of uncertainty.
- Cluster stepping on c29: the ECO stopped with DRT-1231 once and ended in its second session; the GDS was written at
  01:31.

  ================================================  ==========  ==========
  ``6_0_eco.rpt`` of c29's stepping                  before      after
  ================================================  ==========  ==========
  data pins over 90 ps, SS                           4           2
  worst data transition, SS                          115.6 ps    115.0 ps
  worst hold slack, FF (10 ps uncertainty)           +7.1 ps     +8.1 ps
  setup WNS, SS                                      +39.5 ps    +40.4 ps
  instances added / resized / moved                              58 / 1 / 1
  instances disturbed                                            59 (0.18% of 33,385)
  ================================================  ==========  ==========

  The two nets left over are ``net13945`` (``wire13947``, BUFx12f at (70.7, 133.7) um in the spine, to
  ``wire13946/A`` at (115.0, 123.7) um, 54.0 um, 23.4 fF) and ``net10272`` (``wire10274``, BUFx12f at (84.3, 133.4) um,
  to ``wire13739/A`` at (115.0, 119.1) um, 44.7 um, 23.8 fF), both running from the spine down the channel between
  engines 4 and 5. Rounds 2 and 3 repaired to 72 ps and 63 ps and changed neither net: their drivers are already
  BUFx12f, the ECO's rule for stubborn nets has nothing larger, and no repeater was put along them.
- ``signoff/cluster_stepping.toml`` on c29's stepping: ``electrical`` **fails** on those two pins at every corner and
  mode (``wire13946/A`` 115.0 ps at SS, 110.6 ps at TT, 108.8 ps at FF against 90 ps); ``frozen``, ``slack``,
  ``clocks`` and the other checks that had ended by 01:53 passed. The rest of that run and the stepping's own checks
  had not ended when this was written, and the make was stopped with the session.

So the cluster's stepping closed on c28 (three nets over 90 ps, up to 105.1 ps, all mended) but not on c29 (four,
up to 115.6 ps, two left). Which of the two a rebuild gives depends on run-to-run variation, so the release waits for
an ECO remedy for such nets (a repeater half way along a net whose driver is already BUFx12f) and a whole make from an
empty folder with four passing verdicts.
