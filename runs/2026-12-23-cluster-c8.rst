Cluster global-routing overflow: cause and fix (c8)
===================================================

Run c7 stopped in global routing with about 12,700 congested gcells that did not fall, against none in c6
(`c7 record <2026-12-23-cluster-c7.rst>`_). Three suspects were named there: the grid's new stripes over the engines,
the clock spacing rule kept on the trunk nets, and the added registers. None of them was the cause. The cause was
global placement, and run c8 fixes it with a coarser placement grid.

Suspects ruled out
------------------

c7's clock-tree database (``4_cts.odb``) was routed globally in a scratch session with the flow's layer adjustments,
8 congestion iterations and no pin access, once as built and once with the spacing rule taken off all 99 trunk nets
and every M6 shape and V6 and V7 cut of the grid over the engines deleted (23,504 shapes). The second still overflowed
30,602 gcells, 15,594 of them on M6. The deleted shapes raised M6's resources by 1% (1,761,792 to 1,778,327 tracks).

=====================  =====================  ============
database               changes                overflow
=====================  =====================  ============
c7 ``4_cts.odb``       none                   not finished
c7 ``4_cts.odb``       no spacing rule, no    30,602
                       grid over the engines
=====================  =====================  ============

Cause
-----

c7 had 43,706 instances against c6's 29,141, and 13,197 of them were repair's ``wire`` buffers (1,695 in c6). Repair
after global placement had found 5,483 slew violations and inserted 18,427 buffers in 5,082 nets; c6's had found
1,436 and inserted 3,766. Most of them sit on data nets to register inputs (2,966 buffers lead only to D pins).

The wires were long because global placement had gone wrong. Both runs agree up to the second timing-driven pass
(HPWL 2.20e5 um in c7, 2.12e5 um in c6). After it, c6 converged at 2.10e5 um, while c7's placement went on to 5.60e5
um at the same target overflow, with no divergence warning::

      474 |   0.0994 |  5.600911e+05 |          |  5.37e-03 |
    [INFO GPL-1001] Global placement finished at iteration 474

Trials of that step alone, from c7's ``3_2_place_iop.odb`` (flow variants ``gp1``, ``gp2`` and ``gpa`` to ``gpe``,
about 90 seconds each):

=============================================  ==========================================  ==================
setting                                        result                                      repair buffers
=============================================  ==========================================  ==================
as committed (128 bins)                        5.60e5 um, the same as c7                   18,427
``GPL_ROUTABILITY_DRIVEN = 0``                 5.60e5 um (unchanged)                       18,427
``-timing_driven_nets_percentage 5``           5.60e5 um (unchanged)                       not run
``GPL_TIMING_DRIVEN = 0``                      GPL-0305 (diverged)                         not run
``-timing_driven_net_weight_max 1.3``          divergence warning, reverted to iteration   not run
                                               303 at overflow 0.20
``GPL_KEEP_OVERFLOW = 0``                      divergence warning, reverted at overflow    not run
                                               0.20
``PLACE_DENSITY = 0.50``                       divergence warning, reverted at overflow    not run
                                               0.20
``-bin_grid_count 64``                         converged at 2.29e5 um, overflow 0.0994     3,428
=============================================  ==========================================  ==================

The three trials that reverted stopped at twice the target overflow, which leaves the legalizer to spread the rest.
Only the 64-bin grid (7.6 by 4.2 um bins, two bins across the 9.46 um spine) converged to the target, and it is now the
flow's setting (``flow/cluster/config.mk``). The c7 record found 64 bins diverging with the port regions on; they stay
off.

Run c8
------

c8 is the cluster at the current flow scripts from the floorplan on, with the RTL of a546fb9 and the e5 engine views.
The engine views were e5's because e6 was still routing; the sign-off run reads the engine views that ship.

==============================  =================  =================
figure                          c7                 c8
==============================  =================  =================
HPWL after global placement     5.60e5 um          2.29e5 um
repair buffers after placement  18,427             3,428
setup after the tree at SS      -35.4 ps, 3 ends   +3.0 ps
hold after the tree             +10.0 ps, 711      +10.0 ps, 1,224
                                buffers            buffers
global-route overflow           about 24,500,      0
                                stopped
setup after global routing      not reached        +0.055 ps
hold after global routing       not reached        +10.002 ps
==============================  =================  =================

Global routing of c8 with the spacing rule on the 99 trunk nets and the new grid::

    M6             1329883         79612            5.99%             0 /  0 /  0
    M7             2772469         34783            1.25%             0 /  0 /  0
    Total          5705299        514782            9.02%             0 /  0 /  0

Repair after routing
--------------------

c8 ran the post-route repair of 556edd4 (the flow's default since). From its report
(``reports/asap7/cluster/c8/5_route_repair.rpt``), 3 hours 4 minutes:

=======================================  =========  =========
figure                                   before     after
=======================================  =========  =========
data pins over 90 ps, SS                 1,703      26
worst data transition, SS (ps)           193.2      176.4
clock pins over 90 ps, SS                79         81
worst hold slack, SS (ps)                20.9       30.3
worst hold slack, FF (ps)                -3.9       12.3
setup WNS, SS (ps)                       -4.3       -14.1
router markers                           0          0
instances disturbed                      \          1,929 (5.89% of 32,740)
=======================================  =========  =========

Round 1 (1,366 buffers, 16 hold buffers) was followed by a reroute of all 28,228 data nets, which took 21,248 markers to
0 in about 100 minutes; one M6 spacing marker against VSS held for some 20 iterations before it cleared. Round 2 (155
buffers, 16 hold buffers) rerouted 311 touched nets (5,117 markers to 0). Setup did not hold through the reroutes, and
the stage ended with FLW-0973.

Sign-off of c8
--------------

``signoff run signoff/cluster.toml -D variant=c8`` with the e7 engine views (``engine/c8`` links to ``engine/base``,
e7), whose GDS the c8 merge took in. The checks that c6 failed came out as follows:

=============  =====================================================================================================
check          c8
=============  =====================================================================================================
equiv, rtl     pass (the scan joins and single-write registers of a546fb9)
sdc            pass (200 ps scan-port budgets)
ir             pass: VDD 0.52% (3.65 mV), VSS 0.50% (3.53 mV), against c6's 1.72%
slack          -8.05 ps at SS on 2 of 9,216 endpoints (``s_axis_well_tdata[59]`` to ``u_dispatcher.beat[59]``); output
               setup -17.9 ps on 4 of 124 (``scan_out[13]`` in func)
electrical     59 pins over 120 ps at SS, worst 291.5 ps at ``clkbuf_leaf_70_clk_regs/A``
clocks         clock-pin slew 106.1 ps at TT on 7 of 4,310 pins; 5 of 292 port registers up to 96.8 ps from the mean
drc            pass; levels passes with the e7 engine
=============  =====================================================================================================

The worst transitions sit on one net of the tree: ``clkbuf_4_13__f_clk_regs`` at (363.0, 79.1) drives 16 leaf buffers
of the channel between columns 2 and 3 from y = 134.7 to 191.2 um, so its far end is 112 um away. The clock slew and the
port-register offsets come from the leaves below it. The tree builder made that net; the post-route repair keeps every
clock net as the tree built it.

A second finish of c8's unrepaired routing (flow variant ``c8n``, ``ROUTE_REPAIR = 0``) was built to GDS as a fallback
and its sign-off run was stopped unfinished in favour of c8's.

The run's verdict was::

    SIGNOFF FAIL cluster (not signed off): 20 passed; failed: equiv, rtl, ir, drc, sdc, levels, record; open: slack, clocks, electrical

``equiv``, ``rtl``, ``ir``, ``drc``, ``sdc`` and ``levels`` failed only because their pending rows no longer had
anything to hold; the rows are gone. ``record`` compares with c6's figures (die 470 x 270 um); the cluster has not been
re-recorded, since its sign-off still misses. Hold was +12.3 ps, power 179.3 mW at TT on the workload run.
