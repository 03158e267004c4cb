Cluster stepping ECO on c19, second attempt
===========================================

We ran ``make eco-cluster ECO_THREADS=10`` at c0d126b in the folder of the whole run (runs/2026-12-24-whole-run.rst),
on a copy of c19's finished database and with s3's views of the engine. The ECO (eco/stepping.tcl) reads the
extracted wires before its SDC, repairs in round 1 as the first attempt did, and from round 2 repairs only the nets
that the last extraction found over 90 ps, to 72 ps. ``ECO_ROUNDS`` is 3 and setup is repaired to 10 ps on estimates.

What c19 left under the stepping's constraints
----------------------------------------------

The ECO's first extraction read 18 data nets over 90 ps at SS (worst 122.2 ps), setup +25.8 ps at SS, and hold at FF
short of the 10 ps uncertainty plus the ECO's 5 ps margin. Of the 15 worst nets, 13 are input port nets of the well
stream and AXI4-Lite with 10.5 to 13.8 fF of wire over pin spans of 38 to 61 um::

    122.2 ps  wire15911/A  net s_axis_well_tdata[54], wire 13.8 fF, pins span 58.6 um
    111.3 ps  wire15961/A  net s_axil_awaddr[3], wire 12.8 fF, pins span 61.2 um
    109.2 ps  wire15905/A  net s_axis_well_tdata[58], wire 12.7 fF, pins span 60.0 um

What the ECO did
----------------

Round 1 added 180 buffers on 126 nets and 17 hold buffers (69 endpoints under the margin at FF), swapped the
threshold flavour of 13 buffers for 5 setup endpoints under 10 ps, and rerouted 2,250 nets (1,910 of them beside a
changed cell). Legalization moved the added cells 9.68 um on average and up to 45.9 um, and the next extraction read setup at
-27.3 ps with 10 nets still over 90 ps, the worst 143.1 ps on the port net of ``s_axis_well_tdata[50]`` (16.2 fF over
57.8 um). Round 2 worked on those 10 nets alone (27,589 nets held) and added 28 buffers, which legalization moved
36.8 um on average and up to 57.4 um, and it resized 67 buffers (28 upsized, 39 swapped) for 11 setup endpoints.

Round 3 added 29 buffers on the same 10 nets, which legalization moved 28.6 um on average, and resized 174 buffers
(130 upsized) and added two for 13 setup endpoints, without clearing them (RSZ-0062). The stage took 3,471 s on 10
threads.

=======================================  ==========  ==========
``6_0_eco.rpt`` (stepping constraints)    before      after
=======================================  ==========  ==========
data pins over 90 ps, SS                 40          18
data nets over 90 ps, SS                 18          10
worst data transition, SS                122.2 ps    141.9 ps
data pins over 90 ps, FF                 0           1 (123.3 ps)
worst hold slack, SS                     -1.4 ps     +27.9 ps
worst hold slack, FF                     -18.9 ps    +8.1 ps
setup WNS, SS                            +25.8 ps    -53.0 ps
setup TNS, SS                                        -188.7 ps
router markers                                       0
instances disturbed                                  309 (0.92% of 33,600): 257 added, 43 resized, 9 swapped, 30 moved
=======================================  ==========  ==========

Hold now meets the 10 ps uncertainty with the ECO's margin at both corners, read against the same reference register
as sign-off. Transitions and setup are missed (FLW-0973).

Sign-off and own checks
-----------------------

``signoff run signoff/cluster_stepping.toml`` (28 minutes on 9 threads, by hand with the make's ``-D`` arguments)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 45 pins over; worst wire16322/A 0.1419 ns (at most 0.09), s_axis_well_tdata[50] 0.1392 ns
            fail slew/func/FF: 2 pins over; worst wire16306/A 0.1233 ns (at most 0.09), clkbuf_leaf_105_clk_regs_1/A 0.09053 ns
    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.048987 ns (at least 0), s_axis_well_tdata[59] to u_dispatcher.beat[59]$_DFFE_PP_/D;
            6 of 9216 endpoints miss, by 0.1648 ns in all
    SIGNOFF FAIL cluster_stepping (not signed off): 27 passed; failed: slack, electrical, record

Hold in sign-off is +8.08 ps under the 10 ps uncertainty; ``frozen``, drc, LVS, ``levels`` and ``clocks`` pass. Sign-off
counts 45 pins at SS against the own check's 10, because it holds port pins and a clock pin to the 90 ps as well.

``make eco-checks``: engine all pass (0 disturbed, hold buffers 1.87%, SLVT 10.9%, every data pin within 90 ps).
Cluster: 309 of 27,420 instances disturbed (1.13%, at most 822), buffers and delay cells only, hold buffers 2.66% of
cell area, SLVT 7.9% pass; transition fails (10 pins over 90 ps at SS, worst 141.9 ps, 1 at FF, 123.3 ps); flat timing
fails in func at SS (setup -54.5 ps on 7 endpoints) and passes in func at FF (hold +7.7 ps) and in shift at both.

Cause
-----

The west pins sit on M6 over the middle 120 um of the edge, over engines 0 and 4 (flow/cluster/pins.tcl), and the
nearest rows are in the spine between them, up to 60 um away. Repair puts a buffer part way along such a net, where
there are no rows, and legalization moves it back into the spine, next to the first load. The net keeps its length,
and the path gains a buffer's delay, which cost the well stream's port paths their setup. No buffer can shorten these
nets, and the ECO may not move pins, so the port nets' transitions are a matter of the base's pin plan. On c19 the
206 west pins are spread evenly from 59.8 um below to 59.8 um above the middle of the edge, while the spine runs from
130.3 to 139.7 um (engines 0 and 4 end at 114.4 um). M6 has 1,875 tracks at 0.064 um in that span, about 625 of them
within 20 um of the middle, fewer the strap keep-outs, so the pins can be drawn in to about 20 um either side of the
spine and their nets cut to a third. That is a change to the base's floorplan, for the next whole run.

Trial of a narrower pin span (pins20)
-------------------------------------

``CLUSTER_PIN_SPAN`` (flow/cluster/config.mk, default 60 um as before) sets how far either side of the middle of the
edge the pins are spread. We took the cluster with e10's views from synthesis to global routing at 20 um, on 4 threads
beside the ECO, from the working checkout with the change that c50e772 commits:

======================================  ====================  ====================
figure                                   c19 (60 um)           pins20 (20 um)
======================================  ====================  ====================
west input nets, pin span at placement   mean 36.3 um, 66      mean 13.1 um, none
                                         over 40 um, largest   over 40 um, largest
                                         62.2 um               25.7 um
placement HPWL                           282,091 um            275,704 um
global routing overflow                  0 (9.18% used)        0 (9.28% used)
hold repair after global routing         from -35.3 ps to      from -103.0 ps, still
                                         +10.1 ps              -73.1 ps at its 250th
                                                               iteration
======================================  ====================  ====================

The span cuts the port nets to a third and routes without overflow, but hold repair after global routing stopped
improving at -73.1 ps, and we stopped the trial after 250 iterations. The endpoint,
``u_link_0.u_well_south.out_data[40]/SI``, takes engine 4's ``scan_out[1]``: in pins20 that spine flop hangs on a late
leaf (``clock_late_*``, 720.7 ps at SS by placement estimates) while engine 4's clock pin is reached at 417.7 ps, so the
engine's clock-to-output (304.4 ps at SS, less at FF and with the flow's 15% off the early arcs) is all that holds the
path. By the tree's own estimates the path holds +13.2 ps at SS. Which links the tree puts on late leaves follows from
placement, and why hold repair could not add delay there was not found before the trial was stopped. The span stays at
60 um until a run shows both.
