Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each looking for one
kind of failure: ordinary operation, limits and mode changes, and budgets. A second review of the plan added DR12 to
DR15. Each row gives the failing case, its severity, the fix now in the specification and the test or run that covers it.
Bench runs are named as in ``designs/engine.json`` and ``designs/cluster.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - DR1
     - Four lanes, commit depth 4. A parent's last child is still in the pipeline when the next pop commits the
       competing call at the same flow. The late child enters afterwards with the old call and can later be popped,
       so the record mixes two paths and its predicted signals no longer follow from its calls.
     - high
     - A child that enters after a commit is checked against the committed call and dropped if it differs. Child
       locations are reserved at the pop.
     - Engine run ``dr1`` (wells chosen for late-child drops and bank-full victims); the record replay check in both
       benches.
   * - DR2
     - Four lanes in a plain chain put four 16 x 16 multiply-adds in the word loop, about 4,000 ps at SS against
       1,141 ps.
     - high
     - Look-ahead form: one multiply-add in the loop, prefix products and own terms before it, expansion after it.
     - Placed timing of the engine at SS, with the loop path reported; bit-exact agreement of RTL and model.
   * - DR3
     - The engine's free area was counted as 7,900 um2; it is 8,520 um2, so the planned cells would sit at 51.6%.
     - high
     - The specification counts 8,520 um2 and 4,800 um2 of cells; trial synthesis sets the width.
     - The floorplan check's utilization on the placed engine, in CI.
   * - DR4
     - At two lanes with an even read-to-write depth, child word 0 is written into the macro from which parent word 3
       is read in the same cycle, on every word.
     - medium
     - Even depth and a bubble at four lanes, odd depth and no bubble at two.
     - The wrappers' assertion against two accesses to one macro in a cycle, in every bench run, at both lane settings.
   * - DR5
     - The metric path needs 8 to 10 stages, so one more stage found in closure would change the search order.
     - medium
     - The latency is exactly 10 cycles, and the pop rule is fixed per lane count.
     - The controller's insertion-latency assertion in every run; RTL search order against the model at both settings.
   * - DR6
     - A one-cycle ``clk`` pulse that starts on an edge shared with ``axil_clk`` ends before the next ``axil_clk``
       edge, so a counter in the AXI4-Lite domain misses it.
     - medium
     - Counters live in the ``clk`` domain; only levels cross.
     - Cluster run ``counters`` (events on every ``clk`` phase, counts read over AXI4-Lite).
   * - DR7
     - The flow order spans two registers, so a header accepted between the two writes gets an order nobody wrote.
     - medium
     - Shadow registers and an apply bit; a header in the apply cycle gets the old set.
     - Cluster run ``params`` (header between the writes, in the apply cycle and after it).
   * - DR8
     - With plain registers on both sides of a link, ready dropped at cycle t stops the sender only at t + 3, with
       four beats in flight.
     - medium
     - Every link register is a two-entry register slice with registered ready.
     - Runs ``backpressure`` in both benches (ready held low, toggled every cycle, random), with scoreboards.
   * - DR9
     - At the planned cell count the spine is about 60% full, and about 220 west pins exceed the spine's 182 slots.
     - medium
     - Link slices may use the channel mouths; pins spread over the middle 120 um of the west edge, routed over
       engines 0 and 4 on M6.
     - The cluster placement run and the floorplan check of pin sides and channel widths.
   * - DR10
     - Hold paths left between 0 and 5 ps by the base would each need a touch at the stepping's 10 ps, which is more
       than 3% of the instances.
     - medium
     - The base repairs hold to a margin of at least 5 ps.
     - The stepping ECO runs, with the disturbed-instance count per level.
   * - DR11
     - With synchronous resets, a clock gate whose enable is low during reset leaves its registers at random values.
     - medium
     - Each clock gate is enabled while its domain's reset is asserted.
     - Reset runs from random start states at the minimum lengths; the four-state simulation after reset.
   * - DR12
     - The reset synchronizers' outputs fell as soon as the pin fell, at any point of the cycle, and drove
       synchronous-reset logic and clock-gate enables. Some flow-order bits then reset on one ``axil_clk`` edge and the
       rest on the next, and a header between them captured a mixture; a gate enable changing as its latch closed
       could clip a clock pulse. Neither timing analysis nor RTL simulation sees it.
     - high
     - Both resets are synchronized on assertion as well as release by two plain flops; the minimum lengths include
       that.
     - Reset runs at the minimum length in every ``clk`` phase; the crossings check of the reset synchronizers.
   * - DR13
     - A core reset in mid-packet: the source still holds its next beat valid, and the cleared dispatcher takes it as
       a header. A cut record without TLAST joins the next one at the DMA.
     - medium
     - The interface specification states that the source restarts with a header and the DMA drops a cut record
       after a core reset.
     - Cluster run ``resets`` (core reset mid-packet and mid-record, source restarting with a header).
   * - DR14
     - An AXI4-Lite reset cleared the enable and the active parameters on the same edge, while the registered
       ``s_axis_well_tready`` was still high for one ``clk`` cycle, so a header accepted then got the default
       parameters without a flag.
     - medium
     - The enable clears first and the parameters one ``axil_clk`` cycle later.
     - Cluster run ``resets`` (header offered in the cycle after the enable clears).
   * - DR15
     - The base repaired transitions only to 120 ps, so nets left between 90 and 120 ps would exceed the stepping's
       3% budget (832 heavily loaded nets in the multipliers, queue and SRAM outputs alone).
     - medium
     - The base repairs transitions to 90 ps, and each base run records its nets above 90 ps against the budget.
     - Every base run records the count of nets above 90 ps (runs table).
