Cluster c20 with engine e11: pins within 30 um, repair on extracted wires
==========================================================================

What ran
--------

``make -k -j2 signoff NUM_CORES=12 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2`` in the folder of the whole run of
bc467eb (runs/2026-12-24-whole-run.rst), pulled to each commit below. It is not a build from an empty folder: make
redid only the stages whose inputs changed.

- **Engine e11** (91cd522): the post-route repair now reads the committed SDC after each extraction (route_repair.tcl),
  so the engine was redone from its repair. Its repair report is figure for figure e10's (117 to 0 data pins over 90 ps
  at SS, hold at FF 3.8 to 12.7 ps, setup 10.0 to 5.5 ps, 479 instances disturbed), and the sign-off command gives
  SIGNOFF PASS on ``signoff/engine.toml`` (28 checks, setup +5.54 ps, hold +12.73 ps), by hand into build/signoff/engine
  after the make's own run stopped on a folder lock left by a run we had stopped. The engine's stepping ECO on e11
  changed no instance (s4, as s3); by hand, s4 gives SIGNOFF PASS on ``signoff/engine_stepping.toml`` (29 checks,
  hold +7.73 ps at 10 ps uncertainty), passes every own stepping check (0 disturbed, buffers only, hold buffers 1.87%,
  SLVT 10.9%, every data pin within 90 ps at SS and FF), and its views build (``scripts/write_views.sh engine stepping``).
- The first make stopped on a stage digest: c50e772 had put the cluster's pin span among the floorplan settings of
  both levels, which redid the engine's floorplan. Its results were byte-identical to e10's (2_floorplan.odb compared
  with cmp), so we put back their dates and the old digest by hand, and 7707439 lists the span for the cluster alone.
- **Cluster c20** (8cd773d, then 89b8149): the west pins within 30 um of the edge's middle (runs/2026-12-25-cluster-pin-span.rst),
  redone from the floorplan. Its repair stage stopped at its first clock split (``::env(CTS_BUF_LIST)`` is cleared by
  ORFS before the filler stage); 89b8149 takes the split buffer from the clock net's own driver. Because route_repair.tcl
  is an input of the cluster's global placement too, make then redid that stage; the new 3_3_place_gp.odb had the same
  SHA-1 as the one before (df0254a39e7b7029d268...), so we gave it back its date and make went on from the repair.
- Stage times on 12 threads beside other runs: floorplan 16 s, global placement 1 min 28 s, tree 3 min 16 s, global
  routing 7 min 59 s, detailed routing 33 min 32 s, repair 35 min 25 s (one round, full reroute of 27,081 nets).

Flow figures
------------

Hold after global routing started at -29.6 ps (TNS -1,070.7 ps) and was repaired to +10.1 ps with 250 buffers; no
setup endpoint was under its 10 ps margin, and global routing ended without overflow (9.02% of resources).

=========================================  ==========  ==========
``5_route_repair.rpt`` (one round)          before      after
=========================================  ==========  ==========
data pins over 90 ps, SS                    1,778       33
data nets over 90 ps, SS                    394         16
worst data transition, SS                   215.1 ps    127.5 ps
clock pins over 90 ps, SS                   27          23
worst hold slack, FF                        -0.8 ps     +3.6 ps
worst hold slack, SS                        +6.2 ps     +28.8 ps
setup WNS, SS                               +49.2 ps    +47.0 ps
instances added / resized / moved                       1,378 / 153 / 89
=========================================  ==========  ==========

Ten clock pins over 108 ps got a tree buffer of their own (clock_split_0 to 9). No west port net is among the pins over
90 ps any more: the worst port pin, ``s_axis_well_tdata[58]``, reads 90.8 ps. The worst pin is ``place6858/A``
(127.5 ps), the input of a placement buffer; the others over 100 ps are the D pins of ``u_dispatcher.g_buffer[*].value[35]``
(112.5 ps) and ``_19329_/B2`` (103.6 ps) (scratch STA on 6_final.odb with the repair's SPEF).

Sign-off of c20
---------------

See the summary at the end of this record.

Own checks on c20 with e11 (run by hand after the make was stopped for the ECO, except flat timing and scan shift):

- flat timing: PASS in func and shift at SS and FF; func setup +9.8 ps at SS, hold +3.6 ps at FF, +22.2 ps at SS.
- scan shift: PASS, 18 chains intact, 4,306 spine and 6,547 engine scan flops, 13,520 shift cycles.
- floorplan check: all targets met on both levels.
- clock report: engine PASS at SS, FF and TT (clock-pin slew 35.4 ps at SS); cluster FAIL at TT, clock-pin slew
  68.7 ps at ``u_link_1.u_well_south.skid_data[44]/CLK`` against 60 ps (76.3 ps at SS, 65.7 ps at FF). Port registers
  within 28.7 ps of the mean (limit 58.8 ps).
- SLVT share: engine 10.9%, cluster 7.3%.
- four-state runs: PASS at both levels.

Cause of the clock miss
-----------------------

``clknet_leaf_173_clk_regs`` (driver at 240, 124 um) has 17 loads within 6 um of its driver and three,
``u_link_1.u_well_south.out_valid``, ``skid_data[44]`` and ``skid_data[53]``, at 210 to 212, 133 to 134 um, 30 um away;
those three are the pins over 60 ps at TT. The repair splits only clock pins over ``ROUTE_REPAIR_CLOCK_SLEW``, which was
108 ps at SS, while the binding limit is 60 ps at TT. 388275d and 5fd6c34 set the target to 65 ps at SS (the clock
report reads 1.11 times the TT figure at SS) and give the cluster two repair rounds (fa084ac) for ``place6858/A``.

Trial c21b: clock split at 65 ps on c20's routing
-------------------------------------------------

To test the lower target before a whole run, we ran ORFS's ``finish`` target from c20's 5_2_route.odb in a copy of the
whole-run folder at 5fd6c34, with ``ROUTE_REPAIR_ROUNDS=1`` on the command line (the flow's own make was not used there,
since its stage digests name absolute paths and would have redone every stage). A first try with two rounds (c21) was
stopped in its first round for lack of time.

=========================================  ==========  ==========
``5_route_repair.rpt``, c21b (one round)    c20         c21b
=========================================  ==========  ==========
clock pins split                            10          58
data pins over 90 ps, SS                    33          101
worst data transition, SS                   127.5 ps    362.4 ps
clock pins over 90 ps, SS                   23          3
worst hold slack, FF                        +3.6 ps     -49.9 ps
setup WNS, SS                               +47.0 ps    +37.7 ps
stage time                                  35 min      56 min
=========================================  ==========  ==========

The trial is not a fair test of the target: the sign-off command's ``structure`` check on c21b found
``clock_split_1.A`` undriven and two drivers on ``clock_split_net_27``, because the split took
``clkbuf_4_12__f_clk_regs/Y``, an output pin, as a clock pin to split, and it could not find the three registers that
it was meant for (``...skid_data[44]$_DFFE_PP_/CLK`` is no database name: FLW-0991). The undriven clock net explains
the hold and transition figures. The split now looks pins up through the timer and splits inputs only (a check of the
lookup on c20's database found all three kinds of pin); 65 ps has not been tried again, and the target stays at 108 ps
(d56f88b). c21b was not judged further by the sign-off command within the session.
