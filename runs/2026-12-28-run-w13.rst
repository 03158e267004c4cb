Run w13: the whole make from an empty clone of 429c9a8 at 14 threads
=====================================================================

The machine was replaced again between sessions, with its build cache, so run w12's folder is gone. Run w13 starts
over: ``make -k -j2 signoff NUM_CORES=14 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2`` in an empty clone of 429c9a8
(whose flow inputs are b3b48aa's and c3520b2's), with an empty ``HOME``, started at 15:41 UTC on 28 December on an
otherwise idle machine. The flow runs at 14 threads in place of w12's 10, to shorten detailed routing, which is most of
the make; the thread count is pinned for the whole run. Times are UTC.

Engine (w13)
------------

Synthesis gives 50,251 cells, as in w12. Global routing's report reads setup WNS -42.88 ps at SS, as in w10, w11 and
w12, and the tree stage inserted the same 1,319 hold buffers.

==========================  ===============  ========================================================================
stage                       time             result
==========================  ===============  ========================================================================
synthesis                   2 min 46 s       50,251 cells
floorplan                   2 min 21 s
placement                   8 min 22 s       global placement 4 min 1 s
clock tree                  9 min 27 s       1,319 hold buffers
global routing              13 min 49 s      0 overflow; then WNS -42.88 ps
detailed routing            35 min 39 s      0 markers, 267,231 um (w12: 267,219 um, so the routes differ)
post-route repair           1 h 32 min 31 s  four rounds (two full, two final), below
setup ECO stage             47 min 54 s      two rounds of its own (below)
finishing steps             3 min 43 s       fill, final report, GDS merge
==========================  ===============  ========================================================================

The engine's GDS was written at 19:19, 3 hours 38 minutes after the start (w12 at 10 threads: 5 hours 4 minutes), and
its views by 19:22.

The post-route repair (``5_route_repair.rpt``, the repair's own extraction):

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
setup WNS, slow                     -8.1 ps     -3.4 ps
setup TNS, slow                     -40.5 ps    -3.4 ps
worst hold slack, fast              +2.8 ps     +13.1 ps
worst hold slack, slow              +10.7 ps    +25.7 ps
data pins over 90 ps, slow          222         0
worst data transition, slow         110.3 ps    under 90 ps
clock pins over 90 ps, slow         1           1
data pins over 90 ps, fast          13          0
router markers                      0           0
instances disturbed                             781 (1.34% of 58,152)
==================================  ==========  ==========

Rounds (``FLW-0971``, seconds into the stage): the first began at 90 s, found 280 slew misses and 164 hold endpoints,
touched 9,948 nets and routed 56,439 again; the second began at 2,525 s (about 40 minutes for the first), found 37 slew
misses and 33 hold endpoints and routed 1,923 nets again; the final rounds began at 3,637 s and 4,544 s and routed 306
and 33 nets again, with no repeater or BUFx12f driver needed. So a round that routes 33 nets again still takes about
15 minutes: the time goes into steps over the whole block (extraction, timing, the router's set-up and passes), not
into the nets; how it splits between them was not measured.
The detailed router's incremental runs reached 25 GB (``route_repair_drt.log``).

The setup ECO stage ran, since setup and a clock pin missed their targets. Its first round split four tree nets and
the input of the parent clock gate's tree (``FLW-0992``: ``clkbuf_leaf_161_clk_regs/A`` among them, as in w12), found 5
slew misses and 1 hold endpoint and routed 398 nets again; its second, at 1,400 s, found 5 slew misses and 90 hold
endpoints (90 hold buffers) and routed 1,537 nets again. It met every target (``5_4_eco.rpt``, no ``FLW-0973``):

==================================  ==========  ==========
figure (repair's own extraction)    before      after
==================================  ==========  ==========
setup WNS, slow                     -3.4 ps     +2.0 ps
setup TNS, slow                     -3.4 ps     0.0 ps
worst hold slack, fast              +13.1 ps    +10.6 ps
worst hold slack, slow              +25.7 ps    +25.8 ps
data pins over 90 ps                0           0
clock pins over 90 ps, slow         1           0
router markers                      0           0
instances disturbed                             126 (0.21% of 58,896)
==================================  ==========  ==========

In w12 the same stage left hold at FF at +4.5 ps after its second round; here its second round's 90 hold buffers kept
it over the 10 ps target.

Engine sign-off (w13)
---------------------

The make's ``signoff run signoff/engine.toml -j 6`` began at 19:19 beside the cluster's flow and gave **SIGNOFF PASS
engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults** (``record`` within 2% of e20's
rows). Its figures:

- setup +2.018 ps at SS (``u_extend.u_metric.metric[0]`` to the enable of ``u_queue.g_rest[12].u_gate.u_icg``, the
  path that bound w12), +239.8 ps at TT, +311.4 ps at FF;
- hold +10.603 ps at FF (``u_queue.head_entry[24]`` to ``u_ctrl.stage_preds[24]``), +25.8 ps at SS, in both modes;
- shift mode setup +7,020.5 ps at SS;
- clock latency 270.1 ps at SS, skew 46.4 ps, port registers within 10.4 ps, clock slew 38.0 ps;
- IR drop 0.458% (3.21 mV); 0 DRC markers (13,385 markers in rules that stock blocks break too);
- 8,308.6 um2 of cells, 57,237 placed cells, 266,881 um of wire, 24.31 mW, 50,246 cells in synthesis.

The routed engine of w13 is ``runs/pictures/engine_routed_w13.png`` (M4 to M9 shown).

Engine stepping (w13)
---------------------

The make's stepping ECO (``eco/stepping.tcl``) on the engine began at 19:23 and took 62 s: at 10 ps of hold
uncertainty the base reads hold +5.6 ps at FF on the ECO's extraction, over the ECO's 5 ps margin, with no data pin
over 90 ps and no clock pin over 90 ps, so it changed no instance (0 of 59,007 disturbed). Its GDS and the engine's
stepping views were written by 19:41. The make runs the stepping's sign-off only after the cluster's ECO, so
``signoff run signoff/engine_stepping.toml -j 6 --out build/signoff/engine_stepping-w13`` and the stepping's own
checks of the engine were run by hand beside it, in w13's folder, from 19:44 to 20:06:

- ``signoff run signoff/engine_stepping.toml -j 6 --out build/signoff/engine_stepping-w13 -D flow=... -D eco=...``
  gave **SIGNOFF PASS engine_stepping: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults**
  (``frozen`` and ``record`` among the passes): setup +2.018 ps at SS, hold +5.603 ps at FF with 10 ps of
  uncertainty (``u_queue.head_entry[24]`` to ``u_ctrl.stage_preds[24]``) and +20.8 ps at SS, IR drop 0.458%, 0 DRC;
- ``make eco-disturbed eco-buffers eco-hold-buffers eco-vt-share eco-transition LEVEL=engine`` passed: 0 instances
  disturbed (at most 1,717), no cell touched, hold buffers 1.51% of cell area, SLVT 11.8% of the cells, and every one
  of 193,528 data pins within 90 ps at SS and at FF;
- ``make clock-report vt-share LEVEL=engine`` passed on the base at SS, FF and TT.
- ``make scan-shift SCAN_LEVEL=engine`` (20:07 to 20:10) shifted all four chains of the routed base intact: 2,008
  flops each, 8,032 of 8,032 scan flops on chains, 8,288 shift cycles at 10 ns.

Cluster (w13)
-------------

The cluster's flow began at 19:25 on the engine's final views (``make -j1 -C flow cluster-final``, 14 threads).

==========================  ===============  ========================================================================
stage                       time             result
==========================  ===============  ========================================================================
synthesis                   22 s             19,236 cells
floorplan                   35 s
placement                                    global placement 2 min 35 s, detailed placement 1 min 51 s
clock tree                  5 min 41 s       640 hold buffers for 316 endpoints
global routing              18 min 27 s      0 overflow, 359,154 um; its repair then read worst setup slack +31.09 ps
                                             at SS and inserted 110 hold buffers for 305 endpoints
detailed routing            51 min 6 s       0 markers, 312,637 um (beside the engine's sign-off runs)
post-route repair           from 20:48       running at the session's end
==========================  ===============  ========================================================================

Beside it, from 20:07, ``signoff run signoff/engine.toml --record -j 6 --out build/signoff/engine-record`` and then the
same for ``signoff/engine_stepping.toml`` wrote w13's rows of both engine revisions into ``runs/signoff.csv``, in place
of e20's and s12's (the engine's base: SIGNOFF PASS engine, 27 passed, ``record`` written, not compared).
The engine stepping's ``--record`` run gave SIGNOFF PASS engine_stepping (28 passed, ``record`` written) at 20:47.
The rows changed are setup and hold slack, cell area, power and wire length of each revision; e20's figures are in git
history.

What was not run
----------------

The session's end stops the make in the cluster's post-route repair. Not run in w13: the cluster's post-route repair,
setup ECO stage and GDS, its sign-off and ``record`` rows, its stepping and that stepping's sign-off, the make's
sign-off of the engine's stepping (run by hand above), the project's checks of the routed cluster (flat timing, the
crossing report, the floorplan checks on the finished levels, the cluster's clock and threshold reports and scan
shift) and the release runs. The cluster's time at 14 threads from the post-route repair on is not known: c33 took 3 hours 26 minutes and 58
minutes for the post-route repair and the setup ECO stage at 10 threads. If the machine keeps ``/var/cache``, ``make -k -j2 signoff NUM_CORES=14 SIGNOFF_CORES=6 ECO_THREADS=8
STA_THREADS=2`` in w13's folder goes on from the stage files; its stamps hash the inputs' content, so the engine's
stages are kept.
