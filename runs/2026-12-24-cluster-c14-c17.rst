Cluster clock tree: late leaves on feeds of their own (c14 to c17)
===================================================================

Runs c14 to c17 rebuilt the cluster at d7efe83 and later commits, with the chain heads and ends of c13 and e8's views
of its finished database at every stage (placement, tree, routing, finish). c14 was synthesized and placed at d7efe83
on 8 threads and built its tree there; c15, c16 and c17 each took c14's placed database and built the tree and
everything after it on 7 threads, two runs side by side.

Cause of the port-skew miss
---------------------------

c9n failed ``clocks`` on 4 of 292 port registers, up to 104.3 ps after the clock's mean arrival at SS against 58.8 ps
(5% of the period). The clock path of one of them (``u_link_0.u_well_north``), read with c9n's extracted parasitics,
shows why:

* ``clk`` enters at the west edge (x = 0, y = 143 um), and eight repeaters carry it 233 um east to the middle channel,
  where 13 delay buffers (215 ps) put the registers' tree behind the engines' insertion delay;
* the engines block M1 to M5, so the tree builder placed every level of its H-tree in the 10 um middle channel: levels
  1 to 4 zigzag between y = 130 and 249 um at x = 235 to 241 um, about 30 ps a level;
* the leaves at the spine's west end then hang on a level-4 buffer in that channel over 120 to 220 um of repeated wire
  (``wire12694``, 62.3 ps with its wire), so that they come last: 261 register clock pins lay more than 58.8 ps after
  the mean at SS (worst +87.8 ps) and 120 at FF (+75.1 ps), by placement estimates on c9n's tree.

The port registers of the stream and register-file ports, and the chain ends that c10 moved next to the ``scan_out``
pins, all stand at that west end.

The repair
----------

``clock_late_branches`` (``flow/lib/clock_gates.tcl``) runs after the tree where a level sets ``CTS_LATE_LIMIT`` (the
cluster: 25 ps, with ``CTS_LATE_HOP`` = 50 um). It takes each leaf buffer of the free tree whose registers' mean arrival
at SS lies more than 25 ps after the clock's mean, groups such leaves (gaps of at most 40 um), and feeds each group
again: one trunk of tree buffers, at most 50 um apart, runs from an earlier net of the leaves' own path (the latest
ancestor that leaves about 32 ps a hop) down its channel to the spine and along it to the farthest subgroup (at most 40
um wide); each subgroup gets a buffer fed from the trunk buffer nearest it; buffers left without loads are removed;
subgroups that come early get delay buffers at their head, and leaves more than 25 ps early a buffer at their input. It
runs up to three passes, since the mean moves with each.

=====================================================  ==============  ==============  ==============  ==============
register clock pins against the mean (placement        c9n's tree      c15             c16             c17
estimates, all registers of ``clk``)                    as built
=====================================================  ==============  ==============  ==============  ==============
over 58.8 ps late at SS / FF                           261 / 120       0 / 0           0 / 0           0 / 0
worst offset at SS                                     +87.8 ps        -51.5 ps        +31.2 ps        +30.0 ps
worst offset at FF                                     +75.1 ps        -36.8 ps        +23.7 ps        +22.8 ps
=====================================================  ==============  ==============  ==============  ==============

c15 had the late feeds alone (each subgroup's branch ran from the trunk's end) and left 15 leaves 41 to 51 ps early;
c16 added the buffers at early leaves; c17 hung the subgroups on the trunk. The same steps on c9n's own tree, run in a
scratch session, left every register within 30.0 ps at SS and 19.1 ps at FF.

Global routing
--------------

c15's global routing reached no overflow after 12 extra iterations, but the incremental route after ``repair_design``
(1,121 buffers) ended with overflow (GRT-0116) in the spine: single-track overflows at x = 77 and 196 to 218 um, one
of them on a late-feed branch (``clock_late_net_3``). c15's subgroup branches ran side by side along the spine from the
trunk's end, which is what c17 changed. c16 and c17 routed without overflow (9.39% and 9.38% of the resources), setup
+10.16 and +10.69 ps at SS by global-route estimates.

Routing and post-route repair
-----------------------------

Detailed routing took 75 minutes on 7 threads (c16, 0 markers). The post-route repair now reroutes every data net after
its repair (the touched reroutes of c9 and c10 stopped with DRT-1231 or ended at 2,193 markers). Each such reroute took
about as long as the first routing: 5,100 s for c16's first round and 5,288 s for c17's whole stage. c16 ran the
stage's two rounds; its first round left setup at -48.0 ps by the repair's own timing and hold at +2.1 ps, and it was
stopped during the second round's reroute to free the cores. c17 ran one round (``ROUTE_REPAIR_ROUNDS=1`` on the command
line), so that it could be judged in the session:

==============================================  ==========  ==========
c17 post-route repair (``5_route_repair.rpt``)  before      after
==============================================  ==========  ==========
data pins over 90 ps, SS                        1,877       65
worst data transition, SS                       370.1 ps    143.4 ps
data pins over 90 ps, FF                        70          6
worst hold slack, SS                            +8.9 ps     +17.0 ps
worst hold slack, FF                            -3.4 ps     +11.3 ps
setup WNS, SS (flow constraints)                -28.7 ps    -56.0 ps
setup TNS, SS (flow constraints)                -40.2 ps    -91.9 ps
router markers                                  0           0
instances added, resized, swapped, moved        \           1,398, 169, 29, 92
==============================================  ==========  ==========

The setup figures are the flow's, whose constraints leave ``scan_en`` free, so that chain paths count at the func
period; every endpoint below zero is a scan input (``SI`` of a chain head or an engine's ``scan_in``).

Sign-off of c17
---------------

``signoff run signoff/cluster.toml -D variant=c17`` with e8's views:

* ``clocks`` passes all its items; it fails only because the pending row of c9n's port skew no longer matches anything.
  The project's clock report agrees at all three corners: 292 port registers within 24.2 ps of the mean at SS (c9n:
  104.3 ps), clock-pin slew at most 60.9 ps at SS, skew at the registers 50.6 ps.
* ``electrical``: 5 pins over 120 ps at SS, worst ``m_axis_call_tdata[10]`` 143.5 ps (c9n, unrepaired: 104 pins, 183.7
  ps), none on the clock tree.
* ``slack``: func setup at SS -30.2 ps from ``scan_in[12]`` to the chain head ``u_link_0.u_well_south.out_data[13]``
  (4 endpoints), hold at FF -7.5 ps from ``scan_in[2]`` to another head (4 endpoints); every other path meets.
* ``equiv`` and ``rtl``: 16 of 608 macro inputs differ with ``scan_en`` at 0, the ``scan_in`` inputs of the four
  northern engines. The chain heads of c5f4eab feed them from a spine flop, which carries func data when ``scan_en``
  is 0, where the RTL joins them to the pins. c9n, without heads, passed both. The heads are taken out again
  (575297a).
* drc (3,235 s), lvs, levels (with e8), ir, routing, power, gatesim, bench, coverage, mutants, crossings, sdc,
  constrained, exceptions, macros and the rest pass; ``record`` only wrote the figures (not committed, since the run
  fails).

Verdict: SIGNOFF FAIL, 24 passed; failed ``equiv``, ``rtl`` and ``clocks`` (the stale pending row only); open ``slack``
and ``electrical``. The run took 64 minutes on 6 threads beside two repair runs.

Own checks on c17: scan shift passes on all 18 chains (4,306 spine and 6,547 engine scan flops, 13,520 shift cycles),
the clock report passes, SLVT is 8.2%. Flat timing with e8 fails: func setup at SS -40.4 ps (4 endpoints, engine 3's
first chain flops and one head), hold at FF -9.6 ps in func and -8.7 ps in shift (4 endpoints); shift setup passes.

Cause of the scan misses
------------------------

The flat path into engine 3 shows it: from the head flop at the west end (clock at 749.2 ps) the chain's wire runs
about 400 um east through 21 ``BUFx2`` repeaters some 15 um apart (33 ps each), then through four hold buffers inside
engine 3, 1,062 ps in all, to a flop whose clock arrives 130 ps earlier (618.5 ps). Repair buffers long wires for
transition with the weakest buffer that meets it, and the later setup repair, which keeps every buffer, can only
resize them. A wire of that length needs a planned chain of strong repeaters (about 250 ps at 50 um a hop with
``BUFx12f``, as the tree's late feeds measured), which is the next step; with it the chains can start at their pins
again, as the RTL joins them.

Trials after c17
----------------

* c17e: c17's finished database through ``eco/stepping.tcl`` with the base's limits (90 ps, hold margin 10 ps, one
  round, buffers only, touched nets rerouted): 186 buffers and 17 hold buffers, 351 nets rerouted. Its detailed route
  was in its second iteration at the landing and did not finish.
* The stepping ECO on c17 (``make eco-cluster``, the cluster's base linked to c17): 178 buffers and 14 hold buffers,
  336 nets rerouted; not finished either.
