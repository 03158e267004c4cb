Cluster global-routing overflow: cause and fix (c8)
=================================================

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
