Cluster c25 and c26: a tree under 90 ps for the stepping, and its ECO on c25
============================================================================

Cause
-----

The stepping's SDC holds data nets to 90 ps (``set_max_transition -data_path 90 [all_clocks]``) and leaves the tree at
the base's 120 ps. The timer in the sign-off command gives a propagated clock's pins the data-path limit, so
``cluster_stepping`` judged c23's frozen tree at 90 ps. Run again at 14:34 UTC with signoff 1.6d
(``--only electrical`` on c23's stepping), it gave the same 4 tree-buffer inputs over 90 ps at SS, up to 94.42 ps
(``clkbuf_leaf_174_clk_regs/A``). The base's post-route clock split acted only over 108 ps, so the tree left the base
with inputs between 90 and 108 ps. The cure in the design is to hold the tree under 90 ps at SS already in the base.

What ran
--------

Both trials start from c20's routed database (``5_2_route.odb`` of 89b8149, as c23) with e11's views, through ORFS's
``finish`` in copy folders, so they are not builds from an empty folder.

- **c25**: f1e51ca with ``ROUTE_REPAIR_CLOCK_SLEW=85`` on make's command line, 5 threads, 14:34 to 16:54 UTC.
- **c26**: ac0a3ae (target 85 ps in ``flow/cluster/config.mk``, and the split's new grouping), 4 threads, from 17:08.

c25's repair
------------

Round 1 split 33 clock pins over 85 ps in 6 groups. The grouping of f1e51ca joined every load within 10 um of any load
already in the group, so 19 leaf-buffer inputs strung about 5 um apart along the spine went under one new buffer
(``clock_split_1``). That buffer's net then read over 85 ps itself, and round 2 split 7 of its loads again under two
more buffers. Round 2's hold repair ran on estimates before the reroute of those tree nets, and after the reroute hold at
FF was +3.2 ps, against the 13 ps that the repair asks (FLW-0973).

=========================================  ==========  ==========  ==========
``5_route_repair.rpt``                      before      c23 after   c25 after
=========================================  ==========  ==========  ==========
data pins over 90 ps, SS                    1,778       1           1
worst data transition, SS                   215.1 ps    90.6 ps     91.4 ps
clock pins over 90 ps, SS                   27          4           **0**
worst hold slack, FF                        -0.8 ps     +12.6 ps    +3.2 ps
setup WNS, SS                               +49.2 ps    +48.9 ps    +38.0 ps
instances disturbed                                     1,721       1,674 (5.26%)
repair time                                             7,255 s     8,343 s (5 threads)
=========================================  ==========  ==========  ==========

``signoff run signoff/cluster.toml --only slack,clocks,electrical`` on c25: all three pass; setup +37.60 ps, hold
+3.16 ps at FF, clock-pin slew 51.7 ps at TT, port registers within 37.5 ps. The whole ``signoff/cluster.toml`` on c25
(5 threads) gave SIGNOFF FAIL with 27 passing: ``levels`` and ``record`` failed because the copy folder held no sign-off
report of its engine views (``levels``: "no run of its own has judged this GDS"; ``power`` then counted no engine, and
``record`` read 8.59 mW against c23's 179.54 mW). Those two are of the copy folder, not of c25; every other check
passed, drc and LVS among them.

c25's stepping
--------------

The commands of the eco recipe by hand in c25's folder (5 threads, s4's engine stepping views, ECO_SLEW 90,
ECO_HOLD_MARGIN 5, ECO_ROUNDS 3). Session 1 stopped with DRT-1231 after 7 minutes (``net15487``); session 2 routed
clean. ECO from 16:56 to 17:57 UTC, GDS at 17:59.

==========================================  ==========  ==========
``6_0_eco.rpt``                              before      after
==========================================  ==========  ==========
data pins over 90 ps, SS                     1           0
worst hold slack, FF (10 ps uncertainty)     -1.8 ps     +8.1 ps
worst hold slack, SS                         +17.9 ps    +27.5 ps
setup WNS, SS                                +38.0 ps    +41.1 ps
clock pins over 90 ps, SS                    0           0
instances added / resized / moved                        70 / 0 / 0
instances disturbed                                      70 (0.21% of 33,362)
==========================================  ==========  ==========

``signoff run signoff/cluster_stepping.toml`` (5 threads, pending rows of f1e51ca): **SIGNOFF OPEN cluster_stepping
(not signed off): 29 passed; open: record**. ``electrical`` passes, with the note "nothing fails under the pending
row cluster_stepping:electrical ... remove the row if its fault is mended". ``frozen`` passes with no change of logic,
ports, pins, pin order, outline or clock tree; setup +39.57 ps and hold +8.09 ps at FF with 10 ps of uncertainty;
drc 0, LVS. ``record`` is open only because ``runs/signoff.csv`` had no ``cluster_stepping`` row.

Own stepping checks in the same folder, all pass: 70 instances disturbed (0.26% in ``make eco-disturbed``'s count, 3%
allows 815), only buffers and delay cells off the clock tree, hold buffers 1.96% of the cell area, SLVT 7.3%, and
every data pin within 90 ps at SS and FF (``make eco-transition``).

The same sign-off again with ``--record`` (5 threads, 19:24 to 20:05 UTC) wrote the 14 figures of
``cluster_stepping`` into ``runs/signoff.csv`` (setup +39.57 ps, hold +8.09 ps, cell area 3,860.8 um2, power
179.55 mW) and gave **SIGNOFF FAIL cluster_stepping: 29 passed; failed: record**, and ``record`` failed only on the
pending row ``cluster_stepping:record``, under which nothing failed any more ("remove the row"). Both pending rows of
the cluster's stepping are removed since; no run has judged c25's stepping under the rows as they now stand.

Flat timing of c25's stepping with s4's engines (``make eco-flat-timing``, 10 ps hold uncertainty): func setup
+9.8 ps at SS, hold +17.2 ps at SS and +7.7 ps at FF; shift hold +27.5 ps at SS and +7.7 ps at FF: **PASS** in every mode
and corner.

c26: the grouping mended
------------------------

ac0a3ae gives a split buffer at most 4 loads, all within 10 um of the group's first load
(``route_repair_clock_groups``; ``tests/route_repair/run.sh`` tries it on a string of 19 loads and fails the old
grouping on the same cases). A session on c20's routing before c26 listed the groups that round 1 would make: the 19
spine inputs went under 8 buffers of 1 to 4 loads each, 13 new buffers in all.

c26's repair (4 threads, 17:08 to 19:40 UTC, 9,015 s) split 33 clock pins in round 1 under 13 buffers and none in
round 2, so round 2's hold repair ran on a tree that no longer changed:

=========================================  ==========  ==========  ==========
``5_route_repair.rpt``                      before      c25 after   c26 after
=========================================  ==========  ==========  ==========
data pins over 90 ps, SS                    1,778       1           1
worst data transition, SS                   215.1 ps    91.4 ps     91.0 ps
clock pins over 90 ps, SS                   27          0           **0**
worst hold slack, FF                        -0.8 ps     +3.2 ps     **+12.4 ps**
setup WNS, SS                               +49.2 ps    +38.0 ps    +43.9 ps
instances disturbed                                     1,674       1,695 (5.32%)
=========================================  ==========  ==========  ==========

``signoff run signoff/cluster.toml --only slack,clocks,electrical`` on c26: all three pass; setup +43.97 ps at SS, hold
+12.37 ps at FF (+29.15 ps at SS), clock-pin slew 53.4 ps at TT, port registers within 35.6 ps. Its worst pin at SS
is a hold buffer's input at 91.0 ps, so no tree pin reads more. The one data pin over 90 ps is what c23 also left
(90.6 ps); the stepping's ECO takes such pins. c26's whole sign-off and its stepping have not run yet. ac0a3ae is what the next whole run builds.
