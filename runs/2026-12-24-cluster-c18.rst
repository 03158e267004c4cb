Cluster c18: planned scan repeaters and port buffers at the edge; c18f: clock split
===================================================================================

Run c18 rebuilt the cluster at fb67b51 (route repair at 58fc7b5) from c17's synthesized and floorplanned databases,
whose inputs had not changed since, with e8's views, on 14 threads: placement, tree, global and detailed routing, one
post-route repair round (``ROUTE_REPAIR_ROUNDS=1`` on the command line) and finish. The chain heads of c5f4eab were out
(575297a). Run c18f took c18's finished database through the clock split of ``route_repair_clock_split`` alone, with a
reroute of the touched nets, on 6 threads.

What c17 left
-------------

* ``slack``: func setup -30.2 ps and hold -7.5 ps at FF on scan inputs of chain heads, and flat timing -40.4 ps on a
  chain wire of about 400 um into engine 3, which placement's repair had buffered with 21 BUFx2 about 15 um apart;
* ``electrical``: 5 pins over 120 ps at SS, four of them output ports whose buffers stood up to 116 um from their pins
  (``m_axis_call_tdata[10]``: a BUFx5 69 um west and 32 um south of its pin, 143.5 ps);
* ``equiv`` and ``rtl``: the chain heads fed the 16 north engines' ``scan_in`` inputs from a spine flop.

The fixes
---------

``flow/cluster/planned_wires.tcl`` runs at the end of the cluster's global placement, after the chains are stitched:

* every port buffer (263) moves to the row nearest its pin, and the 124 output ones become BUFx12f;
* each ``scan_in`` wire to a north engine, and each engine chain's wire from its tail to its end flop beside the
  ``scan_out`` pins (13 of 16 are longer than one hop), gets BUFx12f repeaters at most 60 um apart along the spine, 146
  in all, in place of the buffers that placement's repair had put there (up to 8 a wire: ``wire2983`` and
  ``place8725`` to ``place8731`` on ``scan_in[12]``).

None of them is dont_touch. A first try made the output buffers dont_touch, and ``repair_design`` then stopped with
RSZ-3006 (ODB-1211: it cannot put a buffer ahead of a dont_touch load).

By placement estimates at SS, ``scan_in[12]`` reaches engine 3 at 518.1 ps through 8 repeaters (each about 38 ps, 15
ps slew) against 1,007.0 ps required (+488.9 ps), and ``m_axis_call_tdata[10]`` has 43.1 ps at its port.

Stages
------

=============================  ===========  ===========================================================================
stage                          time         result
=============================  ===========  ===========================================================================
placement                      5 min        3,137 buffers from ``repair_design``; detail placement moved cells up to 76.3 um
tree                           5 min 53 s   late-leaf feeds as in c17; 792 hold buffers at the tree
global routing                 9 min 37 s   no overflow (9.13% of the resources), worst setup slack +10.03 ps
detailed routing               35 min 48 s  0 markers
post-route repair, one round   68 min 43 s  full reroute of 27,024 nets, 0 markers (table below)
finish                         2 min        GDS
=============================  ===========  ===========================================================================

======================================================  ============  ==========
c18 post-route repair (``5_route_repair.rpt``)          before        after
======================================================  ============  ==========
data pins over 90 ps, SS                                1,711         47
data nets over 90 ps, SS                                389           24
worst data transition, SS                               166.0 ps      112.6 ps
data pins over 90 ps, FF                                76            0
clock pins over 90 ps, SS                               6             9
worst hold slack, SS                                    +10.7 ps      +27.3 ps
worst hold slack, FF                                    -6.8 ps       +4.8 ps
setup WNS, SS (flow constraints)                        +3.1 ps       -23.5 ps
setup TNS, SS (flow constraints)                        0.0 ps        -35.4 ps
instances disturbed                                     1,556 (4.89%  of 31,794)
======================================================  ============  ==========

The repair's own setup figure is taken with ``scan_en`` free (``free_scan_enable.tcl``), so it also times the shift
paths at the core period; sign-off and flat timing, with ``scan_en`` held in each mode, find setup met (below). Hold at
FF ended at +4.8 ps, under the 10 ps repair margin and the stepping's 10 ps uncertainty: the stepping ECO has to add it.

Sign-off of c18
---------------

``signoff run signoff/cluster.toml -D variant=c18 -j 6 --record`` (from 58fc7b5, 53 minutes): **SIGNOFF FAIL**, 25
passed, drc (3,167 s), lvs, levels, clocks, ir, mutants, gatesim and sdc among them. Of the four that did not pass:

* ``slack``, ``equiv`` and ``rtl`` failed only on ``pending/*``: their rows from c17 matched nothing any more
  ("nothing fails under the pending row ...: remove the row"). Every other item of the three passed: setup +0.64 ps
  at SS (``u_dispatcher.beat[58]``), hold +10.9 ps, and no macro input or output differing with ``scan_en`` at 0. The
  rows are removed.
* ``electrical`` stayed open (pending row) on two pins, both tree-buffer inputs: ``clkbuf_leaf_0_clk_branch_2/A``
  135.3 ps at SS, 128.0 ps at TT and 125.6 ps at FF, and ``clkbuf_leaf_0_clk_branch_1/A`` 123.9 ps at SS, in func
  and shift alike. No data pin is over 120 ps (worst 112.6 ps by the repair's figures).

Figures written to ``runs/signoff.csv``: cell area 3,839.5 um2, wire length 305,223 um, power 179.8 mW, 18,680 timed
endpoints.

Own checks on c18, with e8 (``after.sh`` steps, ``make`` targets from 58fc7b5):

* ``make scan-shift``: all 18 chains shift intact, 4,306 spine and 6,547 engine scan flops, 13,520 shift cycles;
* ``make flat-timing``: PASS in every mode and corner: func SS setup +6.5 ps, func FF hold +6.6 ps, shift FF hold
  +6.6 ps (c17: -40.4, -9.6 and -8.7 ps);
* ``make clock-report``: PASS at SS, FF and TT; at SS the skew at the registers is 65.9 ps and the 276 ``clk`` port
  registers lie within 40.1 ps of the mean (limit 58.8 ps); clock-pin slew at most 56.0 ps at SS;
* ``make vt-share``: SLVT 7.5% of 27,026 cells.

The clock split (c18f)
----------------------

The two pins over 120 ps were the inputs of two tree buffers that ``clock_branches_split`` had made at the tree, both
on ``clknet_leaf_0_clk``: its driver stands in the channel between columns 0 and 1 at (121, 160) um and the two
buffers in the spine at (58, 139) and (182, 139) um, 62 um either way, 35.8 fF of wire on one BUFx12f (135.3 and
123.9 ps at SS, 128.0 ps at TT). Repair freezes the tree, so it never touched them.

``route_repair_clock_split`` (``flow/lib/route_repair.tcl``) now gives every clock pin over ``ROUTE_REPAIR_CLOCK_SLEW``
(the cluster: 108 ps, 10% under the limit) at any corner a tree buffer of its own half way from its net's driver, at
the start of each post-route repair round of the base (the stepping's tree stays frozen). On c18 it put
``clock_split_0`` at (89.0, 138.8) um and ``clock_split_1`` at (151.0, 138.8) um; 17 nets were routed again (14 of them
on instances beside a new cell).

The run read c18's ``6_final.odb`` with the base's func SDC, extracted it, split the two pins (figures on the
extracted wires before and after, ``6_0_split.rpt``), legalized, and routed the 17 nets again on 6 threads: 132
markers after the router's first pass, 88 and 87 after the next two, then 5, 2, 2 and 0 after the seventh, in 44 minutes
of detailed routing beside c18's sign-off. Fillers went back
and ORFS's ``do-6_report do-gds`` finished it. The driver script was a one-off session around the committed
procedures (``route_repair_clock_over``, ``route_repair_clock_split``, ``route_repair_legalize``,
``route_repair_touched_nets``, ``route_repair_route``); a whole rebuild runs the same split inside the base's
post-route repair round, before its full reroute, which no run has done yet.

==============================================  ===========  ==========
c18f clock split (``6_0_split.rpt``)            before       after
==============================================  ===========  ==========
clock pins over 120 ps, SS                      2            0
clock pins over 120 ps, FF                      1            0
setup WNS, SS (func, ``scan_en`` at 0)          +3.9 ps      +5.5 ps
worst hold slack, FF                            +10.9 ps     +11.0 ps
worst hold slack, SS                            +27.3 ps     +27.3 ps
router markers                                  0            0
instances added                                 2 (0.01% of  33,208)
==============================================  ===========  ==========

Sign-off of c18f
----------------

``signoff run signoff/cluster.toml -D variant=c18f -j 12 --record`` (from 529e97f, with no cluster row left in
``signoff/pending``): **SIGNOFF PASS**, 29 checks passed, 40 minutes on 12
jobs (drc 1,956 s, mutants 2,034 s). Setup +2.2 ps at SS, hold +11.0 ps; ``electrical`` passes all 13 items, ``clocks``
all 16. Its figures are in ``runs/signoff.csv`` (cell area 3,840 um2, wire length 305,200 um, power 179.9 mW).

Own checks on c18f, with e8: ``make scan-shift`` passes (all 18 chains, 13,520 shift cycles); ``make flat-timing``
passes in every mode and corner (func SS setup +7.1 ps, hold +6.5 ps at FF in func and shift); ``make clock-report``
passes at SS, FF and TT (skew at the registers 65.8 ps at SS, 276 port registers within 40.0 ps of the mean); SLVT is
7.5% of the cells.

Still open
----------

* The signed-off database is c18 plus a one-off session of the clock split; a whole rebuild runs the split inside the
  repair round, before the full reroute, and has not been run.
* Hold is +11.0 ps by sign-off, but the repair's own figure with ``scan_en`` free ended at +4.8 ps, under its
  10 ps margin: the stepping ECO has that to add.
* 47 data pins (24 nets) are over the stepping's 90 ps after the base's single repair round.
