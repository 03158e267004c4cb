Cluster stepping ECO on c23
===========================

The ECO of c20b (eco/stepping.tcl at c0d126b, route_repair.tcl at 23d8033, three rounds, a new session after
DRT-1231) on the signed-off base c23, with s4's engine stepping views.

What ran
--------

The commands of eco/Makefile's ``eco_stage`` recipe by hand in the copy folder of c23 at 758f5bc (8 threads,
``ROUTE_REPAIR_REROUTE=touched``, ECO_SLEW 90, ECO_HOLD_MARGIN 5, ECO_ROUNDS 3), then ``do-6_report do-gds``, from
12:10 to 13:40 UTC beside c23's sign-off and the whole run w2.

- Session 1 stopped after 8 minutes with DRT-1231 on ``u_link_0.u_call_north.skid_data[40]$_DFFE_PP_/SE``
  (``net13891``), session 2 after 12 minutes on ``u_link_0.u_well_south.skid_data[30]$_DFFE_PP_/SE`` (``net8821``,
  the pin that had stopped c20's third and fourth attempts). Session 3 unrouted both nets from the start and routed
  every round to 0 markers. Both pins are scan-enable pins of link skid registers near the added cells. Since the
  recipe then allowed three sessions, 6665690 allows five.

Figures
-------

==========================================  ==========  ==========
``6_0_eco.rpt``                              before      after
==========================================  ==========  ==========
data pins over 90 ps, SS                     1           0
worst data transition, SS                    90.6 ps     within 90
worst hold slack, FF (10 ps uncertainty)     +7.6 ps     +8.3 ps
worst hold slack, SS                         +26.7 ps    +26.4 ps
setup WNS, SS                                +48.9 ps    +48.8 ps
router markers                               0           0
instances added / resized / moved                        40 / 0 / 0
instances disturbed                                      40 (0.12% of 33,406)
==========================================  ==========  ==========

Own stepping checks (by hand in the same folder, 2 threads), all pass:

- disturbed: 40 instances (0.15% in ``make eco-disturbed``'s count, 3% allows 817);
- only buffers and delay cells off the clock tree were touched;
- hold buffers 1.96% of the cell area;
- SLVT 7.3% of the cells;
- every one of 84,162 data pins within 90 ps at SS and at FF (5,686 clock pins left out), on a new extraction;
- flat timing with s4's engines in func and shift at SS and FF, with the stepping's 10 ps hold uncertainty: func
  setup +9.9 ps at SS, hold +7.7 ps at FF (func and shift).

Sign-off
--------

``signoff run signoff/cluster_stepping.toml`` (8 threads, with the make's ``-D`` arguments and the pending rows of
758f5bc, 13:40 to 14:12 UTC): **SIGNOFF OPEN cluster_stepping: 28 passed; open: electrical, record; not applicable:
lock, antenna, rebuilt, faults**. ``frozen`` passes with 0 changes of logic, ports, pins, pin order, outline and clock
tree against c23; ``slack`` gives setup +48.80 ps at SS and hold +8.28 ps at FF with 10 ps of hold uncertainty;
``clocks`` passes (51.7 ps at TT); drc 0, LVS, IR 0.52%. ``record`` is open because ``runs/signoff.csv`` has no
stepping row for the cluster yet; it was not written, since the run is not a PASS. Its ``electrical`` check fails on 4 clock-tree pins over 90 ps at SS (worst
``clkbuf_leaf_174_clk_regs/A``, 94.4 ps) and on no data pin. The stepping's SDC holds data nets to 90 ps with
``set_max_transition -data_path 90 [all_clocks]`` over the base's 120 ps, which is what the requirement asks; the timer
in the command takes a clock-network pin as a clock pin for its limit only when the clock is ideal (OpenSTA's
slew-limit check asks ``isIdealClock``), so a propagated tree is judged at the data-path limit. The pending row of
``cluster_stepping:electrical`` therefore now starts with 'tool:', and ``make eco-transition`` stands in for the
data-net limit. The design could meet the stricter reading too: the base's clock split after routing acts only over
108 ps at SS, and a target under 90 ps would split these four inputs and c20's 23 before the tree is frozen. That has
not run.
