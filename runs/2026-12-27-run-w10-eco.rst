Run w10 continued: the setup ECO stage, engines e19 and e20, cluster c32 and trial ct
======================================================================================

Run w10's folder (an empty clone of 2a502d3, then 8cf9ce4's post-route repair; ``runs/2026-12-27-run-w10.rst``) was
taken on at 1477419, which adds a setup ECO stage after the filler step (``flow/lib/route_eco.tcl``). The engine's
stages up to the filler step are w10's, and no stage input of theirs has changed since. In order:

- 13:31 to 14:14: ``make -C flow engine-final NUM_CORES=8``, the ECO stage and the finishing steps (e19); beside it a
  first pass of the cluster to detailed placement at 6 threads, which the make below redid from synthesis at 10
  threads, since ORFS remakes synthesis when the engine's views are newer.
- 14:14 to 17:02: ``make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2``: e19's sign-off,
  its stepping s11 and the cluster c32 on e19's views, stopped in c32's post-route repair. Two ``--record`` runs of
  e19 and s11 ran beside it.
- 15:10 to 17:08: trial ct, the ECO script with a clock target, on a copy of w10's filled engine.
- 17:02 to 18:35: the folder at e139716, ``make engine-gds NUM_CORES=10`` (e20), ``make eco-engine ECO_THREADS=6``
  (s12) and their ``--record`` runs.

Engine e19: the setup ECO
-------------------------

w10's filler step left setup at -0.72 ps at SS on 3 endpoints. Its last two rounds had repaired setup to +3.1 and
+3.5 ps on placement estimates, and the extraction after each reroute read -2.5 and then -0.7 ps. The ECO stage reads
``5_3_fillcell.odb``, extracts it, and runs up to two more rounds of the same repair, with setup repaired to 10 ps on
estimates, rerouting only the nets that it touched (``5_4_eco.rpt``):

==================================  ==========  ==========
figure (repair's own extraction)    before      after
==================================  ==========  ==========
setup WNS, slow                     -0.7 ps     +6.9 ps
setup TNS, slow                     -1.6 ps     0.0 ps
worst hold slack, fast              +12.9 ps    +10.7 ps
data pins over 90 ps                0           0
clock pins over 90 ps, slow         1           1
router markers                      0           0
==================================  ==========  ==========

One round: 33 endpoints below 10 ps, 12 cells added, 3 resized, 9 pin swaps, 24 instances disturbed (0.04%), 321 nets
routed again in 27 minutes; the stage took 37 minutes at 8 threads.

``signoff run signoff/engine.toml --record -j 6 --out build/signoff/engine-record`` (14:33 to 14:51) gave **SIGNOFF
PASS engine: 27 passed**, and wrote the engine's rows of ``runs/signoff.csv``. The make's own run before it
(``build/signoff/engine``) gave the same figures and failed only on the pending rows ``engine:slack``, which nothing
failed under any more, and ``engine:record``.

=====================  ==============  ==============
figure                 e18 (w10)       e19 (w10, ECO)
=====================  ==============  ==============
setup at SS            -0.72 ps        +6.92 ps
hold at FF             +12.94 ps       +10.75 ps
cell area              8,301.2 um2     8,302.4 um2
wire                   266,670 um      266,684 um
power                  24.29 mW        24.29 mW
IR drop                0.46%           0.46%
DRC                    0               0
=====================  ==============  ==============

Engine stepping s11
-------------------

The stepping's ECO on e19 changed no instance (``6_0_eco.rpt``: hold at FF +5.7 ps against its 5 ps margin, setup
+6.9 ps). ``signoff run signoff/engine_stepping.toml --record`` (out ``build/signoff/engine_stepping-record``) wrote
the stepping's rows and gave **SIGNOFF FAIL engine_stepping: 27 passed; failed: electrical, record**. ``record``
failed only because the pending row for it had nothing left to hold. ``electrical`` failed on one clock pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst clkbuf_leaf_161_clk_regs/A 0.1095 ns (at most 0.09)
   fail slew/func/TT: 1 pins over; worst clkbuf_leaf_161_clk_regs/A 0.0996 ns (at most 0.09)
   fail slew/func/FF: 1 pins over; worst clkbuf_leaf_161_clk_regs/A 0.09706 ns (at most 0.09)

The stepping freezes the tree, and the engine's filler step has no clock target: the base's 120 ps limit passes the
pin, and the repair's report had counted it (``clock pins over the limit, slow 1 1``) since w10's first round. The
cluster's filler step splits tree nets whose pins read over 85 ps (``ROUTE_REPAIR_CLOCK_SLEW``); the engine's
``config.mk`` is an input of its floorplan stage, so setting it there redoes the engine from the floorplan.

Trial ct: the ECO with a clock target
-------------------------------------

The ECO stage now gives any clock pin over ``ROUTE_REPAIR_CLOCK_SLEW``, 85 ps where the level sets none, a tree buffer
of its own half way from its driver (``route_repair_clock_split``), in the same rounds. Trial ct ran that script
(e139716) on a copy of w10's ``5_3_fillcell.odb`` in the flow variant ``ct`` at 4 threads, beside the cluster's flow,
from 15:10 to 17:08. Its first round split four tree nets: the one to ``clkbuf_leaf_161_clk_regs/A``, two under
``clkbuf_4_15__f_clk_regs`` (five leaf buffers and one SRAM clock buffer) and the one behind the controller's parent
clock gate, whose output pin ``u_ctrl.u_parent_gate.u_icg/GCLK`` was over 85 ps itself and was left as it is. The
splits delayed those leaves, and the second round found 67 endpoints below its hold target of 13 ps and added 70 hold
buffers; it rerouted 1,247 nets.

==================================  ==========  ==========
figure (repair's own extraction)    before      after
==================================  ==========  ==========
setup WNS, slow                     -0.7 ps     +5.4 ps
setup TNS, slow                     -1.6 ps     0.0 ps
worst hold slack, fast              +12.9 ps    +12.8 ps
clock pins over 90 ps, slow         1           0
clock pins over 90 ps, fast         1           0
data pins over 90 ps                0           0
router markers                      0           0
instances disturbed                             105 (0.18%)
==================================  ==========  ==========

The trial took 2 hours 1 minute at 4 threads; the two reroutes' detailed routes took 51 and about 45 minutes. Trial
ct's database was not finished or judged: the same script runs in the make as engine e20 (below).

Cluster c32
-----------

The make built the cluster of 2a502d3 on e19's views at 10 threads from 14:21. It was stopped at 17:02, in the second
full round of its post-route repair, once e19's stepping had failed: a cluster on e19 would not be the one signed off.

==================  =============  ====================================================================================
stage               time           result
==================  =============  ====================================================================================
clock tree          7 min 8 s      repair after the tree: setup met, 703 hold buffers, hold to +10.0 ps on estimates
global routing      20 min 13 s    0 overflow, 365,286 um; no setup violation at a 10 ps margin
detailed routing    51 min 47 s    0 markers, 320,778 um (21 minutes in w7; here beside trial ct and two sign-off runs)
post-route repair   stopped        first round: 16 tree nets split, 27,893 nets routed again (67 minutes)
==================  =============  ====================================================================================

Engine e20: the ECO with the clock target
-----------------------------------------

w10's folder was then brought to e139716, and ``make engine-gds NUM_CORES=10`` redid the ECO stage alone (its script's
digest had changed) and the finishing steps, from 17:02 to 18:15. Its repair report is trial ct's, figure for figure,
at 10 threads: two rounds, clock pins over 90 ps from 1 to 0 at SS and FF, setup -0.7 to +5.4 ps and hold at FF
+12.8 ps on the repair's extraction, 92 cells added, 105 instances disturbed; 58 minutes in all, of which the two
reroutes' detailed routes took about 40 and 25 minutes.

``signoff run signoff/engine.toml --record -j 6 --out build/signoff/engine-record`` (18:16 to 18:31) gave **SIGNOFF
PASS engine: 27 passed** and wrote e20's rows of ``runs/signoff.csv`` in place of e19's:

=====================  ==============  ==============  ==============
figure                 e18 (w10)       e19             e20
=====================  ==============  ==============  ==============
setup at SS            -0.72 ps        +6.92 ps        +5.39 ps
hold at FF             +12.94 ps       +10.75 ps       +12.84 ps
hold at SS             not kept        +24.32 ps       +24.71 ps
cell area              8,301.2 um2     8,302.4 um2     8,309.0 um2
placed cells           not kept        57,154          57,234
wire                   266,670 um      266,684 um      266,754 um
power                  24.29 mW        24.29 mW        24.30 mW
IR drop                0.46%           0.46%           0.46%
clock slew at TT       not kept        34.1 ps         33.2 ps
DRC                    0               0               0
=====================  ==============  ==============  ==============

``make eco-engine ECO_THREADS=6`` then built e20's stepping s12. The ECO changed no instance (``6_0_eco.rpt``: no
clock pin over 90 ps, hold at FF +7.8 ps against its 5 ps margin, setup +5.4 ps). ``signoff run
signoff/engine_stepping.toml --record -j 6 --out build/signoff/engine_stepping-record`` (18:23 to 18:35) gave **SIGNOFF
PASS engine_stepping: 28 passed**: setup +5.39 ps at SS, hold +7.84 ps at FF and +19.71 ps at SS with 10 ps of
uncertainty, and every pin within 90 ps (``electrical`` 13 of 13). It wrote s12's rows in place of s11's.

The routed engine e20, drawn from its GDS with M4 to M9 shown (``scripts/layout_render.py``), is
``runs/pictures/engine_routed_e20.png``.

What was not run
----------------

A cluster on e20's views, the cluster's stepping, the project's checks of the routed levels (flat timing, the
crossing report, the clock and threshold reports, the scan shift run) and the release runs. No make from an empty
folder has run at e139716: e20 rests on w10's stages up to the filler step, built at 2a502d3 and 8cf9ce4, whose inputs
are unchanged since.
