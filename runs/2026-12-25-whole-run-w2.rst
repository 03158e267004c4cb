Whole run w2: make -k signoff from an empty folder at 531d995
=============================================================

What ran
--------

A clone of 531d995 into an empty folder, started at 07:58 UTC as
``make -k -j2 signoff NUM_CORES=12 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2``, beside c22, c23 and the stepping
attempts c20b and c23's, so the machine ran about 1.5 times oversubscribed for most of it and the stage times are long.
531d995 has the two post-route repair rounds of the cluster, the register clock split (c035748) and the new session
after DRT-1231, but not 23d8033's stubborn-net rule, and its ``signoff/pending`` still holds the cluster's rows for
c20's misses. Its engine is called e12, its engine stepping s5 and its cluster c24 here.

Engine e12
----------

GDS at 09:43 (1 hour 45 minutes; detailed routing 22 min 51 s, post-route repair 55 min 22 s). The repair took 116
data pins over 90 ps at SS to 0 and hold at FF from +3.9 to +12.3 ps, and disturbed 469 of 45,037 instances (1.04%).
``signoff/engine.toml``: **SIGNOFF PASS**, 28 checks, setup +6.40 ps, hold +12.35 ps at FF, clock slew 30.4 ps at TT,
IR drop 0.58%, 0 DRC. e12 is not byte for byte e11 (+5.54 ps, +12.73 ps), which was built in steps in another folder.
The stepping ECO on e12 (s5) found nothing to repair and changed no instance.

Cluster c24
-----------

Stage times: global placement 2 min 43 s, tree 4 min 12 s, global routing 8 min 35 s, detailed routing 40 min 23 s,
repair 1 hour 42 min 47 s (two rounds), GDS at 12:29. Its tree differs from c20's, since its engine views are e12's:
no register clock pin was over 60 ps at SS, and one tree pin over 108 ps was split.

=========================================  ==========  ==========
``5_route_repair.rpt``                      before      after
=========================================  ==========  ==========
data pins over 90 ps, SS                    1,890       9
worst data transition, SS                   198.4 ps    116.8 ps
worst data transition, FF                   107.5 ps    91.8 ps
clock pins over 90 ps, SS                   25          23
worst hold slack, FF                        -6.8 ps     +12.8 ps
setup WNS, SS                               +32.9 ps    +36.5 ps
instances added / resized / moved                       1,584 / 179 / 88
=========================================  ==========  ==========

Own checks in the same make: scan shift through all 18 chains of c24 and the engines (4,306 and 6,547 scan flops, all on
chains, 13,520 shift cycles), flat timing in func and shift at SS and FF (func setup +11.0 ps at SS, hold +12.8 ps at
FF), the floorplan check on both finished databases (all targets met), the clock reports of both levels, SLVT 10.9%
(engine) and 7.2% (cluster), and the four-state runs: all pass.

``signoff/cluster.toml`` on c24, within the make (6 threads): **SIGNOFF FAIL cluster: 26 passed; failed: clocks,
electrical; open: record**. Both failures are the pending rows of 531d995's checkout, which describe c20's misses: every
item of ``electrical`` passes (worst pin ``hold14326/A`` at 116.8 ps at SS, against 120 ps) and every item of
``clocks`` passes (clock-pin slew 54.0 ps at TT, port registers within 33.5 ps of the mean), and the command fails a
pending row under which nothing fails. ``record`` compared c24 with c18f's figures of that checkout and found setup
(+41.60 ps) beyond c18f's +2.2 ps. Among the rest: setup +41.60 ps, hold +12.79 ps at FF, IR drop 0.67%, 0 DRC, LVS.
Run again by hand on the same database with the pending rows of cffd099 (which no longer list the cluster's base),
``signoff run signoff/cluster.toml --only electrical,clocks,record`` gave PASS for ``electrical`` and ``clocks`` and an
error for ``record``, which cannot run alone ("the checks that ran gave no figure").

We stopped the make at 13:36 UTC in the cluster's stepping ECO (round 1), since the stepping could not end within
the session; c23's stepping had the CPU instead. The run took 5 hours 38 minutes to that point beside the other runs.
So w2 shows the engine and the cluster rebuilt from an empty folder with every check of the cluster's base passing but
``record``; it does not have 23d8033's stubborn-net rule, which c24 happened not to need (its worst pin is a hold
buffer's input at 116.8 ps).
