Integration notes
=================

The cluster is a hardened block with two clocks, two resets, two AXI4-Stream ports and one AXI4-Lite slave. This page
lists what the chip around it must provide. Formats and registers are in the interface specification.

Clocks
------

``axil_clk`` is ``clk`` divided by two at the chip level, with its rising edges on every second rising edge of ``clk``.
The two are timed together as synchronous clocks, so the chip must keep their skew at the cluster's pins within the
budget of a synchronous crossing, and both are balanced against the engines' insertion delay inside the cluster. In the
``shift`` mode both run at 10 ns.

Resets
------

Both resets may be asserted at any time, without regard to the clocks. Each is synchronized inside the cluster for
assertion and release, so it acts two of its own clock's edges after the pin moves. Hold ``rst_n`` low for at least six
``clk`` cycles and ``axil_rst_n`` for at least three ``axil_clk`` cycles.

* After a core reset the well source must start again with a header, and the result DMA must drop any record that it was
  receiving, because records cut by the reset are never finished.
* An AXI4-Lite reset returns every register to its default, which disables the cluster. Software must write the
  parameters, apply them and set ``ENABLE`` again.

Ports and budgets
-----------------

================  =====================  ======================================
interface         external delay         notes
================  =====================  ======================================
``s_axis_well_``  0 to 530 ps            driven by a ``BUFx2_ASAP7_75t_R`` or
                                         equal
``m_axis_call_``  0 to 470 ps            10 fF load
``s_axil_``       0 to 1,180 ps          on ``axil_clk``
scan              0 to 2,500 ps          ``shift`` mode only
================  =====================  ======================================

Wells and AXI4-Lite enter on the west edge over its middle 120 um and calls leave on the east edge. Signals route up to M7,
and the cluster's supply pins are its M9 straps.

Test
----

The cluster has 18 scan chains (``scan_in[17:0]`` to ``scan_out[17:0]``). Chain ``4c + k`` runs through engine
column ``c``'s north engine chain ``k`` and then its south engine chain ``k``. Chain 16 holds the spine's ``clk``
registers and chain 17 its ``axil_clk`` registers. Scan flops invert, so a chain's output is its input inverted once for
every flop in it. ``scan_en`` also drives the clock gates' test enable.

Power
-----

The static IR budget of 2% per rail is split 1% to the engine and 1% to the cluster. The chip's grid must keep its own
drop to the cluster's M9 pins within what is left of the chip budget.
