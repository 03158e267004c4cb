Whole make -k signoff from a clean checkout
===========================================

First try (625dc48 to c627f3a)
------------------------------

We cloned 625dc48 into an empty folder and ran ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_CORES=6 ECO_THREADS=4
STA_THREADS=2``. Three faults of the flow's own scripts stopped parts of it, each fixed and the run resumed in the same
folder, where make redid only the stale stages:

=============================================  ===========================================================  ==========
stop                                            cause                                                        fix
=============================================  ===========================================================  ==========
engine, first post-route repair round           ``route_repair_clock_split`` read ``CTS_BUF_LIST``, which    a2324a2
                                                the engine does not set, even with no clock pin to split
stepping, at the start                          make found no rule for a base's ``6_final.odb``, which the   18c84d8
                                                top Makefile's ``LEVEL-gds`` builds
engine stepping, GDS                            under ``-j2`` the flow's ``do-6_report`` and ``do-gds`` ran  bc467eb
                                                side by side and the merge found no ``6_final.def``
=============================================  ===========================================================  ==========

The cluster's configuration also got ``ROUTE_REPAIR_ROUNDS = 1`` (c627f3a) before its stage started, as c18 had on the
command line: a second round would add another full reroute of about 70 minutes.

The engine (run e9) went from synthesis to detailed routing in 43 minutes on 12 threads. Its post-route repair
(one round, full reroute of 43,160 nets in 39 min 43 s, 19.7 GB at its peak, 2,365 s in all) read:

=======================================  ==========  ==========
e9 ``5_route_repair.rpt``                 before      after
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
