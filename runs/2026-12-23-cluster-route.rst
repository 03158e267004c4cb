Cluster clock tree and global routing
=====================================

The cluster was first taken through its clock tree with trial views of the engine (ctstrial), then with the routed
engine's views (r3). Runs c3 to c5 stopped in global routing, a side run (congest) tested passing overflow on, and c6
went to GDS and sign-off.

Clock tree
----------

The trial with the placed engine's views showed three faults. The views gave the engine 941 ps of insertion delay, so the
tree builder added 1,802 delay buffers to the spine and detailed placement failed (``DPL-0036``). With views from a
clock-tree database of the engine (137 to 195 ps at SS) it added 49. The ``axil_clk`` tree, which has no engines to
balance, came out 212 ps earlier than ``clk`` at FF::

    [INFO FLW-0948] Clock axil_clk: mean arrival 117.2 ps against clk's 328.7 ps at fast, 0 root buffers.

Every path between the register file and the dispatcher then needed hold buffers for the difference. Hold repair
inserted 2,892 and detailed placement failed again. ``flow_balance_clocks`` in ``flow/lib/post_cts.tcl`` now puts
buffers at the ``axil_clk`` port until its registers' mean arrival reaches that of ``clk``. That took 23 buffers and
left 612 hold buffers::

    [INFO FLW-0948] Clock axil_clk: mean arrival 327.4 ps against clk's 328.7 ps at fast, 23 root buffers.
    [INFO RSZ-0032] Inserted 612 hold buffers.

The one setup path that repair could not close after the tree ran from ``m_axis_call_tready`` through 250 ps of wire
into the enable of a counter's clock gate, 47.6 ps short. The counter events are now registered ahead of their gates
(``rtl/cluster/bc_event_counters.sv``, the last RTL change). The flow's scan enable also had half a period of input
delay, which took budget from every clock gate that it reaches; it now arrives with the clock, since sign-off holds it
constant in both modes.

Global routing
--------------

With the routed engine's views, global routing could not remove its overflow, and each round ended with the router
dropping the double-spacing rule of one more clock net and starting 30 iterations again. A separate global route of the
same database, with the rules removed, overflow allowed and three congestion iterations, gave this::

    M2  ... 88   M4 ... 179   M6 ... 860   Total overflow 1128

Two kinds of gcells carried it. About 470 were in the spine, mostly at its west end between engines 0 and 4, where the
west pins' signals, the links of those two engines, the dispatcher and the register file meet. About 530 had no
horizontal capacity at all: over the engines, the via stacks from each M8 strap down to the engines' M5 straps block
M6 every 5.4 um, and M2 and M4 are inside the engines' obstruction. The fixes, one at a time:

=====================================================  ===============  ==========================================
change                                                 overflow         where it went
=====================================================  ===============  ==========================================
none (placement density 0.60, then 0.45)               1,128            spine 469, over engines 526
pins off the M8 bands, 15% of tracks held back         698              spine 345, over engines 307
west end of the spine at 30% density                   405              spine 130, over engines 258
=====================================================  ===============  ==========================================

The counts are from three congestion iterations. With the full 30, the database of the second row came down to 89 and
that of the third to 0. The
flow now removes the clock rules before global routing (``flow/lib/pre_global_route.tcl``) and passes what overflow is
left to detailed routing (``-allow_congestion``), which also has the tracks that the layer adjustment holds back. The
soft blockage at the spine's west end is in ``flow/cluster/macros.tcl`` and goes after global placement.

Run c6
------

c6 (d5b2730, with the GDS merged after adding the engine's GDS to ``ADDITIONAL_GDS``) global-routed with no overflow and
detailed-routed clean in 48 minutes::

    [INFO DRT-0199]   Number of violations = 14079.  2648.  2106.  351.  96.  65.  37.  37.  2.  2.  2.  0.

Reordering the spine's two chains by leaf also removed 1,793 buffers that placement had put on the old chain links.
``signoff run signoff/cluster.toml`` on c6 gave SIGNOFF FAIL, with 18 checks passing, among them lvs, routing, macros,
grid, placement, gatesim, bench, coverage, mutants, power and corners. It found:

- slack: setup -91.6 ps at SS on two endpoints, ``s_axis_well_tvalid`` to the enables of the dispatcher's buffer clock
  gates. The tree clocks those gates about 290 ps before the registers' mean arrival, because it balances the gated
  branches below the gates, and the enable gets only what the 530 ps input budget leaves. Hold at FF is +11.0 ps.
- electrical: 174 pins over 120 ps at SS, worst the register file's outputs (``s_axil_rdata[13]`` at 330.8 ps). The soft
  blockage moved the register file east, about 110 um from its pins, and repair ends before detailed routing.
- equiv: the engines' ``scan_in`` pins differ from the synthesized netlist, because the RTL ties them low and the flow
  joins the chains in the spine.
- clocks: the dispatcher's gated buffer registers see 206.7 ps of clock-pin slew at TT (limit 60 ps) and stand up to
  73.5 ps from the mean arrival at SS (limit 58.8 ps). They are the same gated branches, whose leaves the blockage
  stretched.
- ir: VSS drops 1.72% at ``u_engine_7`` against the 1% budget, with each engine at its own run's 21.2 mW. VDD passes.
- rtl: 20 of 4,138 registers of the dispatcher and one call stage differ from the RTL in the random runs, and 29 RTL
  registers have no partner. The engines' ``scan_in`` pins differ as under equiv.
- sdc: the scan ports have no port budget for func. The functional SDC gives them 0 ps of outside delay, and a
  ``[[timing.port]]`` entry of [0, 0] fails too, because sign-off wants a positive budget there. The engine gives its
  scan ports the 588 ps link budget, and the cluster's SDC needs the same treatment.
- drc: 920 markers of M6.W.2 (M6 at most 640 nm wide across) in the 254 windows checked, on the M6 pads of the via
  stacks from the M5 straps up to the 1.6 um M8 straps. The M5-to-M8 connections need via arrays of fewer rows.
- structure and crossings failed on two settings of ``signoff/cluster.toml``: ``related_clocks`` sat under ``[vars]``,
  and the constant response bits and unused address bits were not listed. Both pass after the fix (rerun with
  ``--only sdc,structure,crossings``). Every other failing check now has its row in ``signoff/pending``, but the
  whole run was not repeated with the fixed configuration.

Flat timing of c6 with the engines' netlists and parasitics (``make flat-timing``): setup -57.7 ps at SS on the same two
endpoints, hold +10.5 ps at SS and +1.7 ps at FF, and paths across the engines' pins +262.2 ps setup and +9.9 ps hold.
The flat figures use the flow's SPEF, which leaves out via resistance, so they are a little optimistic.

Not done
--------

We did not move the M8 straps off the spine. With a 14 um pitch that left the spine between two strap pairs, the grid
generator added short M8 straps in the spine itself to reach the spine's M5 straps, so nothing was gained.
