Engine clock tree, routing and first sign-off
=============================================

The engine went through the clock tree, routing and the finishing steps three times. The first run (r2) showed what the
clock tree costs in hold buffers and where the router gets stuck. A trial from r2's placement (reorder) tested scan chains
that follow the tree, and r3 took all the fixes. r3 is the base that the cluster's views come from.

Clock tree
----------

The SRAMs' clock pins are taken off the clock net before ``clock_tree_synthesis`` and each one gets a buffer fed from
the same net as its nearest leaf buffer (``flow/lib/pre_cts.tcl``, ``flow/lib/post_cts.tcl``). Repair then runs on the
committed constraints, read again after the tree is built, so that the port budgets count from the registers' mean
arrival. In r2, hold repair after the tree inserted 4,658 buffers::

    [INFO RSZ-0046] Found 3563 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4658 hold buffers.

3,071 of the buffered endpoints were scan inputs (``SDFH/SI``). The chains had been stitched by location before the tree
existed, and about 5,100 of the 6,546 links joined flops under different leaf buffers, so each shift path saw the skew
between two leaves. ``flow/lib/scan_reorder.tcl`` now threads every chain leaf by leaf once the tree is built. The chains
keep their flops and scan ports, and the link count across leaves falls to 678::

    [INFO FLW-0950] Scan chain 0: 1636 flops under 118 leaves, leaf changes 1092 before and 117 after.
    [INFO RSZ-0046] Found 784 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 804 hold buffers.

Routing
-------

r2 global-routed with no overflow, but detailed routing stalled at ten markers for several iterations and was stopped::

    [INFO DRT-0199]   Number of violations = 10.

Six markers were in two groups, each with one clear cause. Three link pins on M5 (``well_data[10]``, ``[31]``, ``[52]``)
were one track from the 120 nm supply straps, and wide metal needs more than the minimum spacing. The pins now keep one
more track from a strap (``flow/engine/pins.tcl``). Three more sat where a stacked SRAM's lowest pin (``rd_out[0]``, 48 nm
above its edge) met the obstruction of the SRAM below. Stacked SRAMs now stand 1.08 um apart (``SRAM_STACK_GAP``). The
other four were M3 and M4 spacing faults to the M2-to-M5 via stacks in the queue area, which the router cleared in r3.
In r3 detailed routing finished clean::

    [INFO DRT-0199]   Number of violations = 14322.  1758.  1118.  23.  2.  2.  0.

Results
-------

===============================  ============  =============  ======================================
figure                           r2            r3             source
===============================  ============  =============  ======================================
hold buffers after the tree      4,658         804            4_1_cts.log
global-route overflow            0             0              5_1_grt.log
router markers                   10 (stuck)    0              5_2_route.log
setup WNS, SS                                  +8.1 ps        sign-off, func
hold WNS, FF                                   +4.7 ps        sign-off, func and shift
placed cells                                   43,139         sign-off placement
cell area                                      6,471 um2      sign-off placement
utilization, cells over core                                  58.7% (6,471 / (14,200 - 3,180))
less macros
SLVT share of cells                            12.4%          ``make -C flow engine-report``
clock latency and skew, SS                     248 ps, 34 ps  sign-off clocks
power, workload                                21.2 mW        sign-off power (12.1 mW in the SRAMs)
IR drop                                        0.50%          sign-off ir, against 1%
DRC                                            0              sign-off drc (12,588 stock markers)
===============================  ============  =============  ======================================

``signoff run signoff/engine.toml`` on r3 (flow scripts of 01e67e4) gave FAIL with three checks failing. lock, design,
bench, coverage, mutants, gatesim, equiv, lvs, crossings, slack, clocks, sdc, routing, drc, power and ir passed.

- electrical: 18 pins over the 120 ps transition limit at SS, worst 132.1 ps, all on the scan enable's buffer tree. The
  flow repairs transitions only before detailed routing, where these nets were estimated under 90 ps.
- rtl: 1,443 registers of the queue differ from the RTL in the random runs. Eight registers of the RTL, among them
  ``u_queue.order_q[8][14]`` and ``u_extend.u_metric.partial[0][0]``, are not in the netlist. equiv (netlist against the
  synthesized netlist) and gatesim (the bench on both netlists) pass, so we suspect the unmatched start states, but this
  is not proved.
- record: the figures are not recorded yet.

The first two stand in ``signoff/pending``. Hold at FF is 4.7 ps. That is above zero but just under the 5 ps that the
stepping assumes, because routing took about 5 ps from paths that repair had left at 10 ps.

Not done
--------

A repair after detailed routing on extracted wires was tried on r3 and dropped for now. With the SPEF read back it found
the 18 pins, but the incremental detailed route then rebuilt pin access for the whole block and ran with 540,000 markers
in its first iteration. The flow's scripts changed after r3 (scan enable with no input delay, ``flow/lib/free_scan_enable.tcl``),
so ``make signoff`` will rebuild the engine from its floorplan.
