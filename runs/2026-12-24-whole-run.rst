Whole make -k signoff from a clean checkout
===========================================

First try (625dc48 to c627f3a)
------------------------------

We cloned 625dc48 into an empty folder and ran ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_CORES=6 ECO_THREADS=4
STA_THREADS=2``. Three faults of the flow's own scripts stopped parts of it, each fixed and the run resumed in the same
folder, where make redid only the stale stages:

=============================================  ===========================================================  ==========
stop                                           cause                                                        fix
=============================================  ===========================================================  ==========
engine, first post-route repair round          ``route_repair_clock_split`` read ``CTS_BUF_LIST``, which    a2324a2
                                               the engine does not set, even with no clock pin to split
stepping, at the start                         make found no rule for a base's ``6_final.odb``, which the   18c84d8
                                               top Makefile's ``LEVEL-gds`` builds
engine stepping, GDS                           under ``-j2`` the flow's ``do-6_report`` and ``do-gds`` ran  bc467eb
                                               side by side and the merge found no ``6_final.def``
=============================================  ===========================================================  ==========

The cluster's configuration also got ``ROUTE_REPAIR_ROUNDS = 1`` (c627f3a) before its stage started, as c18 had on the
command line: a second round would add another full reroute of about 70 minutes.

The engine (run e9) went from synthesis to detailed routing in 43 minutes on 12 threads. Its post-route repair
(one round, full reroute of 43,160 nets in 39 min 43 s, 19.7 GB at its peak, 2,365 s in all) read:

=======================================  ==========  ==========
e9 ``5_route_repair.rpt``                before      after
=======================================  ==========  ==========
data pins over 90 ps, SS                 120         0
data pins over 90 ps, FF                 29          0
worst hold slack, SS                     +12.2 ps    +18.0 ps
worst hold slack, FF                     +3.9 ps     +12.0 ps
setup WNS, SS (flow constraints)         +9.0 ps     +3.6 ps
router markers                                       0
instances disturbed                                  413 (0.92% of 45,037)
=======================================  ==========  ==========

The machine was replaced while the engine's sign-off and the cluster's global routing were running, so the run has
no verdict, and its reports were lost with the folder. The figures above were read from the report while it was on
disk.

Second try (bc467eb)
--------------------

On a new machine, with nothing of the first try left, we cloned bc467eb into an empty folder at 20:33 UTC and ran
``make -k -j2 signoff NUM_CORES=12 SIGNOFF_CORES=6 ECO_THREADS=8 STA_THREADS=2``, logged from start to end. The
cluster's stepping stage ran eco/stepping.tcl of 950d691, the second attempt, pulled into the clone while the cluster's
base was in its repair stage; make had read ``eco/Makefile`` at its start, so that stage ran with two rounds
(``ECO_ROUNDS`` of bc467eb), not the three that 950d691 sets.

Engine (e10) and its stepping (s3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============  =================================================================
stage                                  time          result
=====================================  ============  =================================================================
synthesis and floorplan                3 min         39,288 cells synthesized
placement, tree, global routing        13 min
detailed routing                       15 min 45 s   0 markers, 17.9 GB at its peak
post-route repair, one round           34 min        full reroute, 0 markers (table below), 20.5 GB at its peak
finish, views                          5 min         GDS; LEF and Liberty at SS, FF and TT, one corner a session
sign-off                               8 min         SIGNOFF PASS on ``signoff/engine.toml``, 28 checks
stepping ECO                           28 s          nothing to repair, 0 instances disturbed
stepping sign-off                      14 min        SIGNOFF PASS on ``signoff/engine_stepping.toml``, 29 checks
=====================================  ============  =================================================================

=======================================  ==========  ==========
e10 ``5_route_repair.rpt``               before      after
=======================================  ==========  ==========
data pins over 90 ps, SS                 117         0
worst data transition, SS                140.1 ps    within 90 ps
data pins over 90 ps, FF                 29          0
worst hold slack, SS                     +12.2 ps    +17.9 ps
worst hold slack, FF                     +3.8 ps     +12.7 ps
setup WNS, SS (flow constraints)         +10.0 ps    +5.5 ps
instances disturbed                                  479 (1.06% of 45,037)
=======================================  ==========  ==========

The sign-off command on e10 reads setup +5.54 ps at SS (shift +6,999 ps), hold +12.73 ps at FF and +17.86 ps at SS, 0
DRC markers, LVS passing, IR drop VSS 0.58% (4.03 mV) and VDD 0.46%, clock slew 30.6 ps at TT and port registers within
11.7 ps of the mean arrival. On s3 it reads hold +7.73 ps at FF under the stepping's 10 ps uncertainty and setup +5.54
ps. The stepping's sign-off was run by hand beside the make (``--out build/signoff/engine-stepping-s3``, the same
``-D`` arguments as ``make signoff-engine-stepping``), because the make runs it only after the cluster's ECO.
``lock`` is not applicable in the clone, which lies outside the project's folder tree; it passes on all four
configurations in the working checkout at 950d691.

Cluster (c19)
~~~~~~~~~~~~~

=====================================  ============  =================================================================
stage                                  time          result
=====================================  ============  =================================================================
synthesis to placement                 5 min
tree                                   3 min 52 s
global routing                         10 min 33 s
detailed routing                       30 min 53 s   0 markers, 12.6 GB at its peak
post-route repair, one round           43 min 32 s   full reroute of 27,402 nets, 0 markers (table below)
finish                                 2 min         GDS
=====================================  ============  =================================================================

=======================================  ==========  ==========
c19 ``5_route_repair.rpt``               before      after
=======================================  ==========  ==========
data pins over 90 ps, SS                 1,678       40
data nets over 90 ps, SS                 387         18
worst data transition, SS                145.5 ps    122.2 ps
data pins over 90 ps, FF                 81          0
clock pins over 90 ps, SS                27          27
worst hold slack, SS                     +14.9 ps    +31.2 ps
worst hold slack, FF                     -4.3 ps     +11.7 ps
setup WNS, SS (flow constraints)         +24.4 ps    +2.9 ps
instances disturbed                                  1,582 (4.92% of 32,148)
=======================================  ==========  ==========

The own checks on c19 with e10 pass: the floorplan check at both levels (engine utilization 57.3% of the core less the
SRAMs), scan shift through all 18 chains (13,520 cycles, 4,306 spine and 6,547 engine scan flops, all on chains), flat
timing in func and shift at SS and FF (func setup +9.7 ps at SS, hold +4.3 ps at FF), the clock report at every corner
and the SLVT share (7.6%; engine 10.9%).

``signoff run signoff/cluster.toml`` on c19 (41 minutes on 6 threads)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire15911/A 0.1222 ns (at most 0.12)
    FAIL  slack        28 of 30 items passed
            fail hold/func/FF: -0.00186 ns (at least 0), scan_in[16] to u_link_0.u_well_south.out_data[8]$_DFFE_PP_/SI;
            1 of 9214 endpoints miss, by 0.00186 ns in all
    FAIL  record       15 of 16 items passed
            fail setup_slack_ns: 0.025934, recorded as 0.002213 (within 0.0235)
    SIGNOFF FAIL cluster (not signed off): 26 passed; failed: slack, electrical, record

The hold miss is on the scan input of chain 16, whose head sits on a late leaf 80 ps after the register that sign-off
takes as the port budgets' reference (``u_link_3.u_call_south.out_data[52]``, chosen by ``at_mean_arrival`` at FF on
extracted wires); seven hold buffers give 87 ps. The flow chose its reference register when it read the SDC again after
the tree, on placement estimates at both corners, and kept it in the written SDC that later stages load, so its repair
read hold at FF as +11.7 ps at worst. An STA session on c19 with sign-off's FF SPEF reads the same path at -1.86 ps
with the SDC read after the SPEF and at -10.4 ps with the SDC read before it. The stepping ECO now reads its SPEF
before its SDC (c0d126b). The base's repair runs in the flow's filler step, which has loaded the flow's SDC before the
repair starts; it needs a session of its own, which was not built in this run.

The transition miss is the first buffer of the port net of ``s_axis_well_tdata[54]``: 13.8 fF of wire over a 58.6 um
pin span from the port. Of the 18 nets left over 90 ps, the 15 worst include 13 port nets of the well stream and
AXI4-Lite with spans of 38 to 61 um (the ECO's first extraction, ``6_0_eco_rounds.rpt``). The port logic is not placed
at the west edge by region or guide, and the cluster's one repair round ends with a full reroute.

Stepping
~~~~~~~~

The make started the cluster's ECO at 23:36 with the second attempt's script of 950d691. We stopped it at 23:39 to take
c0d126b, which reads the wires before the SDC (the cause of c19's hold miss), and the make ended without the stepping's
sign-off. ``make eco-cluster ECO_THREADS=10`` at c0d126b then redid the engine's ECO (the script had changed; again no
instance changed) and ran the cluster's in 65 minutes, three rounds as that commit's ``eco/Makefile`` sets
(runs/2026-12-25-stepping-cluster-c19.rst). The stepping's sign-off of both levels and ``make eco-checks`` were run by
hand with the make's arguments. ``signoff run signoff/engine_stepping.toml`` on the engine's stepping database of
c0d126b gives SIGNOFF PASS, 29 checks.
``signoff run signoff/cluster_stepping.toml`` on the cluster's ECO gives SIGNOFF FAIL (27 checks pass; slack, electrical
and record fail), and ``make eco-checks`` passes every engine check and fails the cluster's transition and flat timing
(runs/2026-12-25-stepping-cluster-c19.rst). No ``signoff run --release`` was made.
