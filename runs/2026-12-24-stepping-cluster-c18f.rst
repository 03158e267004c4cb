Cluster stepping ECO on c18f, first attempt
===========================================

We ran ``eco/stepping.tcl`` of 72ffd24 on a copy of c18f's finished database, judged with e8's stepping views, on 3
threads: two repair rounds at the base's 10% transition guard (repair to 81 ps), each followed by a reroute of the
touched nets and of the signal nets on the cells beside each changed one. It took 11,784 s. The machine that held
the run was replaced before its reports were copied, so the figures below are those read from ``6_0_eco.rpt`` and
from an STA session on the finished database while the run was on disk, and no report excerpt is kept.

What c18f left under the stepping's constraints
-----------------------------------------------

The base's one repair round had repaired data transitions to 81 ps and hold to 13 ps, but its full reroute left 47
data pins over 90 ps at SS (worst 112.6 ps), and hold at FF read +1.2 ps under the stepping's 10 ps uncertainty.

What the ECO did
----------------

===========================================  ==========  ==========
``6_0_eco.rpt`` (flow constraints)            before      after
===========================================  ==========  ==========
data pins over 90 ps, SS                     47          26
worst data transition, SS                    112.6 ps    140.1 ps
data pins over 90 ps, FF                     0           2
clock pins over 90 ps, SS                    7           4
worst hold slack, SS                         +22.3 ps    +23.1 ps
worst hold slack, FF                         +1.2 ps     +8.2 ps
setup WNS, SS                                +5.5 ps     -32.7 ps
setup TNS, SS                                            -108.3 ps
===========================================  ==========  ==========

Round 1 rerouted 2,524 nets (2,151 of them beside a changed cell), whose first pass left 8,745 markers and ended at 0.
Round 2 rerouted 763 nets to 0 markers. The ECO disturbed 313 of 33,208 instances (0.94%): 289 added, 9 resized, 15
swapped and 3 moved. Hold met its 5 ps margin at both corners, while transitions and setup did not (FLW-0973).

Cause
-----

An STA session on the result (``scan_en`` at 0, SS, the run's extracted SPEF) found the worst setup path at -37.4 ps
from ``s_axis_well_tdata[58]`` to ``u_dispatcher.beat[58]``. After its 530 ps input delay the path runs through about 16
small buffers of repair (``wire14150`` to ``wire16038``) with about 440 ps of wire delay. The worst transitions were on
inputs of buffers that the second round had added (``wire15998/A`` 140.1 ps, ``wire16000/A`` 136.7 ps,
``wire16046/A`` 121.3 ps), on port pins of ``s_axis_well_tdata`` (92 to 119 ps), ``s_axil_wdata[1]`` (112.8 ps) and
``s_axil_wvalid`` (106.9 ps), all on port wires at the west edge, where the reroute of touched nets and their
neighbours had to detour. Repair buffers a net on the estimate of a straight Steiner tree, so a net that keeps its
detour after the reroute is buffered on the same estimate in the next round and stays over the limit.

Open
----

Whether legalization pushed the new buffers away from their nets was not measured. The stepping's sign-off of this
database was started, but its verdict was not read before the machine was replaced. The second attempt (eco/stepping.tcl
at the next commit) keeps round 1 as here, and from round 2 repairs only the nets that the last extraction found over
90 ps, 10% further under the limit each round (72 and 63 ps), with a third round. It also writes
``6_0_eco_rounds.rpt``: after each extraction the worst transitions with the routed length and pin span of their nets,
the worst setup paths, and how far legalization moved each added cell.
