Integration notes
=================

The cluster (``bc_cluster``) is handed to chip integration as a hardened block with two clocks, two resets, two
AXI4-Stream ports, one AXI4-Lite slave and 18 scan chains. Inside it stand eight hardened engines (``bc_engine``), each
with its own views. Two revisions ship. The base and the second stepping have the same ports, pins, outline, logic and
clock tree, and differ only in buffers and delay cells that the stepping ECO added or resized. Packet formats and
registers are in the interface specification.

The views and figures below are those of release 1.0 (run w7), the last layout signed off at both levels in both
revisions, whose engines have the earlier child rule, unless a figure names another run. Of the RTL at the head of
main, engines have been routed and signed off, but no cluster has passed the sign-off command, so this RTL has no
views to hand over yet. A figure read on c33, the only routed cluster of this RTL, is marked as such: c33 was not
signed off, and its database is lost.

Views
-----

Both revisions are built from the routed databases and are never committed. The base comes from the flow
(``make -k signoff``, or ``make engine-gds`` and ``make cluster-gds``), the stepping from ``make eco-engine eco-cluster``.
Then

.. code-block:: sh

   make views REVISION=base
   make views REVISION=stepping

writes every level's views to ``build/views/REVISION/LEVEL/``. For the engine the files are named ``bc_engine.*``, and
for the cluster ``bc_cluster.*``.

=========================  ===================================================================================
file                       contents
=========================  ===================================================================================
``NAME.gds``               layout as the flow streams it; the cluster's holds the engines' layouts
``NAME.lef``               abstract, with ``SYMMETRY X Y`` so that the cluster can mirror its south row
``NAME_slow.lib``          timing view at SS (0.63 V, 100 C)
``NAME_fast.lib``          timing view at FF
``NAME_typical.lib``       timing view at TT
``NAME.v``                 routed netlist, without fillers, taps and decaps
``NAME_slow.spef``         extracted parasitics for the slow corner
``NAME_fast.spef``         extracted parasitics for the fast corner
``NAME_func.sdc``          constraints of the functional mode
``NAME_shift.sdc``         constraints of the scan shift mode
=========================  ===================================================================================

Each Liberty view is written in a session with only its own corner loaded, because with several corners loaded every
view gets the slow corner's clock-to-output. The views are written from the functional SDC with its
``set_driving_cell`` left out, because ``write_timing_model`` would otherwise count the clock port's driver into every
arc. The PDK has one set of extraction rules, so the slow and fast SPEF come from one extraction, with a resistance
set for every via cut. The SDC files are the committed ones (or the stepping's patched copies) and source the sign-off
command's ``sdc.tcl``, which counts each port budget from the registers' mean clock arrival.

Clocks
------

============  ========  ==============================================================================
clock         period    notes
============  ========  ==============================================================================
``clk``       1,176 ps  core, engines and spine
``axil_clk``  2,352 ps  ``clk`` divided by two at the chip level, rising edges on every second ``clk`` edge
============  ========  ==============================================================================

The two clocks are timed together as synchronous clocks, and every path between them is timed over one ``clk`` period.
The cluster is timed with both clock pins switching at the same instant, so the chip must deliver ``axil_clk`` in phase
with ``clk``. On c33, not signed off, the skew allowed between the two pins is 33 ps with ``axil_clk`` late and
39 ps with ``axil_clk`` early: the crossing paths' worst hold slack at FF each way (``make crossing-report``), while
their setup slack at SS is 520 ps or more each way. The figure for hand-off is the one that ``make crossing-report``
gives on the signed-off cluster. Inside the cluster the ``axil_clk`` root is delayed by buffers at
its port until its registers' mean arrival matches that of ``clk``, which is balanced against the engines' insertion
delay. In the ``shift`` mode both clocks run at 10 ns.

Resets
------

Both resets may be asserted at any time, without regard to the clocks. Each passes a two-flop synchronizer in its own
domain for assertion and release alike, and every register behind it has a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - reset
     - minimum length
     - effect at the ports
   * - ``rst_n``
     - 6 ``clk`` cycles
     - The stream ports go quiet on the fifth ``clk`` rising edge after the pin falls. After release
       ``s_axis_well_tready`` stays low until every engine has left reset.
   * - ``axil_rst_n``
     - 3 ``axil_clk`` cycles (6 ``clk`` cycles)
     - The AXI4-Lite ports go quiet on the third ``axil_clk`` rising edge after the pin falls.

A pin released earlier than that would let a transfer be accepted on the same edge that resets the logic behind the
port. After a core reset the well source must start again with a header, and the result DMA must drop any record that
it was receiving, because records cut by the reset are never finished. An AXI4-Lite reset returns every register to its
default, which disables the cluster, so software must write the parameters, apply them and set ``ENABLE`` again. An
engine used on its own needs its ``rst_n`` low for at least 2 ``clk`` cycles.

Ports and budgets
-----------------

Every external delay counts from the mean clock arrival at the registers behind the port, and the cluster leaves the
rest of the period to the chip. Every input is driven by a ``BUFx2_ASAP7_75t_R`` or equal, and every output drives
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - interface
     - clock
     - external delay
     - notes
   * - ``s_axis_well_``
     - ``clk``
     - 0 to 530 ps
     - inputs and ``tready``
   * - ``m_axis_call_``
     - ``clk``
     - 0 to 470 ps
     - outputs and ``tready``
   * - ``s_axil_``
     - ``axil_clk``
     - 0 to 1,180 ps
     - both directions
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 17 ``axil_clk``
     - 0 to 200 ps
     - ``func`` mode, where the chains carry nothing; the rest of the period covers the wire to an engine
       up to 400 um away
   * - every port
     - both
     - 0 to 2,500 ps
     - ``shift`` mode
   * - ``rst_n``, ``axil_rst_n``
     - own clock
     - one period at most
     - asynchronous, no hold check

Wells, AXI4-Lite, clocks, resets and scan enter on the west edge over its middle 60 um (on M6, within 30 um of the
spine's height, ``CLUSTER_PIN_SPAN``), and calls leave on the east edge over the same span. Signals route up to M7.
Runs up to c19 spread the pins over the middle 120 um.

An engine's link ports (``well_*``, ``call_*``, ``rst_n`` and the scan ports) have 588 ps outside the block in both
directions, about half the period, because the cluster registers both sides of every link.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The cluster's supply pins are its M9 straps (1.6 um wide on a 10 um pitch), and
its M8 and M9 grid is joined to each engine's M5 straps, which are the engine's supply pins, by via stacks through M6
and M7. The static IR budget of 2% of the supply on each rail is shared between the levels, because their drops add.

=========  =============  ===================================  ========
level      share          measured                             run
=========  =============  ===================================  ========
engine     1%             VSS 0.58% (4.04 mV), VDD 0.46%       e16 (w7)
cluster    1%             VDD 0.52% (3.65 mV), VSS 0.50%       c31 (w7)
=========  =============  ===================================  ========

The cluster's figure is measured from its M9 pins, with each engine drawing its own run's 21.4 mW (e16), so the drop of the
chip's own grid up to those pins comes on top of the 2%.

Timing views of the engine
--------------------------

The cluster is closed against the engine's own views, and its flow takes 15% off the early delays of the data arcs of
every hardened block's view (``set_timing_derate -early -data -cell_delay 0.85`` in ``flow/lib/post_cts.tcl``). Flat
timing of both netlists put an engine's earliest output change about 20 ps before its view does, and the derate keeps
that much hold margin at the engine's outputs. The sign-off command reads the views as they are, without the derate.
The SRAMs have a typical timing view only, so they carry 10% of derate against the 5% of every other cell, and every
figure of a path through an SRAM is an estimate. The cluster's own view is written from its routed database in the same
way and carries no derate of its own, so we suggest the same 15% on its early data arcs until flat timing of the chip
confirms hold at its ports.

Scan
----

Every flop but the reset synchronizers is on one of 18 chains, ``scan_in[k]`` to ``scan_out[k]``. Chain ``4c + k``
runs through chain ``k`` of column ``c``'s north engine, then chain ``k`` of its south engine, and ends on a tail of
``clk`` spine flops that the flow sizes so that every ``clk`` chain holds about the same number of flops. A chain
whose two engine chains alone exceed the share takes only its end flop from the spine. The tail runs west
from the column, and its last flop is the free spine flop nearest ``scan_out[4c + k]``, so that the func-mode path to
the pin is short. Chain 16 holds the
rest of the spine's ``clk`` flops and chain 17 its ``axil_clk`` flops. Each engine has four chains of its own.

=======  ============  ============================================  ===========
chain    clock         flops                                         run
=======  ============  ============================================  ===========
0 to 15  ``clk``       3,989 to 3,991 (3,988 to 3,990 in the         trial cw, placement
                       engines, 1 spine flop in the tail)
16       ``clk``       3,969                                         trial cw, placement
17       ``axil_clk``  321                                           c31
=======  ============  ============================================  ===========

The long wires of the chains, from each ``scan_in`` pin to its north engine and from each tail to its end flop by the
``scan_out`` pins, carry BUFx12f repeaters at most 60 um apart. ``make scan-shift`` shifted all 18 chains of the routed
c31 with e16 intact (13,520 shift cycles; run w7), whose engines have the earlier child rule. The chains of a routed
cluster of the RTL at the head of main have not been shifted.

To shift, hold ``scan_en`` high, keep both resets released, run both clocks at 10 ns in phase and present one bit a
chain on each rising edge. The scan flops (``SDFH``) have only an inverting output, so a chain's output is its input
inverted once for every flop and link inverter on it, and the first bit in appears at ``scan_out`` after as many
cycles as the chain has flops. ``scan_en`` also drives the test enable of every clock gate. ``make scan-shift``
simulates this on the routed netlists (``scripts/scan_shift/run.py``) and checks every chain's length, polarity and a
pattern through it.

Second stepping
---------------

The stepping holds hold uncertainty to 10 ps at SS and FF and data transitions to 90 ps, and keeps everything else of
the base. It is an ECO on each level's routed base that may add buffers and delay cells or resize them and swap their
threshold flavour, touching at most 3% of the level's instances. The ECO on the engine runs first, and the cluster's
then runs on the engine's stepping views.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - added
     - resized
     - swapped
     - moved
     - disturbed
     - share
     - run
   * - engine
     - 43,743 (45,508 in the ECO report)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.00% (3% allows 1,312)
     - s10 on e16, run w7 (runs/2026-12-26-run-w7.rst); s1 to s9 on the engines before gave the same
   * - cluster
     - 28,240 (34,412 in the ECO report, taps and decaps in)
     - 8 (5 buffers, 3 delay cells)
     - 0
     - 1 (a BUFx2 from LVT to SLVT)
     - 0
     - 9
     - 0.03% (3% allows 847)
     - the ECO on c31, run w7 (runs/2026-12-26-run-w7.rst); on c28 (run w5) it disturbed 58 of 27,324, on c23 40 of
       27,234, on trial c25 70 of 27,190, on c20 (c20b) 164 of 27,053, on c19 309 of 27,420 and on c18f 313 of 33,208
       in the ECO report's count

Both revisions are signed off on these databases, built by one ``make -k signoff`` from an empty folder (run w7):
SIGNOFF PASS on ``signoff/engine.toml``, ``signoff/cluster.toml``, ``signoff/engine_stepping.toml`` and
``signoff/cluster_stepping.toml`` with ``--release`` after the make, the two cluster configurations after a
``--record`` run of their own. The views described above were built from them in w7's folder (``make views
REVISION=base``, 2 minutes 29 seconds; ``REVISION=stepping``, 2 minutes 9 seconds).

For the RTL at the head of main, the engine's stepping in run w13 (runs/2026-12-28-run-w13.rst) disturbed no
instance (0 of 59,007 in the ECO report; ``make eco-disturbed`` allows 1,717) and gave SIGNOFF PASS on
``signoff/engine_stepping.toml``; no stepping of a cluster of this RTL has been built.

The counts come from ``make eco-disturbed LEVEL=engine|cluster`` (``scripts/eco_compare.tcl``), which compares the
stepping's final database with the base's by instance name and leaves fillers, decaps, taps and end caps out. The
split into added, resized, swapped and moved cells is the ECO's own report (``6_0_eco.rpt``).
