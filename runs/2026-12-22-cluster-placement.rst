Cluster placement on the placed engine's views
==============================================

Run r1 places the cluster on the views of the r1 engine (LEF and Liberty written from its placed database, one corner a
session). With the engine at 110 um the cluster is 470 um by 270 um (four engines and three 10 um channels a row, two rows
and the 10 um spine).

Figures (``make -C flow cluster-report cluster-check FLOW_VARIANT=r1 CHECK_ODB=3_place.odb``)::

    Cells: 26720   R 42.8%   L 50.9%   SL 6.3%
    slow: setup WNS 118.8 ps, TNS 0.0 ps, hold WNS 2.2 ps
    fast: setup WNS 349.5 ps, TNS 0.0 ps, hold WNS -3.6 ps
    Core 126520 um2, macros 114400 um2, cells 3200 um2 (26720 instances)
    Widest channel between macros: 9.856 um
    Pins checked: 273 (m_axis_call_* right 75 195;  * left 75 195)
    Scan chains: 18 of 18, 4150 flops

The flow's own report gives -39.9 ps, on a path from ``scan_en`` to the scan-enable pins of the link slices. The flow
leaves ``scan_en`` free with half a period of input delay so that repair sees the shift paths; the committed functional
SDC holds it at 0, and in the shift mode the period is 10 ns, so this is not a functional miss. The top synthesized to
18,439 cells before scan and repair, about 30% over the planned 14,000; 25 two-entry register slices on 64-bit links make
up most of it.

Not checked here: paths inside the engines (the views have ideal clocks and placement wires), and the engines' clock
latency, which the top's clock tree must balance. Both wait for the routed engine.
