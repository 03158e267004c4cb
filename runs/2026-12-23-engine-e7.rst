Engine signed off (e7)
======================

Run e7 rebuilt the engine from detailed placement (flow variant ``e7``, e6's database up to
``3_4_place_resized.odb``) with the flow scripts of ab8816d: the scan-enable tree connects its buffers' supplies
before it makes them dont_touch, and the post-route repair stops only with setup at least 3 ps above zero
(`e6 record <2026-12-23-engine-e6.rst>`_). ``signoff run signoff/engine.toml -D variant=e7 --record`` gave::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote e7's figures to ``runs/signoff.csv`` in that run. The flow variant was then copied to ``base``, which
the cluster, the stepping and the hand-off views read.

Repair after routing
--------------------

The first round matched e6's (157 slew pins, 261 buffers, 138 hold buffers, all 43,162 data nets routed again, 14,991
markers falling to 0). Its setup of +0.4 ps was under the new 3 ps floor, so a second round repaired setup and rerouted
the 103 nets that it touched (913, 18, 11 and 0 markers). 68 minutes in all, 18.6 GB peak.

=======================================  =========  =========
figure (stage report)                    before     after
=======================================  =========  =========
data pins over 90 ps, SS / FF            115 / 29   0 / 0
worst hold slack, SS (ps)                12.2       17.1
worst hold slack, FF (ps)                3.8        13.1
setup WNS, SS (ps)                       10.1       6.9
router markers                           0          0
instances disturbed                      \          477 (1.06% of 45,037)
=======================================  =========  =========

Sign-off figures
----------------

==================================  ==============  ==============
figure                              e5              e7
==================================  ==============  ==============
setup WNS at SS                     +6.7 ps         +6.86 ps
hold WNS (worst corner, FF)         +5.4 ps         +13.08 ps
transition misses at SS             11 pins         0
cell area                           6,513.7 um2     6,564.2 um2
power at TT, workload               21.4 mW         21.37 mW
wire length                         \               222,830 um
DRC markers, LVS                    0, pass         0, pass
verdict                             FAIL            PASS
==================================  ==============  ==============

Setup rests on the SRAMs' typical view with the constraints' 10% derate, as in every run. The routed picture in
``runs/pictures/engine_routed.png`` is e7's GDS.
