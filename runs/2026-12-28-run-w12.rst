Run w12: the whole make from an empty clone of b3b48aa
======================================================

Between the sessions of 27 and 28 December the machine was replaced, and the build cache went with it: run w10's
folder (the engine e20, its stepping s12 and the cluster c33) and run w11's folder are gone, so c33's sign-off and
stepping cannot be finished, and no routed database of the RTL at the head of main is left. Run w12 starts over:
``make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2`` in an empty clone of b3b48aa (whose
flow inputs are c3520b2's, the same as w11's), with an empty ``HOME``, started at 02:51 UTC on 28 December on an
otherwise idle machine. Beside it ``.ci/run`` ran once on a clean clone of b3b48aa and passed (rc 0), which shows
that the new machine runs the test command.

Engine (w12)
------------

Synthesis gives 50,251 cells (w10: 50,251). The stages up to global routing repeat w10 and w11: global routing's
report reads setup WNS -42.88 ps, TNS -811.77 ps at SS, as in both.

==========================  ===============  ========================================================================
stage                       time             result
==========================  ===============  ========================================================================
synthesis                   4 min            50,251 cells
floorplan                   2 min 36 s
placement                   11 min 1 s       global placement 5 min 58 s
clock tree                  10 min 41 s      1,319 hold buffers for 792 endpoints below the 10 ps target
global routing              17 min 22 s      0 overflow, 362,868 um; its repair: 547 setup endpoints, 113 hold
                                             buffers for 106 endpoints, then WNS -42.88 ps
detailed routing            47 min 44 s      0 markers, 267,219 um
post-route repair           2 h 13 min 49 s  four rounds (two full, two final), below
setup ECO stage             1 h 9 min 32 s   two rounds of its own (below)
==========================  ===============  ========================================================================

The post-route repair (``5_route_repair.rpt``, the repair's own extraction):

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
setup WNS, slow                     -7.7 ps     +1.2 ps
setup TNS, slow                     -36.3 ps    0.0 ps
worst hold slack, fast              +2.8 ps     +13.1 ps
worst hold slack, slow              +10.7 ps    +25.8 ps
data pins over 90 ps, slow          235         0
worst data transition, slow         110.8 ps    under 90 ps
clock pins over 90 ps, slow         1           1
data pins over 90 ps, fast          13          0
router markers                      0           0
instances disturbed                             799 (1.37% of 58,152)
==================================  ==========  ==========

Rounds: the first found 284 slew misses (476 buffers in 267 nets), 39 setup endpoints and 161 hold endpoints (161
hold buffers), touched 10,050 nets and routed 56,447 again (55 minutes); the second found 34 slew misses, 32 setup
and 42 hold endpoints and routed 1,888 nets again (35 minutes); the two final rounds routed 239 and 155 nets again.
The clock pin over 90 ps is left to the setup ECO stage, as on e20: the engine's filler step has no clock target.
Its detailed routing differs from w10's and w11's (235 data pins over 90 ps before the repair, against 227 and 239).

The setup ECO stage (``flow/lib/route_eco.tcl``) ran, since a clock pin stood over its 85 ps target. Its first round
split four tree nets (``FLW-0992``: ``clkbuf_leaf_161_clk_regs/A``, the pin that e19's stepping failed on, among
them), found 5 slew misses and 34 setup endpoints and routed 315 nets again; its second found 11 setup and 71 hold
endpoints (72 hold buffers) and routed 1,211 nets again. It ended with ``FLW-0973``, a target still missed after two
rounds (``5_4_eco.rpt``):

==================================  ==========  ==========
figure (repair's own extraction)    before      after
==================================  ==========  ==========
setup WNS, slow                     +1.2 ps     +2.0 ps
setup TNS, slow                     0.0 ps      0.0 ps
worst hold slack, fast              +13.1 ps    +4.5 ps
worst hold slack, slow              +25.8 ps    +22.1 ps
data pins over 90 ps                0           0
clock pins over 90 ps, slow         1           0
router markers                      0           0
instances disturbed                             101 (0.17% of 58,910)
==================================  ==========  ==========

The missed target is the ECO's own hold margin of 10 ps at FF; the base's hold is judged with 5 ps of uncertainty,
which +4.5 ps of slack meets. The same happened in w11 (+4.2 ps). Hold at FF stood at +13.1 ps before the stage and fell below
10 ps on 71 endpoints in its first round, whose changes were four tree buffers and setup repair; which of them cost
the hold was not read from the paths. The engine's GDS was written at
07:55, 5 hours 4 minutes after the start, and its views at 07:58.

The make's ``signoff run signoff/engine.toml -j 6`` began at 07:56 beside the cluster's flow and ended at 08:24 with
**SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults**. Its figures:

- setup +1.996 ps at SS (``u_extend.u_metric.metric[0]`` to the enable of ``u_queue.g_rest[12].u_gate.u_icg``);
- hold +4.522 ps at FF in both modes, on a scan path (``u_ctrl.inphase_q[11][1]`` to ``u_ctrl.inphase_q[20][4]/SI``),
  and +22.1 ps at SS;
- IR drop 0.458% on VDD (3.21 mV), 0.434% on VSS;
- 0 DRC markers (13,399 markers in 12 rules that stock blocks break too, on 36 of the die's 156 windows);
- 8,308.7 um2 of cells, about 266,850 um of wire, 24.30 mW, 50,246 cells in synthesis;
- ``record`` passed: every figure lies within 2% of e20's rows (a slack within 2% of the period).

The routed engine of w12 is ``runs/pictures/engine_routed_w12.png`` (M4 to M9 shown).

What was not run
----------------

The make went on with the cluster (synthesis to detailed placement by 08:25) and the engine's stepping ECO; the
session's end stops both, and the make goes on from its stage files in the next session if the machine keeps its
build cache. Not run in w12: the cluster's routing and sign-off, both steppings' sign-offs, the project's checks of
the routed levels, the scan shift run on the finished levels and the release runs. The engine's row in
``runs/signoff.csv`` stays e20's: w12's figures were not recorded, since ``record`` passed on e20's rows.
