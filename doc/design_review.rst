Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each looking for one
kind of failure: ordinary operation, limits and mode changes, and budgets. A second review of the plan added DR12 to
DR15. DR16 was found after the design, on noise-free wells, and changed the child rule. Each row gives the failing case, its severity, the fix now in the specification and the test or run that covers it.
Bench runs are named as in ``designs/engine.json`` and ``designs/cluster.json``, and layout runs as in the runs table
(``runs/README.rst``).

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
     - Engine run ``dr1`` (case ``engine_dr1``, where every well has late-child drops and bank-full victims)
       and the record replay in every run of both benches. Not covered at two lanes: ``engine_dr1_lanes2`` is
       generated, but no bench run builds the engine with ``WINDOW_LANES = 2``.
   * - DR2
     - Four lanes in a plain chain put four 16 x 16 multiply-adds in the word loop, about 4,000 ps at SS against
       1,141 ps.
     - high
     - Look-ahead form: one multiply-add in the loop, prefix products and own terms before it, expansion after it.
     - Run r1: the loop path ends at ``u_extend.g_wide.u_phasing.carry[15]/D`` with +91.6 ps after placement,
       and r3's routed setup WNS at SS is +8.1 ps. Bit-exact agreement in the unit test ``tb/unit/extend`` at four
       and two lanes and in every bench run.
   * - DR3
     - The engine's free area was counted as 7,900 um2; it is 8,520 um2, so the planned cells would sit at 51.6%.
     - high
     - The specification counts 8,520 um2 and 4,800 um2 of cells; trial synthesis sets the width.
     - The floorplan check in CI (``scripts/check_floorplan.tcl``, 56% within 5 points), 59.2% on r3.
   * - DR4
     - At two lanes with an even read-to-write depth, child word 0 is written into the macro from which parent word 3
       is read in the same cycle, on every word.
     - medium
     - Even depth and a bubble at four lanes, odd depth and no bubble at two.
     - The wrappers' assertion in every bench run, at four lanes. Not covered at two lanes, because no bench run
       builds the engine with ``WINDOW_LANES = 2`` and ``tb/unit/extend`` has no SRAMs.
   * - DR5
     - The metric path needs 8 to 10 stages, so one more stage found in closure would change the search order.
     - medium
     - The latency is exactly 10 cycles, and the pop rule is fixed per lane count.
     - The controller's insertion-latency assertion in every bench run, and the search order through the records
       of every run, at four lanes. Not covered at two lanes, because no bench run builds the engine with
       ``WINDOW_LANES = 2``.
   * - DR6
     - A one-cycle ``clk`` pulse that starts on an edge shared with ``axil_clk`` ends before the next ``axil_clk``
       edge, so a counter in the AXI4-Lite domain misses it.
     - medium
     - Counters live in the ``clk`` domain; only levels cross.
     - Cluster run ``counters`` (events in both ``clk`` cycles of an ``axil_clk`` period, counts read over
       AXI4-Lite).
   * - DR7
     - The flow order spans two registers, so a header accepted between the two writes gets an order nobody wrote.
     - medium
     - Shadow registers and an apply bit; a header in the apply cycle gets the old set.
     - Cluster run ``params`` (a well sent between the two flow-order writes, and headers timed around the
       apply one ``clk`` cycle apart).
   * - DR8
     - With plain registers on both sides of a link, ready dropped at cycle t stops the sender only at t + 3, with
       four beats in flight.
     - medium
     - Every link register is a two-entry register slice with registered ready.
     - Runs ``backpressure`` in both benches (ready held low, toggled every cycle and random), with
       scoreboards.
   * - DR9
     - At the planned cell count the spine is about 60% full, and about 220 west pins exceed the spine's 182 slots.
     - medium
     - Link slices may use the channel mouths; pins spread over the middle of the west edge (120 um up to run
       c19, 60 um since, so that port nets over engines 0 and 4 stay short enough for the stepping's 90 ps), routed
       over engines 0 and 4 on M6.
     - The cluster placement run r1 and the routed run c6. The floorplan check of pin sides and channel widths
       passes on c6 (widest channel 9.856 um, spine 9.46 um).
   * - DR10
     - Hold paths left between 0 and 5 ps by the base would each need a touch at the stepping's 10 ps, which is more
       than 3% of the instances.
     - medium
     - The base repairs hold to a margin of at least 5 ps.
     - The stepping ECO (``make eco-engine eco-cluster``) with ``make eco-disturbed`` at each level. The engine's
       base (e7) left hold at +8.1 ps at FF under the stepping's 10 ps, and its ECO (s1) disturbed 0 instances; the
       rebuilt base e8 left +6.9 ps, and its ECO (s2) disturbed 0 too; e10 left +7.7 ps, and s3 disturbed 0. The
       cluster's base c18f left +1.2 ps at FF,
       and its first ECO reached +8.2 ps by disturbing 313 instances (0.94%), but missed transitions and setup
       (runs/2026-12-24-stepping-cluster-c18f.rst). The signed-off base c23 left +12.6 ps at FF, and its ECO
       disturbed 40 instances (0.15% by ``make eco-disturbed``), ending at +8.28 ps with 10 ps of uncertainty
       (runs/2026-12-25-stepping-cluster-c23.rst). The whole run w3 left +12.87 ps on e13 and +10.73 ps on c27 at FF
       (runs/2026-12-25-whole-run-w3.rst). Trial c25 left +3.2 ps, and its ECO disturbed 70 instances (0.26%),
       ending at +8.09 ps; c26, with ac0a3ae's grouping, left +12.37 ps (runs/2026-12-25-cluster-c25-c26.rst).
       Run w5 at 20caf49 left +9.70 ps on c28 at FF, and its ECO disturbed 58 instances (0.21% by ``make eco-disturbed``),
       ending at +8.0 ps in its report and +7.17 ps at sign-off; the engine's stepping s7 on e13 disturbed 0 (runs/2026-12-25-run-w5.rst).
       Run w7 at 61fdfff, from an empty folder, left +13.12 ps on c31 at FF, and its ECO disturbed 9 instances
       (0.03%), ending at +8.12 ps at sign-off with 10 ps of uncertainty; e16 left +11.76 ps, and s10 disturbed 0
       (runs/2026-12-26-run-w7.rst).
   * - DR11
     - With synchronous resets, a clock gate whose enable is low during reset leaves its registers at random values.
     - medium
     - Each clock gate is enabled while its domain's reset is asserted.
     - Engine runs ``reset`` and cluster runs ``resets``, from random start states, the cluster's at the minimum
       lengths. The four-state runs after reset (``make fourstate``).
   * - DR12
     - The reset synchronizers' outputs fell as soon as the pin fell, at any point of the cycle, and drove
       synchronous-reset logic and clock-gate enables. Some flow-order bits then reset on one ``axil_clk`` edge and the
       rest on the next, and a header between them captured a mixture; a gate enable changing as its latch closed
       could clip a clock pulse. Neither timing analysis nor RTL simulation sees it.
     - high
     - Both resets are synchronized on assertion as well as release by two plain flops; the minimum lengths include
       that.
     - Cluster runs ``resets``, with each reset started in both ``clk`` cycles of an ``axil_clk`` period and
       both at their minimum length. The sign-off command's crossings check of the reset synchronizers (c6).
   * - DR13
     - A core reset in mid-packet: the source still holds its next beat valid, and the cleared dispatcher takes it as
       a header. A cut record without TLAST joins the next one at the DMA.
     - medium
     - The interface specification states that the source restarts with a header and the DMA drops a cut record
       after a core reset.
     - Cluster runs ``resets`` (core reset in mid-packet and mid-record, source restarting with a header).
   * - DR14
     - An AXI4-Lite reset cleared the enable and the active parameters on the same edge, while the registered
       ``s_axis_well_tready`` was still high for one ``clk`` cycle, so a header accepted then got the default
       parameters without a flag.
     - medium
     - The enable clears first and the parameters one ``axil_clk`` cycle later.
     - Cluster runs ``resets`` (headers offered around an AXI4-Lite reset, one in the cycle after the enable
       clears).
   * - DR15
     - The base repaired transitions only to 120 ps, so nets left between 90 and 120 ps would exceed the stepping's
       3% budget (832 heavily loaded nets in the multipliers, queue and SRAM outputs alone).
     - medium
     - The base repairs transitions to 90 ps, and each base run records its nets above 90 ps against the budget.
     - Run r1 recorded 87 pins above 90 ps after placement. The routed runs r3 and c6 recorded no such count.
       ``make eco-transition ECO_VARIANT=base`` reads 152 pins above 90 ps at SS on r3's database and 1,261 on
       c6's. The repair stage after detailed routing (``flow/lib/route_repair.tcl``) reports the count of every
       later base run: 0 on the engines e9 and e10 at SS and FF, 47 pins at SS on the cluster c18 after its one
       round, which the cluster's first ECO took to 26 (worst 140.1 ps) instead of 0, 40 on c19, and 1 (90.6 ps)
       on c23 after two rounds, which its ECO took to 0 with 40 added buffers (runs/2026-12-25-stepping-cluster-c23.rst).
       The whole run w3 left 0 on e13 and 2 (worst 105.1 ps) on c27 (runs/2026-12-25-whole-run-w3.rst); trial c25
       left 1 (91.4 ps), which its ECO took to 0, and c26 left 1 (91.0 ps) (runs/2026-12-25-cluster-c25-c26.rst).
       Run w5 left 3 (worst 105.1 ps) on c28, which its ECO took to 0; run w4 left 4 (worst 115.6 ps) on c29, and
       its ECO left 2 (115.0 and 108.8 ps, nets whose drivers are already BUFx12f), so that stepping fails
       ``electrical`` (runs/2026-12-25-run-w5.rst). With the ECO's repeaters (3df3836), c29's stepping ECO left 0,
       and ``cluster_stepping`` passed. Run w6 left 8 on c30, 2 of them over the base's 120 ps (366.7 and 258.6 ps);
       the post-route repair's final rounds (72895f1) took c30's worst to 108.2 ps with 2 left over 90 ps
       (runs/2026-12-26-run-w6.rst). Run w7, the first whole run with the final rounds, left 0 on e16 and 2 (102.4
       and 99.9 ps) on c31, both on nets across engine 2 that the final rounds' BUFx12f drivers did not keep, and
       its ECO took them to 0 with 8 cells (runs/2026-12-26-run-w7.rst). Each rebuild reports its count; none is
       bound to leave 0.
   * - DR16
     - The four children were the lengths nearest ``O(F) >> 11``. Once the templates dephase, a homopolymer's signal
       falls well below ``h * 0x800``: a noise-free well with one base a flow and five at flow 140 reads
       ``O = 0x1762`` (2.9 bases) there, gets the children 3, 2, 4 and 1, and loses the true call for good.
       13 to 15 of 16 random noise-free wells came back with wrong calls.
     - high
     - The children are the lengths nearest ``O(F)`` by the estimate ``L + h * G`` (the path's lag signal and
       in-phase fraction), worked out in the sweeps that make the path (specification, "The four children").
     - Engine run ``noise_free`` and cluster run ``noise_free`` (16 random noise-free wells and the well above,
       every call right), which fail on the old rule. ``tb/run.sh engine`` also runs ``noise_free`` at two lanes,
       where the well above keeps one wrong call (flow 462) in the tail that the budget's end commits: a 2-base
       child predicts within the bias of the 1-base one so late in the well, and the search spends its budget on
       paths of equal metric. That run fails and is listed in the README.
