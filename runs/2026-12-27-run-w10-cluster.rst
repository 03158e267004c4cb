Run w10, cluster c33, and run w11
=================================

Cluster c33 is the cluster of 2a502d3 built on engine e20's views in run w10's folder (``runs/2026-12-27-run-w10.rst``
and ``runs/2026-12-27-run-w10-eco.rst``), at 10 threads. Run w11 is the whole ``make -k -j2 signoff`` from an empty
clone of c3520b2, started beside it at the lowest priority. Times are UTC.

- 18:37 to 19:39 (27 December): ``make cluster-gds NUM_CORES=10`` at c3520b2's flow inputs, from cluster synthesis
  through the clock tree, stopped by the end of a session in global routing's timing repair.
- 19:45 to 01:14: the same make again, which went on from the tree stage's database (``4_cts.odb``).
- 01:14 on: ``signoff run signoff/cluster.toml --record -j 10 --out build/signoff/cluster-record``, and beside it
  ``make crossing-report``, ``make floorplan-checks`` and ``make level-checks`` on the finished levels.
- 19:46 on: run w11, ``nice -n 19 make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2``.

Cluster c33
-----------

==================  =============  ====================================================================================
stage               time           result
==================  =============  ====================================================================================
clock tree          4 min 34 s     440 endpoints below the hold target on estimates; 834 hold buffers (c32 on e19:
                                   308 and 703)
global routing      12 min 45 s    0 overflow, 362,781 um; after repair setup +12.80 ps at a 10 ps margin, and 531
                                   endpoints below the hold target (worst -49.1 ps at ``u_dispatcher.skid_beat[28]``)
                                   mended with about 740 hold buffers
detailed routing    56 min 17 s    0 markers, 314,505 um
post-route repair   3 h 26 min     two full rounds and two final rounds; 0 markers, 314,163 um
setup ECO stage     58 min         two rounds of its own (below)
finishing steps     3 min          fill, final report, GDS merge
==================  =============  ====================================================================================

The global-routing repair's own table counts the hold buffers in two passes (706, then 38 it names in ``RSZ-0032``);
the instance count went from 25,883 to 26,738 across it.

The post-route repair (``5_route_repair.rpt``, the repair's own extraction):

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
setup WNS, slow                     +10.0 ps    +5.6 ps
setup TNS, slow                     0.0 ps      0.0 ps
worst hold slack, fast              +1.8 ps     +12.9 ps
worst hold slack, slow              +25.6 ps    +27.5 ps
data pins over 90 ps, slow          1,570       5
worst data transition, slow         171.6 ps    119.9 ps
clock pins over 90 ps, slow         19          0
data pins over 90 ps, fast          45          0
router markers                      0           0
instances disturbed                             1,677 (5.09% of 32,918)
==================================  ==========  ==========

Rounds: the first split 15 tree nets and added 1,190 buffers for 828 slew misses and 49 hold buffers, and routed
27,959 nets again (detailed route 66 minutes); the second added 192 buffers for 133 misses and routed 28,129 nets again
(64 minutes); the two final rounds found 44 and 11 misses and routed 933 and 148 nets again (33 and 24 minutes). Each
final round also made the drivers of two nets near (305.0, 60 to 64) um a BUFx12f, since no row lies half way along
them, and the transition repair of the next round put a new BUFx6f on the same nets: the open item of c31 in the README,
seen again. The stage ended with ``FLW-0973``, a repair target still missed after four rounds, and left five data pins
over 90 ps at SS, the worst at 119.9 ps against the base's limit of 120 ps.

The setup ECO stage (``flow/lib/route_eco.tcl``) then ran, since data pins stood over its 90 ps target. Its first
round found 5 slew misses, 2 setup endpoints below its 10 ps target and 1 hold endpoint, and routed 83 nets again
(detailed route 23 minutes); its second found 3 slew misses and 1 hold endpoint and routed 70 nets again. It ended
with ``FLW-0973`` too (``5_4_eco.rpt``):

==================================  ==========  ==========
figure (repair's own extraction)    before      after
==================================  ==========  ==========
setup WNS, slow                     +5.6 ps     +14.6 ps
worst hold slack, fast              +12.9 ps    +13.3 ps
worst hold slack, slow              +27.5 ps    +28.4 ps
data pins over 90 ps, slow          5           3
worst data transition, slow         119.9 ps    119.9 ps
clock pins over 90 ps               0           0
router markers                      0           0
instances disturbed                             11 (0.03% of 34,432)
==================================  ==========  ==========

The worst pin, at 119.9 ps against the base's limit of 120 ps, leaves the base's ``electrical`` check 0.1 ps on the
repair's extraction; the stepping's limit is 90 ps, which the stepping's ECO has to meet.

Checks of the finished levels
-----------------------------

``make crossing-report`` on c33 (the flow's extraction, one corner a session) passed:

.. code-block:: text

   cluster, func mode, slow corner
   max   clk      to axil_clk    582.0 ps  u_counters.wells_in[14]$_SDFF_PN0_/QN -> u_regs.s_axil_rdata[14]$_SDFF_PN0_/D
   max   axil_clk to clk         520.3 ps  u_regs.write_ready$_SDFF_PN0_/QN -> u_dispatcher.s_axis_well_tready$_SDFF_PN0_/D
   min   clk      to axil_clk     73.9 ps  u_counters.wells_out[3]$_SDFF_PN0_/QN -> u_regs.s_axil_rdata[3]$_SDFF_PN0_/D
   min   axil_clk to clk         105.3 ps  u_regs.active[124]$_SDFF_PN1_/QN -> u_dispatcher.pending_params[124]$_DFF_P_/D
   cluster, func mode, fast corner
   max   clk      to axil_clk    853.9 ps  u_counters.wells_in[31]$_SDFF_PN0_/QN -> u_regs.s_axil_rdata[31]$_SDFF_PN0_/D
   max   axil_clk to clk         813.3 ps  u_regs.write_ready$_SDFF_PN0_/QN -> u_dispatcher.s_axis_well_tready$_SDFF_PN0_/D
   min   clk      to axil_clk     33.6 ps  u_counters.wells_out[5]$_SDFF_PN0_/QN -> u_regs.s_axil_rdata[5]$_SDFF_PN0_/D
   min   axil_clk to clk          39.6 ps  u_regs.active[124]$_SDFF_PN1_/QN -> u_dispatcher.pending_params[124]$_DFF_P_/D
   PASS: axil_clk may arrive up to 33.6 ps after clk and 39.6 ps before it at SS and FF

The integration notes ("Clocks") give these figures, rounded down. ``make floorplan-checks`` passed on both finished
levels (the engine's utilization 72.4% against 69% +- 5). ``make level-checks`` (flat timing, the crossing report
again, the clock and threshold reports) was running at the end of the session.

The cluster's ``--record`` sign-off had passed 22 checks 19 minutes in (placement, size, grid, structure, design,
macros, parasitics, electrical, slack, crossings, corners, equiv, lvs, exceptions, constrained, clocks, sdc, bench,
power, rtl, ir, routing) when the session ended; drc, the gate-level runs, coverage, mutants, levels and record had
not ended, so it gave no verdict and wrote no rows. Its report files were not read for figures.

The routed cluster c33, with the engines drawn as outlines and M4 to M9 shown, is
``runs/pictures/cluster_routed_c33.png``.

Run w11
-------

Run w11 is the first whole make from an empty folder at the head of main's flow inputs (c3520b2). At the same thread
count its engine did not repeat w10's stages: its placement database equals w10's byte for byte, and its global
route report reads the same -42.88 ps, but its detailed routing differs (239 data pins over 90 ps before the post-route
repair against w10's 227). Its post-route repair ended at setup +2.9 ps on the repair's extraction (w10's e18: -0.7 ps),
hold at FF +13.0 ps, 783 instances disturbed (1.35%), in 2 hours 20 minutes. Its setup ECO stage split the one clock
pin over 85 ps and took setup to +8.0 ps, but left hold at FF at +4.2 ps on the repair's extraction after its two
rounds, under its own 10 ps target though above zero (65 cells added, 82 instances disturbed, 78 minutes). The
engine's GDS and views were written at 01:16, 5 hours 30 minutes after the start; the make had gone on to the
engine's sign-off and the cluster's synthesis at the end of the session.

What was not run
----------------

The cluster's stepping, the scan shift run on the finished levels and the release runs; the cluster's sign-off and
``make level-checks`` were stopped by the end of the session (above), since the session's work had to land. The session's end stops both makes; their
finished stage files stay in their folders, and each make goes on from them.
