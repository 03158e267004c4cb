Cluster c22 and c23: two repair rounds, the register clock split and stubborn nets
==================================================================================

c20 failed two checks of ``signoff/cluster.toml`` (runs/2026-12-25-cluster-c20.rst): ``clocks`` (68.7 ps at TT on the
clock pins of three registers that stand 30 um from the other 17 loads of ``clknet_leaf_173_clk_regs``, against 60 ps)
and ``electrical`` (``place6858/A`` at 127.5 ps against 120 ps after one repair round). c22 and c23 redo only the
post-route repair of c20, from c20's unrepaired routing (``5_2_route.odb``, byte-identical to c20's), so that each
change is judged on the same wires.

What ran
--------

In a copy of the whole-run folder (the flow's stage digests name absolute paths, so make would redo every stage there),
with ORFS's ``finish`` target called directly on 10 threads, beside the whole run w2 and the stepping attempts. The
engine views are e11's, as c20's.

- **c22** (c035748 and 531d995): two repair rounds with a full reroute each (``ROUTE_REPAIR_ROUNDS = 2``, committed in
  fa084ac), and the clock split after routing extended to register clock pins over ``ROUTE_REPAIR_CLOCK_SINK_SLEW``
  (60 ps at SS for the cluster, about 54 ps at TT). On c20's wires only the three late registers read over 58 ps at SS,
  while 65 clock pins read over 64 ps, 62 of them tree-buffer inputs, which the 120 ps limit judges; hence a target of
  its own for register pins. Loads of one net within 10 um of each other now share one split buffer, so the tree pins
  that c20 split one by one (10 buffers) took 4, and the three registers took one (``clock_split_4``).
- **c23** (23d8033): c22 plus the stubborn-net rule. A data pin over the limit on the extracted wires at the start of
  two rounds running has its buffer driver made a BUFx12f of the same threshold voltage.

Cause of the stubborn pin
-------------------------

``place6858/A`` sits on ``net9864``, driven by ``wire9866`` (BUFx4) in the channel beside engine 0. Its pins lie 36 um
apart, but the route goes 33 um down the channel on M5, west on M6 into engine 0's area, 52 um up over the engine on
M7 and west again on M6 to the spine, about 90 um in all (6_final.def of c22). The repair finds such a net over the
limit on the extracted wires and then repairs it on placement estimates, which see the 36 um and call it mended, so
each round leaves it as it was (127.5 ps after c20's round, 122.2 ps after c22's second). On c22's own wires, making
the driver a BUFx12f took ``place6858/A`` from 122.2 to 89.0 ps at SS (BUFx8: 97.3 ps, BUFx6f: 103.3 ps), in a
scratch session that replaced the cell and kept the SPEF.

Figures
-------

=========================================  ==========  =================  =================
``5_route_repair.rpt``                      before      c22 after          c23 after
=========================================  ==========  =================  =================
data pins over 90 ps, SS                    1,778       6                  1
data nets over 90 ps, SS                    394         5                  1
worst data transition, SS                   215.1 ps    122.2 ps           90.6 ps
clock pins over 90 ps, SS                   27          4                  4
worst hold slack, FF                        -0.8 ps     +9.3 ps            +12.6 ps
worst hold slack, SS                        +6.2 ps     +31.9 ps           +31.7 ps
setup WNS, SS                               +49.2 ps    +41.8 ps           +48.9 ps
instances added / resized / moved                       1,559 / 158 / 91   1,559 / 162 / 95
repair stage time (2 rounds, 10 threads)                2 h 1 min          2 h 1 min
=========================================  ==========  =================  =================

Round 1 of c23 is c22's (the same commands at the same thread count); the second round of c23 upsized five drivers
(``wire9866``, ``wire13932``, ``wire13146``, ``wire13083``, ``place7482``). Both runs moved 5.4% of the instances in
the base's repair, which no limit bounds; the stepping's 3% applies to the ECO.

Sign-off
--------

``signoff run signoff/cluster.toml --only slack,clocks,electrical`` (8 threads):

- c22: ``clocks`` passes every item (clock-pin slew at TT 51.2 ps, at ``u_dispatcher.pending_params[109]``; port
  registers within 27.2 ps of the mean for ``clk`` and 36.3 ps for ``axil_clk`` at SS) and fails only on its stale
  pending row; ``electrical`` fails on ``place6858/A`` at 122.2 ps at SS; ``slack`` passes (setup +40.85 ps, hold
  +9.31 ps at FF). The whole sign-off of c22 was stopped, since c23 was to replace it.
- c23: all three pass. Setup +48.00 ps at SS, hold +12.61 ps at FF and +31.74 ps at SS, clock-pin slew at TT 51.9 ps,
  port registers within 27.8 ps (``clk``) and 35.9 ps (``axil_clk``) of the mean, worst pin 94.5 ps at SS
  (``clkbuf_leaf_174_clk_regs/A``, a tree buffer's input).

The whole sign-off of c23, ``signoff run signoff/cluster.toml --record`` (8 threads, 44 minutes, with the pending rows
of 758f5bc, which no longer list the cluster's base): **SIGNOFF PASS cluster: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, faults, record**. ``record`` wrote its 14 figures to ``runs/signoff.csv`` (setup
+48.00 ps, hold +12.61 ps, cell area 3,858.8 um2, wire length 303,294 um, power 179.54 mW) and so compared nothing in
this run. Among the rest: drc 0 violations (104,617 stock-class markers in 18 rules, not judged), LVS, IR drop VDD
0.521% and VSS 0.502%, ``levels`` against e11's PASS, mutants 29 of 30 and 17 of 20 in control.

Own checks on c23 with e11 (by hand in the same folder, 2 threads): the floorplan check meets all targets and finds
all 18 chains; the clock report passes at SS, FF and TT (clock-pin slew at most 56.1 ps at SS, 51.9 ps at TT; port
registers within 27.8 ps of the mean); SLVT 7.3%; flat timing passes in func and shift at SS and FF (func setup +9.9 ps
at SS, hold +12.6 ps at FF); ``make scan-shift SCAN_LEVEL=cluster`` shifts all 18 chains intact (13,520 shift cycles).
The four-state runs do not depend on the layout and passed in the whole run w2.
