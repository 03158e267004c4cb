Run w10 and trial cy: the lag recursion's product a cycle ahead
===============================================================

Run w10 is ``make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2`` in an empty clone of
2a502d3, started at 07:43 UTC. Trial cy routes the cluster of the same RTL on w10's engine after the clock tree
(``make -C flow -o engine-abstract cluster-route ABSTRACT_SOURCE=4_cts NUM_CORES=4`` in a clone of its own, with
w10's ``4_cts.odb`` and ``3_3_place_gp.odb`` copied in and the views written from the first).

The lag loop before w10
-----------------------

On w9's database after global routing (521a2d2) the loop ``u_lag.fraction_q`` to ``carry_q`` read -106.1 ps at SS
(``5_global_route.rpt``) and -57.2 ps on placement estimates, with about 40 cells on the path. 2a502d3 forms
``a'[i] * t[i]`` a cycle ahead, so that the loop holds one carry-save tree of eight rows, the corrections and that
product, and its adder. The extra stage is paid back at the output, so the lag signal still reaches the controller by
cycle 29 at four lanes.

This did not shorten the loop by much. Yosys gives the tree a depth of 30 two-input gates (booth selection 3, five
full-adder levels 15, the adder 12), and on w10's netlist before placement the loop reads 1,104.7 ps of a budget of
1,105.6 ps (slack +0.9 ps, no wires). ``ABC_CLOCK_PERIOD_IN_PS`` set to 1,000 gave a netlist of exactly the same area
(9,967.46 um2 with the SRAMs), so the flow's mapping takes no delay target from it. After detailed placement the loop
read -79.8 ps on placement estimates; after the tree's repair the worst path was elsewhere (-11.6 ps,
``u_phasing.s1_own1``).

Engine (w10)
------------

Synthesis gives 50,251 cells. The floorplan check (``make -C flow engine-check``) reads 67.9% utilization after global
placement and 71.2% after the tree, against the requirements' 56%.

==========================  ===============  ========================================================================
stage                       time             result
==========================  ===============  ========================================================================
global placement            6 min 47 s
clock tree                  10 min 57 s      repair after the tree: WNS -11.6 ps (``u_phasing.s1_own1``)
global routing              19 min 54 s      repair: 547 endpoints to WNS -39.9 ps, TNS -563.6 ps, 72 left, worst the
                                             enable of the queue's clock gate ``g_rest[4].u_gate.u_icg`` through the
                                             24-bit metric comparison (a ripple of 24 MAJ cells); 113 hold buffers
detailed routing            56 min 17 s      0 markers
post-route repair           2 h 41 min       four rounds (two full, two final): setup WNS -8.2 ps to -0.7 ps, TNS
                                             -43.1 ps to -1.6 ps at SS; hold at FF +2.8 ps to +12.9 ps; 227 data pins
                                             over 90 ps at SS to 0; 760 instances added (``5_route_repair.rpt``)
==========================  ===============  ========================================================================

The post-route repair's rounds: the first repaired 40 endpoints to +2.99 ps on its estimates and routed all 56,452
data nets again (67 minutes); the second 16 endpoints, 1,929 nets routed again; the first final round 20 endpoints,
298 nets; the second 8 endpoints to +3.5 ps on its estimates, 44 nets, whose detailed route alone took 21 minutes.
Each round's extraction found a few endpoints below zero again, on the queue's clock-gate enables and entries
(``u_queue.g_rest[12].u_gate.u_icg/ENA``, ``g_rest[9].entry_q[48]``). Before 8cf9ce4 any setup at or above the start's
-8.2 ps counted as met, and the engine had no final rounds.

The engine reached GDS at 12:31. The make was then stopped, since its cluster could not finish in the session, and
``signoff run signoff/engine.toml -j 12 --out build/signoff/engine`` judged the engine alone, ending at 12:47:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 212 s
         fail setup/func/SS: -0.000718 ns (at least 0), u_extend.u_metric.metric[1]$_SDFF_PP0_/QN to
         u_queue.g_rest[9].entry_q[48]$_DFF_P_/D; 3 of 16479 endpoints miss, by 0.001628 ns in all
   SIGNOFF OPEN engine (not signed off): 26 passed; open: slack, record; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

=====================  ============  ==============  ==============
figure                 e16 (w7)      e17 (w8)        e18 (w10)
=====================  ============  ==============  ==============
setup at SS            +9.26 ps      -2.59 ps        -0.72 ps
hold at FF             +11.76 ps     +12.99 ps       +12.94 ps
cell area              6,559.5 um2   8,163.4 um2     8,301.2 um2
synthesized cells      39,288        49,302          50,246
timed endpoints        27,160        32,880          33,100
wire                   222,830 um    266,659 um      266,670 um
power                  21.4 mW       24.1 mW         24.3 mW
IR drop                0.58%         0.58%           0.46%
DRC                    0             0               0
=====================  ============  ==============  ==============

Every other check passed: DRC, LVS, equivalence, the gate-level runs, coverage and mutants among them. ``record``
fails on the figures that the child rule's logic moved, and both misses stand in ``signoff/pending``. The routed
engine, drawn from its GDS with M4 to M9 shown (``scripts/layout_render.py``), is
``runs/pictures/engine_routed_w10.png``.

The make was stopped twice at the start of the filler step, at 09:28 and at 09:43, to take 8cf9ce4 (a negative setup
start no longer counts as met, and the engine gets up to two final rounds). The engine's ``config.mk`` is an input of
the floorplan stage, so the first restart redid the stages from the floorplan. Their databases came out the same,
byte for byte, as the first pass's (the flow's digest table in the make's log: ``9a655c1`` for the floorplan to
``7796daf`` for the resized placement), so the second restart took the first pass's clock tree, global and detailed
routing again, with their dates renewed in order.

Cluster trial cy
----------------

Unlike trial cw, which rested on the placed engine's view without a clock tree (its tree stage read WNS
-15,951.7 ps, against u_reset_tree's synchroniser), cy's tree and global routing met setup (WNS +12.5 ps after
repair, 322 hold buffers). Its detailed routing took about 2 hours 25 minutes at 4 threads, and its post-route repair
was still running at the end of the session.

``make crossing-report`` (``scripts/crossing_report.tcl``, new) reads the worst setup and hold slack of the paths
between ``clk`` and ``axil_clk`` at SS and FF, one corner a session, and gives the skew that the cluster's two clock
pins allow each way. On cy's detailed routing before the post-route repair, with the repair's first extraction:

===========  =====================  =====================  ==========================  ==========================
corner       setup clk to axil_clk  setup axil_clk to clk  hold clk to axil_clk        hold axil_clk to clk
===========  =====================  =====================  ==========================  ==========================
SS           +647.1 ps              +499.2 ps              +30.8 ps                    +138.7 ps
FF           +898.3 ps              +791.9 ps              -2.6 ps                     +62.9 ps
===========  =====================  =====================  ==========================  ==========================

The hold path at FF, ``u_counters.errors[15]`` to ``u_regs.s_axil_rdata[15]``, is one that the post-route repair
mends, so these figures are not the allowance; the integration notes keep no figure until a repaired cluster of this
RTL gives one. The report fails on that database, as it must with a negative slack. With a trial skew of
``axil_clk`` 29.8 ps late at SS (``CROSSING_AXIL_LATE_PS``) the late allowance read +1.0 ps, and at 31.8 ps it read
-1.0 ps and the report failed, so the figure means what it says.

What was not run
----------------

w10's cluster, both steppings, the project's checks of the routed levels and the release runs. cy's repair and its
crossing figures on the repaired routing.
