Run w7: the whole make from an empty folder at 61fdfff
=======================================================

Run w7 is ``make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2`` in an empty clone of
61fdfff, started at 07:49 UTC. It is the first whole run with the three changes that answer the misses of w4 and w6
(runs/2026-12-26-run-w6.rst): the post-route repair's final rounds (72895f1, with d623d40's reach rule), the 40 um
late-branch hop (c94dfb1) and the stepping ECO's repeaters (3df3836). Nothing was changed in the folder during the
run.

Engine e16 and its stepping s10
-------------------------------

The engine's final DEF is byte for byte the one of w6's e15 (same MD5), and so is the stepping's; every figure of the
engine's sign-off report matches e15's but the RTL simulation's run time. At 10 threads the engine thus repeated
exactly this time, where w4 and w6 had parted in the detailed router.

- ``signoff/engine.toml`` at 09:02: **SIGNOFF PASS engine: 28 passed**. Setup +9.26 ps at SS, hold +11.76 ps at FF,
  clock slew 28.7 ps at TT, IR drop 0.58% (4.04 mV), SLVT 11.0%, `record` passes against the recorded rows.
- The stepping ECO found nothing to do: no data pin over 90 ps at SS or FF, hold +6.8 ps at FF with 10 ps of
  uncertainty, 0 instances disturbed (``6_0_eco.rpt``).

Cluster c31
-----------

The tree (``4_1_cts.log``) matches trial ht's: the first late group of 33 leaves was fed from the root ``clk_regs`` at
457.5 ps, with 61 buffers at early leaves and 98 for late leaves. Global routing had no overflow, setup +11.3 ps and
hold +9.96 ps after 546 hold buffers (``5_1_grt.json``). The detailed route ended with 0 markers and 308,088 um of wire
at 09:32.

The clock report on the unrepaired routing (``5_2_route.odb`` with the repair's first extraction, SS) reads the port
registers within 20.0 ps of the mean, 0 over 58.8 ps (c30 at the same stage: 68.3 ps, 41 over). The post-route split
then made 18 tree buffers, none on the late feed.

The post-route repair ran two full rounds and both final rounds (09:32 to 11:33):

- final round 1: 5 repeaters and 3 drivers made BUFx12f;
- final round 2: 7 repeaters and 4 drivers made BUFx12f.

=========================================  ==========  ==========
``5_route_repair.rpt`` (c31)                before      after
=========================================  ==========  ==========
data pins over 90 ps, SS                    1,834       2
worst data transition, SS                   188.1 ps    102.4 ps
clock pins over 90 ps, SS                   30          0
worst hold slack, FF                        -21.0 ps    +13.1 ps
setup WNS, SS                               -23.8 ps    +9.6 ps
router markers                              0           0
instances disturbed                                     2,015 (6.19% of 32,575)
=========================================  ==========  ==========

The two pins left over 90 ps, ``wire16445/A`` (102.4 ps) and ``wire16453/A`` (99.9 ps), are the loads of two BUFx6f
at (247, 62) um, 116 um away across engine 2. No row lies near the half way point, so the final rounds made the
drivers BUFx12f (FLW-0906). In each later round the transition repair put a new BUFx6f beside the BUFx12f, which then
drove the long wire again (``wire16703`` and ``wire16704`` in the final database). Both pins are within the base's
120 ps; the stepping's 90 ps is the ECO's to meet.

``signoff/cluster.toml`` in the make, 11:36 to 12:11: **SIGNOFF FAIL cluster: 28 passed; failed: record**.

- ``slack``: setup +9.60 ps at SS, on ``u_reset_tree.spine_rst_n`` to the enable of the dispatcher's capture clock
  gate; hold +13.12 ps at FF.
- ``clocks``: port registers 19.0 ps from the mean at SS (limit 58.8 ps), clock-pin slew 40.7 ps at TT.
- ``electrical``: worst pin ``wire16445/A`` 102.4 ps at SS against 120 ps.
- IR drop 0.52% (3.65 mV); 0 DRC; ``levels`` passes with e16.
- ``record`` fails on three rows recorded at c23: cell area 3,947 um2 against 3,858.8 (within 77.2), setup +9.60 ps
  against +48.00 ps (within 23.5 ps), wire 309,642 um against 303,294 um (within 6,070 um).

So the late west end was not the cause of the low setup on the reset-to-capture-gate path: c31's port registers are
the closest to the mean of any run (19.0 ps), and the path reads +9.60 ps, against +8.45 ps on c30. The match across
runs in w6's record does not hold.

The make's own checks of the bases all pass: four-state runs of both levels; floorplan checks; scan shift through all
18 chains (4,306 spine and 6,547 engine scan flops, 13,520 shift cycles); flat timing in func and shift at SS and FF
(func setup +9.3 ps at SS, hold +10.4 ps at FF); the clock reports of both levels at three corners; SLVT 11.0% and
7.4%.

The cluster's stepping
----------------------

The ECO ran on c31 with s10's views from 11:51 to 12:12 UTC, in one session and one round: the transition repair at
90 ps put 8 cells on 9 nets, the two pins of the base among them: 5 buffers and 3 HB1xp67 delay cells, which the
repair took as buffers. The timing repair swapped one BUFx2 on the reset-to-capture-gate path (``place6659``) from
LVT to SLVT. No data net was left over 90 ps, so no repeater was needed.

=========================================  ==========  ==========
``6_0_eco.rpt`` (c31's stepping)            before      after
=========================================  ==========  ==========
data pins over 90 ps, SS                    2           0
worst data transition, SS                   102.4 ps    within 90
worst hold slack, FF (10 ps uncertainty)    +8.1 ps     +8.1 ps
setup WNS, SS                               +9.6 ps     +19.7 ps
instances added / resized / swapped                     8 / 0 / 1
instances disturbed                                     9 (0.03% of 34,412, taps and fillers in)
=========================================  ==========  ==========

``signoff/cluster_stepping.toml`` with s10's views, 12:36 to 13:03: **SIGNOFF FAIL cluster_stepping: 29 passed; failed:
record**. Setup +19.70 ps at SS; hold +8.12 ps at FF and +27.88 ps at SS with 10 ps of uncertainty; worst pin
``wire13637/A`` 86.6 ps at SS against 90 ps; ``frozen`` found 0 changes. ``record`` failed on two rows written at c25:
cell area 3,947.6 um2 against 3,860.8 (within 77.2) and wire 309,623 um against 303,270 um (within 6,070 um).

The stepping's own checks (``make eco-checks``) all pass:

- instances disturbed: engine 0 of 43,743, cluster 9 of 28,240 (0.03%; 3% allows 847);
- only buffers and delay cells off the clock tree touched, at both levels;
- hold buffers: engine 1.87% of cell area (1,684 cells), cluster 3.29% (1,780 cells, 3 of them delay cells);
- SLVT: engine 11.0%, cluster 7.4%;
- every data pin within 90 ps at SS and FF, at both levels;
- flat timing of the stepping in func and shift at SS and FF: func setup +9.3 ps at SS, hold +5.4 ps at FF.

The make ended at 13:14 with exit status 2, 5 hours 24 minutes after its start, on the two ``record`` misses alone.
The base verdicts came 4 hours 21 minutes after the start.

Record and release runs
-----------------------

Both ``record`` misses are rows written on older flows (c23 and c25), which this run's flow moved by more than the
tolerance of 2%. The sign-off command's help asks for a run with ``--record`` after such a change and refuses
``--record`` together with ``--release`` ("write it in a run of your own"). So each cluster configuration had a
``--record`` run of its own on w7's databases, and then a ``--release`` run, each with an ``--out`` of its own. The
engine's base had its ``--release`` run first, with ``--out build/signoff/engine``, since the stepping stage had
merged both base GDS files again at 12:21 (the cluster's ``levels`` check needs the engine's report of the GDS as it
stands).

- ``cluster.toml --record``, 12:11 to 12:57: **SIGNOFF PASS cluster: 28 passed**, ``record`` not applicable (14
  figures written). It started before the stepping stage's merge.
- ``engine.toml --release`` (``--out build/signoff/engine``), 12:38 to 12:48: **SIGNOFF PASS engine: 28 passed**,
  release bars met.
- ``engine_stepping.toml --release``, 12:57 to 13:07: **SIGNOFF PASS engine_stepping: 29 passed**, release bars met.
- ``cluster.toml --release`` (after the engine's), 12:57 to 13:40: **SIGNOFF PASS cluster: 29 passed**, release bars
  met, ``record`` and ``levels`` passing.
- ``cluster_stepping.toml --record``, 13:04 to 13:40: **SIGNOFF PASS cluster_stepping: 29 passed**, ``record`` not
  applicable (14 figures written).
- ``cluster_stepping.toml --release``, 13:40 to 13:58: **SIGNOFF PASS cluster_stepping: 30 passed**, release bars met,
  ``record`` passing.

So all four configurations pass with the release bars on w7's databases, which one make built from an empty folder.
The make's own verdicts on the two cluster configurations were SIGNOFF FAIL on ``record`` alone. The rows it compared
with came from older flows. The new rows are w7's, and a later rebuild passes ``record`` only where its figures fall
within 2% of them.

``make views REVISION=base`` and ``REVISION=stepping`` built every view of both revisions in w7's folder, in 2 minutes 29
seconds and 2 minutes 9 seconds.
