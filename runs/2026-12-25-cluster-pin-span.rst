Cluster pin span: trials pins20, pins30 and pins40 at global routing
=====================================================================

Why
---

Run c19 placed the 206 west pins on M6 within 60 um of the edge's middle, over engines 0 and 4. Their nets reach the
spine's rows (y 130.3 to 139.7 um) across the engines, where no row can take a buffer, and c19's stepping ECO left ten
of them over 90 ps with pin spans of 38 to 61 um (runs/2026-12-25-stepping-cluster-c19.rst). The pins must come
closer to the spine. The first trial at 20 um (pins20, same record) stopped at global routing with hold at FF stuck at
-73.1 ps, cause not found then.

Cause of pins20's hold miss
---------------------------

We took pins20 through global routing again without the stage's repair (``SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt``, 4
threads) and timed it twice in one session, on placement estimates and on global-routing estimates
(scratch script, figures below from its log). Worst hold at FF went from +5.7 ps to -103.0 ps (TNS 0 to -15,774 ps).
The late-leaf trunk explains it: the wire from ``clock_late_2`` (122, 135 um) to ``clock_late_3`` (76, 135 um) took
9.4 ps on estimates and 89.7 ps on the global route, and the path through it to ``u_dispatcher.skid_beat[41]``'s clock
pin came 131 ps later at FF. The route guides of ``clock_late_net_2`` show why: from the driver the net runs north on
M5 to y 222 um, west on M6 over engine 0, and back south on M7 to the spine at x 77 um, about 230 um for a 46 um gap.
With the pins within 20 um of the spine's height, the port nets enter the spine at its west end and run east along its
own horizontal tracks, and the clock net found none there.

A clock floor of M5 (``set_routing_layers -clock M5-M7`` in a trial pre-route hook) left 77 gcells of overflow on M6
at the pins' own edge (x 0 to 2 um, y 110 to 155 um) after 30 iterations, so it was not pursued.

Trials at 30 and 40 um
----------------------

Both ran from synthesis to the tree with the flow (e10's engine views, 4 threads each, beside the engine's repair) and
then global routing without repair, as above.

======================================  ===============  ===============  ===============  ===============
figure                                  c19 (60 um)      pins40           pins30           pins20
======================================  ===============  ===============  ===============  ===============
largest west input net span, placement  62.2 um          43.0 um          31.7 um          25.7 um
mean west input net span, placement     36.3 um          24.6 um          18.9 um          13.1 um
global routing overflow                 0                0                0                0
hold at FF on estimates after the tree                   +6.8 ps          +8.4 ps          +5.7 ps
hold at FF at global routing            -35.3 ps (1)     -82.5 ps         -37.7 ps         -103.0 ps
hold TNS at FF at global routing        -935.7 ps (1)    -6,557.0 ps      -907.6 ps        -15,774.4 ps
======================================  ===============  ===============  ===============  ===============

(1) c19's figures are where its repair after global routing started (5_1_grt.log), after repair_design.

At 40 um the worst endpoints are ``u_link_0.u_call_south.skid_data[*]`` (-80.7 ps), not on the late-leaf trunk, whose
wires stayed under 17 ps there: another clock net took a detour. At 30 um the worst is -37.7 ps and TNS is as c19's,
which its repair cleared. Which clock net the router detours is not predicted by the span alone, so 30 um is chosen on
these three runs, not on a rule.

Decision
--------

``CLUSTER_PIN_SPAN`` is now 30 um (flow/cluster/config.mk, 4dc2dc9). By c19's worst nets (92.4 ps at a 38.3 um span,
91.7 ps at 43.6 um, 105.5 ps at 52.2 um, all after c19's ECO), a net of 31.7 um should come under 90 ps once
buffered; the next whole run measures it.

Not done: a tree or router setting that keeps clock nets off detours wherever the spine is crowded. Global routing
has no layer range per net, and the clock floor at M5 overflowed.
