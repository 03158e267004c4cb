Cluster stepping ECO on c20, fourth attempt (c20b)
==================================================

The fourth attempt runs the ECO of the third (eco/stepping.tcl at c0d126b, three rounds, later rounds only on the nets
still over 90 ps) on the same base, c20, with one change in route_repair.tcl (531d995): a detailed route that stops
with DRT-1231 ends the stage with FLW-0998, and the stage runs again in a new openroad session, where the nets that
DRT-1231 named lose their wires before the first pass.

Cause of the third attempt's stall
----------------------------------

The third attempt's log shows what its record first left out (runs/2026-12-25-stepping-cluster-c20.rst, corrected):
the first reroute of round 1 did not end at 6,592 markers, it stopped there, with DRT-1231 on
``u_link_0.u_well_south.skid_data[30]$_DFFE_PP_/SE`` at 80% of its first pass. The stage then took the wire of that
pin's net (``net8821``) and called ``detailed_route`` again in the same session. That route started from the 6,592
markers of the one that had stopped, fell to 6,592 again and held there; its last iterations took no time at all, and
the marker report names nets all over the spine. The router keeps its own copy of the design between calls in one
session, and what it held when DRT-1231 stopped it is never written back to the database, so every later pass of that
session starts from a state that the database does not have. The retry in the same session had been written for a
DRT-1231 stop on the engine (the comment in route_repair.tcl); why it served there was not looked into.

What ran
--------

``scratch`` script in the whole-run folder at 531d995, with the commands of the ``eco_stage`` recipe of eco/Makefile
(copy of c20's 6_final.odb, ``run RUN_SCRIPT=eco/stepping.tcl`` with ``ROUTE_REPAIR_REROUTE=touched``, ECO_SLEW 90,
ECO_HOLD_MARGIN 5, ECO_ROUNDS 3, 5 threads), then ``do-6_report do-gds``, by hand so that make's stage digests would not
redo c20 for the changed route_repair.tcl. The engine's stepping views were s4's. It ran beside c22, c23 and the whole
run w2, so its times are long.

- Attempt 1 (07:57 UTC): round 1 repaired as the third attempt did, and its reroute of the 2,346 touched nets stopped
  with DRT-1231 on the same pin at the same point (80% of the first pass, 6,592 markers), since the stage repeats
  exactly at a fixed thread count. The stage wrote ``net8821`` to ``route_repair_no_access.txt`` and stopped (FLW-0998).
- Attempt 2 (08:14 UTC): the same repair, then the reroute with ``net8821`` unrouted from the start (FLW-0997). The
  first pass ended at 8,355 markers and the route at 0. Rounds 2 and 3 rerouted 50 and 8 nets, each to 0 markers.
  The stage ended at 10:17 UTC (7,831 s, the second attempt alone), the GDS at 10:28.

Figures
-------

==========================================  ==========  ==========
``6_0_eco.rpt``                              before      after
==========================================  ==========  ==========
data pins over 90 ps, SS                     33          0
worst data transition, SS                    127.5 ps    within 90
data pins over 90 ps, FF                     1           0
worst hold slack, FF (10 ps uncertainty)     -1.4 ps     +8.0 ps
worst hold slack, SS                         +23.8 ps    +23.8 ps
setup WNS, SS                                +47.0 ps    +46.3 ps
router markers                               0           0
instances added / resized / moved                        160 / 4 / 1
instances disturbed                                      164 (0.49% of 33,225)
==========================================  ==========  ==========

Round 1 repaired to 81 ps and left 6 data nets over 90 ps at SS, among them ``place6858/A`` (116.0 ps, from 127.5);
round 2 (72 ps, on those 6 nets alone) and round 3 (63 ps) ended with none.

``signoff run signoff/cluster_stepping.toml --only slack,electrical,clocks,frozen`` (4 threads, by hand with the make's
``-D`` arguments, out of build/signoff/cluster_stepping-timing):

- ``frozen`` passes (6 items: logic, pins, pin order, outline and clock tree against c20's final database).
- ``slack`` passes all 30 timing items: setup +45.49 ps at SS, hold +8.05 ps at FF with the stepping's 10 ps hold
  uncertainty. It fails only on the stale pending row of c19's miss (``cluster_stepping:slack``).
- ``electrical`` fails on clock-tree pins alone: 23 pins over 90 ps at SS (worst ``clkbuf_leaf_102_clk_regs/A``,
  104.4 ps) and 3 at TT (90.8 ps). No data pin is over 90 ps. The stepping's SDC holds data nets to 90 ps with
  ``set_max_transition -data_path 90 [all_clocks]``, and the timer gives a propagated clock's tree pins the data-path
  limit too (only an ideal clock's pins take the clock-path limit), so the tree that the ECO may not touch is held to
  90 ps as well. In the base it is held to 120 ps, and the base's clock split acts only above 108 ps at SS.
- ``clocks`` fails as in c20's base: 68.3 ps at TT on the three late registers of ``clknet_leaf_173_clk_regs``, which
  the base's split mends since c035748 (runs/2026-12-25-cluster-c22-c23.rst).

The stepping's own checks, by hand in the whole-run folder (``make eco-disturbed eco-buffers eco-hold-buffers
eco-vt-share eco-transition LEVEL=cluster`` and ``make eco-flat-timing``, 2 threads), all pass:

- disturbed: 164 of 27,053 instances (0.61%, 3% allows 811): 160 added, 4 resized, none swapped, moved or removed;
- only buffers and delay cells off the clock tree were touched;
- hold buffers 2.01% of the cell area (58 delay cells and 1,008 buffers named ``hold*``, 77.6 um2 of 3,853.8 um2);
- SLVT 7.2% of the cells;
- every data pin within 90 ps at SS and at FF (``scripts/data_transition.tcl`` on a new extraction);
- flat timing with s4's engines: func setup +9.8 ps at SS and hold +7.7 ps at FF, shift hold +7.7 ps at FF, all with
  the stepping's 10 ps hold uncertainty.

Result
------

The ECO itself met every stepping target that it may act on, on the c20 base: no data pin over 90 ps at SS or FF,
hold +8.05 ps at 10 ps uncertainty, setup +45.49 ps, 0.49% of instances disturbed. The stepping cannot pass sign-off on
c20, since the frozen tree has 23 input pins between 90 and 104.4 ps at SS and the three late registers. The tree's
inputs must come under 90 ps at SS in the base: the base's clock split target of 108 ps (90% of 120 ps) has to fall
to about 85 ps, or the tree's branches need a lower target at the tree stage (``CTS_BRANCH_SLEW``). Neither was run.
The whole stepping sign-off was not run on this attempt.
