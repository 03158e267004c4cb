Engine with the post-route repair (e6)
======================================

Run e6 is e5's synthesis, floorplan and global placement (flow variant ``e6``, copied from e5 up to
``3_4_place_resized.odb``) taken from detailed placement to GDS with the flow scripts of 556edd4: the scan-enable tree
of 15c6748 and the post-route repair on by default. It is the first routed engine with the repair stage completed.

Repair after routing
--------------------

The stage (``flow/lib/route_repair.tcl``, in the filler step) extracted the routed wires, repaired transitions to
81 ps (90 ps less its 10% guard) and hold to 13 ps at SS and FF, and routed every data net again on the updated guides,
the clock nets keeping their wires. One round met every target::

    [INFO RSZ-0038] Inserted 261 buffers in 147 nets.
    [INFO RSZ-0032] Inserted 138 hold buffers.
    [INFO FLW-0967] 43162 nets are routed again.
    [INFO DRT-0199]   Number of violations = 14992.  1618.  1035.  43.  4.  4.  0.

From the stage's report (``reports/asap7/engine/e6/5_route_repair.rpt``), 48 minutes, 18.0 GB peak:

=======================================  =========  =========
figure                                   before     after
=======================================  =========  =========
data pins over 90 ps, SS                 115        0
data nets over 90 ps, SS                 20         0
worst data transition, SS (ps)           140.4      under 90
data pins over 90 ps, FF                 29         0
worst hold slack, SS (ps)                12.2       16.3
worst hold slack, FF (ps)                3.8        10.8
setup WNS, SS (ps)                       10.1       0.4
router markers                           0          0
instances added / resized / moved        \          400 / 14+1 / 4 (0.92% of 45,037)
=======================================  =========  =========

The full reroute took setup from +10.1 to +0.4 ps. The stage's setup target was only "not below zero", so no second
round ran. It now asks for at least its 3 ps guard (or the starting figure, if lower) before it stops, and repairs
again if the reroute leaves less.

Sign-off of e6
--------------

``signoff run signoff/engine.toml -D variant=e6 --record`` gave SIGNOFF FAIL with 25 checks passing. ``record`` wrote
the new outline's figures to ``runs/signoff.csv``. Three checks failed:

- ``electrical``: nothing failed under the pending row any more, so the row had to go. Worst transition 86.85 ps at SS
  (``_64020_/C``), against 132.9 ps in e5.
- ``grid`` and ``ir``: 636 supply pins on no net, all of them on the scan-enable tree's 318 buffers. The tree script
  marks its buffers dont_touch, and ``global_connect`` skips a dont_touch instance (ODB-0383, in
  ``3_5_place_dp.log``), so the connection after the tree never reached them. e5's tree script protected the nets
  instead, so e5 was not hit.

The tree script now connects the supplies before it protects the buffers. To see what else the connection decides,
``global_connect`` was run on a copy of e6's ``6_final.odb`` (the layout is unchanged: the rails already touch the
cells) and ``grid``, ``ir`` and ``electrical`` were run on it: ``grid`` 7 of 7 and ``ir`` 2 of 2 passed, with 0.574%
drop (4.02 mV). That copy is a probe and ships nowhere; run e7 rebuilds the engine from detailed placement with both
script fixes.

==================================  ==============  ==============
figure                              e5              e6
==================================  ==============  ==============
setup WNS at SS                     +6.7 ps         +0.45 ps
hold WNS at FF / SS                 +5.4 / +10.5    +10.8 / +16.3 ps
worst transition at SS              132.9 ps        86.85 ps
transition misses at SS             11 pins         0
IR drop                             0.58%           0.574% (probe with supplies connected)
power at TT, workload               21.4 mW         21.37 mW
DRC markers                         0               0
cells (buffers and ties aside)      \               36,818
==================================  ==============  ==============

Setup rests on the SRAMs' typical view with the constraints' 10% derate, as in every run. The worst setup path is
``u_ctrl.commit_point_q[0]`` to ``u_queue.head_entry[89]``.
