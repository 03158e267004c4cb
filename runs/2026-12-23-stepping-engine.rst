Stepping ECO of the engine (s1)
===============================

``make eco-engine`` copied e7's routed base (``engine/base/6_final.odb``) into the flow variant ``stepping``, read the
stepping's functional SDC (``eco/constraints/engine_func.sdc.patch`` applied: 10 ps hold uncertainty, 90 ps on data
transitions), and ran ``eco/stepping.tcl``: extraction, then repair limited to buffers and delay cells while a target
is missed, then fill, GDS and the engine's stepping views one corner a session.

What the base left
------------------

The base's own post-route repair had already repaired data transitions to 81 ps and hold to 13 ps at SS and FF
(`e7 record <2026-12-23-engine-e7.rst>`_). Under the stepping's constraints the ECO's first extraction read::

    data pins over the limit, slow        0
    data pins over the limit, fast        0
    worst hold slack, slow (ps)        12.1
    worst hold slack, fast (ps)         8.1
    setup WNS, slow (ps)                6.9

Every target (no data pin over 90 ps, hold at least the ECO's 5 ps margin at both corners, setup not below its start)
was met, so the ECO ran no repair round and changed nothing:

    instances disturbed                   0 (0.00% of 45437)

An earlier trial on e6's database, whose supplies had been connected by hand, read hold +5.8 ps at FF, also over the
5 ps margin, and changed nothing either. It passed every stepping check but ``record``, which had no row yet.

Sign-off and own checks
-----------------------

``signoff run signoff/engine_stepping.toml --record`` (the stepping's SDCs, ``[frozen]`` against the base's final
database on logic, ports, pins, pin order, outline and clock tree)::

    SIGNOFF PASS engine_stepping: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's hold slack under the 10 ps uncertainty is +8.08 ps (FF), setup +6.86 ps at SS. The own checks of the stepping
(``make eco-disturbed eco-buffers eco-hold-buffers eco-vt-share eco-transition LEVEL=engine``) all passed:

==================================  ============================================
check                               result
==================================  ============================================
instances disturbed                 0 of 43,733 (3% allows 1,311)
only buffers and delay cells        0 instances touched
hold buffers                        1.87% of cell area (1,668 ``hold*`` buffers)
SLVT share                          10.9% of the cells
data transition at SS and FF        every data pin within 90 ps
==================================  ============================================

The stepping's flat timing needs the cluster's stepping, which has not been run.
