Run w6 from an empty folder, and trials of repeaters, final repair rounds and a 40 um late hop
==============================================================================================

The stepping ECO's repeater rule
--------------------------------

Run w4 (an empty folder at 20caf49, runs/2026-12-25-run-w5.rst) ended its cluster stepping ECO with two data pins over
90 ps at SS, ``wire13946/A`` at 115.0 ps on ``net13945`` and ``wire13739/A`` at 108.8 ps on ``net10272``. Both nets
run from a BUFx12f in the spine down the channel between engines 4 and 5, 54.0 um and 44.7 um, and both were over the
limit on the base's wires. No round changed them: ``repair_design`` finds them under the limit on placement estimates,
and the ECO's rule for stubborn nets only upsizes a buffer driver, up to BUFx12f.

3df3836 adds a rule to ``eco/stepping.tcl``. It applies to a data pin that two extractions in a row find over the
limit, on a net whose driver cannot grow: a BUFx12f, or a logic cell, which the stepping keeps as it is. At the start
of the round, that net gets a repeater. The repeater is a BUFx12f of the driver's threshold voltage. It stands half
way from the driver to the centre of the net's pins over the limit, in the nearest row. It drives those pins and every
other load nearer its point than the driver (``eco/repeater.tcl``). Where a level upsizes stubborn drivers, a smaller
buffer is still left to that rule. Ports are only reported, whether they are over the limit or drive the net.

``tests/eco/run.sh`` (in ``make unit``) tries the plan on made-up positions, one of them w4's ``net13945``. The same
cases must fail on two wrong plans: one moves only the pins over the limit, and one puts the repeater at the pins
instead of half way. Both wrong plans fail, with 2 and 3 failed cases.

Trial on c29 (w4's folder)
--------------------------

The cluster's stepping ECO ran again on w4's c29, from 02:30 to 03:22 UTC. It used the working copy's
``eco/stepping.tcl``, which was then committed as 3df3836. It ran at 5 threads, where the make uses 8, beside run w6.

Its first session stopped with DRT-1231 on ``u_dispatcher.g_buffer[0].value[61]$_DFF_P_/SI`` in round 1, and the second
session ended the ECO. At 8 threads, w4's first ECO had not met DRT-1231. Round 2 put the two repeaters in:

- ``eco_repeater_0`` at (92.85, 130.95) um drives ``wire13946/A`` on ``net13945``;
- ``eco_repeater_1`` at (99.66, 130.95) um drives ``wire13739/A`` on ``net10272``.

Legalization moved them 0.84 um and 0.57 um. A third pin over the limit twice, ``hold14045/A`` on the port net
``s_axis_well_tdata[25]``, was only reported; that round's transition repair mended it. After round 2's extraction
no data net was over the limit, and round 3 did not run.

================================================  ==========  ==========
``6_0_eco.rpt`` of c29's stepping (trial)          before      after
================================================  ==========  ==========
data pins over 90 ps, SS                           4           0
worst data transition, SS                          115.6 ps    within 90
data pins over 90 ps, FF                           2           0
worst hold slack, FF (10 ps uncertainty)           +7.1 ps     +8.1 ps
setup WNS, SS                                      +39.5 ps    +40.4 ps
instances added / resized / moved                              60 / 1 / 1
instances disturbed                                            61 (0.18% of 33,385, taps and fillers in)
================================================  ==========  ==========

ORFS's report and GDS steps followed, by hand, as ``eco/Makefile`` calls them. Then came the sign-off command with w4's
engine stepping s8, and the cluster's own stepping checks:

- ``signoff/cluster_stepping.toml``: **SIGNOFF PASS cluster_stepping: 30 passed; not applicable: lock, antenna,
  rebuilt, faults**.

  - Setup +46.07 ps at SS; hold +8.08 ps at FF and +25.52 ps at SS, with 10 ps of uncertainty.
  - Worst pin ``_23200_/B`` 82.6 ps at SS against 90 ps.
  - ``frozen`` found 0 changes.
  - IR drop 0.52%, 0 DRC.
- ``make eco-disturbed`` and ``eco-buffers``: 61 of 27,213 instances (0.22%; 3% allows 816), all buffers (60 added, 1
  resized).
- Hold buffers: 1.96% of cell area (30 delay cells, 1,011 buffers named ``hold*``).
- SLVT: 7.3%.
- ``make eco-transition``: every one of the 84,144 data pins is within 90 ps at SS and FF.
- ``make eco-flat-timing`` with s8: func setup +9.7 ps at SS, hold +17.0 ps at SS and +7.7 ps at FF; shift hold
  +7.7 ps at FF.

So the rule closes the two nets that stopped w4's stepping. The trial was not one make run: its base came from w4's
make at 20caf49, and the ECO, report, GDS and checks were run by hand at the ECO script of 3df3836.

w6: make -k signoff from an empty folder
----------------------------------------

An empty clone of 12aaeaa started ``make -k -j2 signoff NUM_CORES=10 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2`` at
02:10 UTC. Its checkout was moved to 3df3836 at 02:44, during the engine's post-route repair, and to a091c6c at 04:09.
Those commits change only ``eco/``, ``tests/``, the unit target of the top ``Makefile`` and the README. Every base stage
therefore ran on the inputs of 20caf49, and both stepping ECOs ran on the repeater rule. The trials below (ft, ht) ran
beside it. Here the engine is e15, its stepping s9 and the cluster c30.

Engine
~~~~~~

- e15's GDS was written at 03:11. Synthesis to global routing matched w4's e14 (same netlist apart from paths, same
  cell counts, same global-routing use of 29.94%). Detailed routing did not: 223,563 um of wire against 223,556 um.
  The post-route repair then disturbed 502 instances against e14's 479, and the DEF has 94,039 components against
  94,037. So at 10 threads, results part in the detailed router.
- ``signoff/engine.toml``: **SIGNOFF PASS engine: 28 passed**.

  - Setup +9.26 ps at SS, hold +11.76 ps at FF.
  - Clock slew 28.7 ps at TT, port registers within 11.6 ps of the mean.
  - IR drop 0.58% (4.04 mV), 0 DRC.
- Stepping s9: the ECO changed no instance (0 of 45,508 in its report), as in every earlier engine stepping.

Cluster c30
~~~~~~~~~~~

Detailed routing ended at 03:55. The post-route repair took 81 minutes, in two rounds with a full reroute each
(``5_route_repair.rpt``):

=========================================  ==========  ==========
``5_route_repair.rpt`` of c30               before      after
=========================================  ==========  ==========
data pins over 90 ps, SS                    1,595       8
worst data transition, SS                   181.2 ps    366.7 ps
clock pins over 90 ps, SS                   32          0
worst hold slack, FF                        -22.6 ps    +11.2 ps
setup WNS, SS                               +22.0 ps    +8.4 ps
instances disturbed                                     1,818 (5.49% of 33,120)
=========================================  ==========  ==========

``signoff/cluster.toml`` with e15's views: **SIGNOFF FAIL cluster: 26 passed; failed: clocks, electrical, record**.

- ``electrical``: 2 pins over 120 ps at every corner:

  - ``wire9797/A`` at 366.7 ps at SS, on ``net15996`` from ``wire15998`` (BUFx8 at (115.02, 150.66) um) to
    (64.21, 138.78) um. Its SPEF holds 44.5 fF and 6.3 kohm of wire for pins 63 um apart.
  - ``wire16505/A`` at 258.6 ps at SS, on ``net8426`` from ``place8428`` (made BUFx12f in round 2, at
    (77.27, 133.11) um) to (112.64, 132.84) um.

  Both nets run in the spine west of the channel between engines 4 and 5, where c29's two stepping nets ran. The
  second round's full reroute left them so, and no round followed.
- ``clocks``: port skew at SS, 81.0 ps against 58.8 ps, at ``u_dispatcher.skid_beat[34]$_DFFE_PP_/CLK``. 44 of
  276 port registers are over (41 at TT). The clock report adds that the registers' arrivals spread over 113.4 ps
  (637.3 to 750.7 ps).
- ``record``: setup +8.45 ps against the recorded +48.0 ps (within 23.5 ps), cell area 3,962.8 um2 against 3,858.8
  (within 77.2), and wire length 312,214 um against 303,290 um (within 6,070).
- The other checks pass: ``slack`` (hold +11.22 ps at FF, +31.80 ps at SS), 0 DRC, LVS, IR drop 0.52%.

The worst setup path is again the one from ``u_reset_tree.spine_rst_n`` to the enable of the dispatcher's capture
clock gate, as on c27 and c28.

The own checks that ran in the make:

- four-state runs pass;
- scan shift passes through all 18 chains (4,306 spine and 6,547 engine scan flops on chains);
- flat timing passes: func setup +8.0 ps at SS, hold +10.6 ps at FF;
- the cluster's clock report fails on the same 44 port registers.

Stepping of w6
~~~~~~~~~~~~~~

The make went on to both stepping ECOs, which ran on 3df3836's rule. The engine's s9 changed no instance.
``signoff/engine_stepping.toml`` gave **SIGNOFF PASS engine_stepping: 29 passed**, with hold +6.76 ps at FF and
+12.84 ps at SS, both with 10 ps of uncertainty.

The cluster's ECO on c30 ran in one session from 05:37 to 06:42 UTC, in three rounds.

- Round 1 left 6 of the 7 nets over 90 ps.
- Round 2 used both stubborn-net rules:
  - repeaters on ``net8426`` (``wire16505/A``) and on ``u_dispatcher.beat[40]``, whose driver is an INVx5;
  - BUFx12f drivers for ``wire9797/A`` (from a BUFx8) and ``wire17109/A`` (from a BUFx3).

  Rerouting ``net15996`` behind its larger driver took ``wire9797/A`` from 366.7 ps to within the limit.
- Round 3's transition repair mended the last 2 nets. Its 4 new buffers moved 32 to 42 um in legalization.

=================================================  ==========  ==========
``6_0_eco.rpt`` of c30's stepping                   before      after
=================================================  ==========  ==========
data pins over 90 ps, SS                            8           0
worst data transition, SS                           366.7 ps    within 90
worst hold slack, FF (10 ps uncertainty)            +6.2 ps     +8.0 ps
setup WNS, SS                                       +8.4 ps     +15.7 ps
instances added / resized                                       80 / 2
instances disturbed                                             82 (0.24% of 34,757, taps and fillers in)
=================================================  ==========  ==========

``signoff/cluster_stepping.toml`` on it with s9's views: **SIGNOFF FAIL cluster_stepping: 28 passed; failed:
clocks, record**.

- ``electrical`` passes: every pin is within 90 ps, the worst ``wire16745/A`` at 89.1 ps at SS.
- ``slack`` passes: setup +14.85 ps at SS; hold +8.01 ps at FF and +30.51 ps at SS, with 10 ps of uncertainty.
- ``frozen`` passes with 0 changes, and there are 0 DRC.
- ``clocks`` fails on the base's port skew, which the frozen tree keeps: 82.4 ps at SS, 67.9 ps at TT and 59.4 ps at
  FF, against 58.8 ps.
- ``record`` fails on cell area, setup and wire length, as the base does.

The own stepping checks (``make eco-checks``, 07:34) all pass:

- instances disturbed: engine 0, cluster 82 (0.29% of the base's instances; 3% allows 857);
- only buffers and delay cells were touched;
- hold buffers: 1.87% of the engine's cell area and 4.06% of the cluster's (2,178 buffers named ``hold*`` and 34
  delay cells; c28's stepping: 2.10%);
- SLVT: 11.0% and 7.3%;
- every data pin within 90 ps at SS and FF at both levels;
- flat timing of the stepping with s9: func setup +7.2 ps at SS, hold +5.6 ps at FF; shift hold +5.8 ps at FF, all with
  10 ps of uncertainty.

The make ended at 07:34 with exit status 2, from the cluster's two failed sign-offs and its failed clock report.

The late west end and the clock split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The post-route repair's clock split (``FLW-0992``) gives a tree-buffer input over 85 ps at SS a buffer of its own,
half way from its driver. In c30 the split put ``clock_split_16`` on the input of ``clock_late_3``, which hangs on
``clock_late_2``:

- ``clock_late_2`` and ``clock_late_3`` are both BUFx12f, 48 um apart along the spine;
- the hop belongs to the feed that ``clock_late_branches`` builds for the late leaves at the spine's west end, where
  the dispatcher stands.

The three latest cluster runs line up with that split:

===  ======================================================  ===================  ======================
run  late-chain inputs split after routing                   port registers (SS)  reset-to-gate setup
===  ======================================================  ===================  ======================
c28  ``clock_late_3``, ``clock_late_29``, ``clock_late_31``  51.6 ps              +24.74 ps
c29  none                                                    37.1 ps              +47.52 ps (other path)
c30  ``clock_late_3``                                        81.0 ps              +8.45 ps
===  ======================================================  ===================  ======================

The split is not the whole story. The clock report of c30's unrepaired routing (``5_2_route.odb``, extracted
the repair stage's way) already has the dispatcher's port registers up to 68.3 ps from the mean, with 41 over. The
split then took them to 81.0 ps. The feed itself ran late: its timing assumes 32 ps for a 40 um hop, but
``CTS_LATE_HOP`` allowed 50 um. The setup drop from c27 to c28, which the last record left untraced, goes with that
late west end. c94dfb1 sets the hop to 40 um (trial ht, below).

Trial ft: final rounds on c30
-----------------------------

c30 shows that the post-route repair ends with its second full reroute, with no look at what that reroute left.
72895f1 adds up to ``ROUTE_REPAIR_FINAL_ROUNDS`` final rounds (the cluster sets 2). Each runs only while a target is
missed, and rerouting only what it touched. In each, every data net over the limit on the extracted wires is mended
at once:

- a load over the limit gets a repeater (the ECO's rule, moved to ``route_repair_insert_repeater``);
- the output of a buffer under BUFx12f over the limit makes that buffer a BUFx12f.

Trial ft copied w6's cluster results into a clone of 72895f1. It ran ``route_repair_run`` with no full round and the
two final rounds on c30's repaired database, at 5 threads, from 05:30 to 06:35 UTC. The script is
``runs/trials/final_rounds_try.tcl``. The first session stopped with DRT-1231 on
``u_link_1.u_call_stage.out_data[16]$_DFFE_PP_/SE``, and the second ended the stage.

- Round 1 put 7 repeaters in, on ``net15996`` (``wire9797/A``), ``net8426`` (``wire16505/A``), four other spine and
  channel nets, and one net of a logic driver (``_17188_``, OA211x2).
- Round 2 put 3 more in.

=========================================  ==========  ==========
``5_route_repair_final.rpt`` (trial ft)     before      after
=========================================  ==========  ==========
data pins over 90 ps, SS                    8           2
worst data transition, SS                   366.7 ps    108.2 ps
worst data transition, FF                   348.6 ps    93.4 ps
worst hold slack, FF                        +11.2 ps    +13.0 ps
setup WNS, SS                               +8.4 ps     +6.9 ps
instances added                                         84 (0.24% of 34,757, fillers in)
router markers                                          0
=========================================  ==========  ==========

``signoff/cluster.toml`` on ft's database with e15's views (06:36 to 07:14): **SIGNOFF FAIL cluster: 27 passed;
failed: clocks, record**. ``electrical`` passes, with the worst pin ``repeater_7/A`` at 108.2 ps at SS against 120 ps.
``clocks`` fails on c30's unchanged tree (port registers up to 82.4 ps from the mean at SS). ``record`` fails on setup
(+6.94 ps), cell area (3,972.1 um2) and wire length (311,770 um). The final rounds thus mend what they aim at, and
nothing else; 0 DRC.

The pin left at 108.2 ps is ``repeater_7/A``. Round 2 put that repeater beside the load of ``net17007``, which
runs 116 um over engine 2 from ``wire17009`` (BUFx6f at (247.05, 62.91) um) to ``repeater_4`` (at (362.99, 63.18)
um). The half way point lies over the engine, and its nearest row is in the channel beside the load, so the repeater
split nothing. d623d40 therefore puts a repeater in only where a row lies within a quarter of the driver's distance to
the pins from the half way point. Otherwise, in a final round, it makes a buffer driver a BUFx12f. A run of
``route_repair_mend_over`` alone on ft's database (``runs/trials/mend_smoke.tcl``, no routing) found
``repeater_7/A`` at 108.2 ps and ``repeater_5/A`` at 94.2 ps at SS. It declined both repeaters (``FLW-0908``) and made
``wire17009`` a BUFx12f. The ECO's rule declines the same way.

Trial ht: late-branch hop of 40 um on c30's placement
-----------------------------------------------------

A clone of 72895f1 with ``CTS_LATE_HOP = 40`` took w6's cluster results up to placement and ran ORFS's tree, global
routing and routing at 6 threads from 05:57 UTC. Placement was redone first, since the ORFS make judged its inputs by
date; the cell counts after it are c30's. The tree's own messages differ:

- c30 (50 um): the first late group of 33 leaves, up to 79.6 ps late, was fed from ``clknet_1_0_0_clk_regs`` at
  510.8 ps. The tree then got 21 buffers at early leaves and 44 for late leaves.
- ht (40 um): that group was fed from the root ``clk_regs`` at 457.5 ps. The tree got 61 buffers at early leaves and
  98 for late leaves, and no leaf was left more than 25 ps late.

===============================================  ==========  ==========
global routing (``5_1_grt.json``)                c30         ht
===============================================  ==========  ==========
hold buffers after repair                        339         61
hold WNS                                         -0.04 ps    +10.02 ps
setup WNS                                        +16.12 ps   +13.53 ps
clock skew reported (engines' pins in)           424.6 ps    343.6 ps
overflow                                         0           0
M7 use                                           1.35%       1.19%
===============================================  ==========  ==========

After detailed routing (07:05 UTC), the split's list of clock pins over 85 ps at SS held no pin of the late feed: 20
splits, all on leaf buffers, channel buffers and one register. The clock report on ht's unrepaired routing
(``5_2_route.odb`` with the repair stage's extraction, SS) compares with c30's at the same stage:

=============================================  ===================  ===================
``5_2_route.odb``, SS, clock ``clk``           c30 (50 um)          ht (40 um)
=============================================  ===================  ===================
port registers, worst from the mean            68.3 ps, 41 over     17.5 ps, 0 over
registers' spread                              111.8 ps             114.4 ps
clock-pin slew, worst                          73.3 ps              72.7 ps
=============================================  ===================  ===================

c94dfb1 sets the 40 um hop on this evidence. The trial's post-route repair was still running when this record was
written, so ht has no sign-off figures.
