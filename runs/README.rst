Runs
====

One row a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup uncertainty and the
committed functional SDC. Up to r1 it rests on placement estimates with ideal clocks and hold is at FF before the clock
tree. From r3 on, routed runs give the sign-off command's figures on extracted wires. The SRAMs have a typical view
only, so paths through them are estimates, and so is the cluster's timing wherever it rests on the engine's view.
Overflow and DRC are blank until a run reaches global and detailed routing. Flow variants are folders under ``build/flow/`` (``FLOW_VARIANT``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - lanes4, lanes2
     - 3a63a78
     - engine
     - synthesis
     -
     -
     -
     -
     -
     - 38,962 / 34,480 cells
     - `engine trial synthesis <2026-12-22-engine-trial-synthesis.rst>`_
   * - trial (90 um)
     - 68f7b71
     - engine
     - global placement
     -
     -
     -
     -
     -
     - 72.8% utilization
     - `engine width <2026-12-22-engine-width.rst>`_
   * - w104
     - 68f7b71
     - engine
     - detailed placement
     - -3.8
     - -3.8
     -
     -
     -
     - 59.5% utilization
     - `engine width <2026-12-22-engine-width.rst>`_
   * - w110
     - 3a63a78
     - engine
     - detailed placement
     - -4.8
     - -49.1
     - -6.6
     -
     -
     - 55.7% utilization
     - `engine width <2026-12-22-engine-width.rst>`_
   * - r1
     - dd1b584
     - engine
     - detailed placement
     - +20.2
     - 0
     - -6.2
     -
     -
     - 56.1%, 6,181 um2 cells
     - `engine width <2026-12-22-engine-width.rst>`_
   * - r1
     - dd1b584
     - cluster
     - detailed placement
     - +118.8
     - 0
     - -3.6
     -
     -
     - 470 x 270 um, 3,200 um2 cells
     - `cluster placement <2026-12-22-cluster-placement.rst>`_
   * - ci-engine, ci-cluster
     - 3a63a78
     - both
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - `mutants and Yosys part-selects <2026-12-22-mutants.rst>`_
   * - r2
     - 01e67e4 (before)
     - engine
     - detailed routing, stopped
     - +0.1 (global route)
     - 0
     -
     - 0
     - 10 markers, stuck
     - 4,658 hold buffers after the tree
     - `engine clock tree and routing <2026-12-23-engine-route.rst>`_
   * - reorder
     - 01e67e4 (before)
     - engine
     - clock tree
     -
     -
     -
     -
     -
     - 1,487 hold buffers after the tree
     - `engine clock tree and routing <2026-12-23-engine-route.rst>`_
   * - r3
     - 01e67e4
     - engine
     - GDS and sign-off
     - +8.1
     - 0
     - +4.7
     - 0
     - 0
     - 58.7%, 6,471 um2 cells
     - `engine clock tree and routing <2026-12-23-engine-route.rst>`_
   * - ctstrial
     - 21498f3
     - cluster
     - clock tree
     - -47.6
     -
     -
     -
     -
     - 2,892 then 612 hold buffers
     - `cluster clock tree and routing <2026-12-23-cluster-route.rst>`_
   * - c3 to c5
     - f3a1b80
     - cluster
     - global routing, stopped
     -
     -
     -
     - 1,128 / 698 gcells
     -
     -
     - `cluster clock tree and routing <2026-12-23-cluster-route.rst>`_
   * - c6
     - d5b2730
     - cluster
     - GDS and sign-off
     - -91.6
     - -146.5
     - +11.0
     - 0
     - 0
     - 470 x 270 um, 31,891 cells
     - `cluster clock tree and routing <2026-12-23-cluster-route.rst>`_
   * - e4
     - b294aa3
     - engine
     - post-route repair, stopped (out of memory)
     - -1.5 (global route)
     - -2.6
     -
     - 0
     - 7,248 in the reroute
     - 114.144 x 130 um, 53.5% placed
     - `engine at the frozen outline <2026-12-23-engine-e5.rst>`_
   * - e5
     - dd3a235
     - engine
     - GDS and sign-off
     - +6.7
     - 0
     - +5.4
     - 0
     - 0
     - 56.4%, 6,514 um2 cells, 43,226 cells
     - `engine at the frozen outline <2026-12-23-engine-e5.rst>`_
   * - c7
     - 67c083e
     - cluster
     - global routing, stopped
     - -35.4 (clock tree)
     - -55.8
     - +10.0
     - 12,712 gcells
     -
     - 486.576 x 270 um
     - `cluster with the fixes for c6 <2026-12-23-cluster-c7.rst>`_
   * - e6
     - 556edd4
     - engine
     - GDS and sign-off
     - +0.45
     - 0
     - +10.8
     - 0
     - 0
     - 6,559.5 um2 cells
     - `engine with the post-route repair <2026-12-23-engine-e6.rst>`_
   * - gp1, gp2, gp3, gpa to gpe
     - 4b6670a
     - cluster
     - global placement trials
     -
     -
     -
     -
     -
     - HPWL 2.29e5 to 5.60e5 um
     - `cluster overflow cause <2026-12-23-cluster-c8.rst>`_
   * - e7
     - ab8816d
     - engine
     - GDS and SIGNOFF PASS
     - +6.86
     - 0
     - +13.08
     - 0
     - 0
     - 6,564.2 um2 cells, 57.3% of core less SRAMs
     - `engine signed off <2026-12-23-engine-e7.rst>`_
   * - s1
     - ab8816d
     - engine stepping
     - ECO and SIGNOFF PASS
     - +6.86
     - 0
     - +8.08 (10 ps uncertainty)
     - 0
     - 0
     - 0 instances disturbed
     - `engine stepping <2026-12-23-stepping-engine.rst>`_
   * - c8
     - 4b6670a
     - cluster
     - GDS and sign-off
     - -8.05 (-17.9 on scan outputs)
     - -10.1
     - +12.3
     - 0
     - 0
     - 486.576 x 270 um
     - `cluster overflow cause <2026-12-23-cluster-c8.rst>`_
   * - e8
     - ecc624d
     - engine
     - GDS and SIGNOFF PASS, from an empty build folder
     - +3.07
     - 0
     - +11.95
     - 0
     - 0
     - 6,559.5 um2 cells, 57.2% of core less SRAMs
     - `engine rebuilt <2026-12-24-engine-e8.rst>`_
   * - s2
     - 14e802b
     - engine stepping
     - ECO and SIGNOFF PASS
     - +3.07
     - 0
     - +6.95 (10 ps uncertainty)
     - 0
     - 0
     - 0 instances disturbed
     - `engine rebuilt <2026-12-24-engine-e8.rst>`_
   * - c9
     - b8b65c8
     - cluster
     - detailed route; post-route repair not finished
     - +10.1 at global route
     -
     - +10.0 at global route
     - 0
     - 0
     - register clock pins over 60 ps at TT 39 to 0 (estimates)
     - `cluster tree and scan ends <2026-12-24-cluster-c9-c10.rst>`_
   * - c9n
     - b8b65c8
     - cluster
     - c9 finished without repair, sign-off
     - -56.7 on scan_out (core setup met)
     -
     - -1.2 (FF)
     - 0
     - 0
     - 104 data pins over 120 ps, no clock pin
     - `cluster tree and scan ends <2026-12-24-cluster-c9-c10.rst>`_
   * - c10
     - 3e17357
     - cluster
     - detailed route; post-route repair not finished
     - +10.4 at global route
     -
     - +10.0 at global route
     - 0
     - 0
     - scan_out slack +601 ps at the tree (estimates)
     - `cluster tree and scan ends <2026-12-24-cluster-c9-c10.rst>`_
   * - c11a, c11b
     - 3e17357
     - cluster
     - clock tree trials
     - +36.3
     -
     - +10.0
     -
     -
     - 746 registers over 58.8 ps late, against c10's 280
     - `cluster tree and scan ends <2026-12-24-cluster-c9-c10.rst>`_
   * - c12
     - 3e17357 and a trial step
     - cluster
     - clock tree trial
     -
     -
     -
     -
     -
     - latest leaf 89.3 ps late, 209.9 ps after six rounds
     - `cluster tree and scan ends <2026-12-24-cluster-c9-c10.rst>`_
   * - c13
     - c5f4eab
     - cluster
     - global placement, scan shift
     -
     -
     -
     -
     -
     - 18 chains intact, one head flop each on 0 to 15
     - `cluster tree and scan ends <2026-12-24-cluster-c9-c10.rst>`_
   * - c14
     - d7efe83
     - cluster
     - placement, tree
     -
     -
     -
     -
     -
     - 945 hold buffers after the tree
     - `cluster late leaves <2026-12-24-cluster-c14-c17.rst>`_
   * - c15
     - df9df25 without early-leaf buffers
     - cluster
     - global routing (failed)
     -
     -
     -
     - GRT-0116 after repair
     -
     - registers within -51.5 ps of the mean at SS (estimates)
     - `cluster late leaves <2026-12-24-cluster-c14-c17.rst>`_
   * - c16
     - df9df25
     - cluster
     - post-route repair (stopped in round 2)
     - -48.0 after round 1 (flow)
     -
     - +2.1 after round 1
     - 0
     - 0
     - registers within +31.2 ps at SS (estimates)
     - `cluster late leaves <2026-12-24-cluster-c14-c17.rst>`_
   * - c17
     - 5256886
     - cluster
     - routed, one repair round, sign-off
     - -30.2 (scan_in to a chain head)
     -
     - -7.5 (FF)
     - 0
     - 0 markers
     - clocks pass (port registers within 24.2 ps); 5 pins over 120 ps; equiv, rtl fail on 16 engine scan_in inputs
     - `cluster late leaves <2026-12-24-cluster-c14-c17.rst>`_
   * - c17e
     - 7fa232e on c17
     - cluster
     - buffers-only repair round (not finished)
     -
     -
     -
     -
     -
     - 186 buffers, 17 hold buffers, 351 nets rerouted
     - `cluster late leaves <2026-12-24-cluster-c14-c17.rst>`_
   * - c18
     - fb67b51
     - cluster
     - routed, one repair round, sign-off
     - +0.64
     - 0
     - +10.9
     - 0
     - 0 markers
     - planned scan repeaters, port buffers at the edge; flat timing passes; 2 tree-buffer inputs over 120 ps (135.3 ps); equiv, rtl, slack fail only on stale pending rows
     - `cluster c18 <2026-12-24-cluster-c18.rst>`_
   * - c18f
     - 8ffd548 on c18
     - cluster
     - clock split on the routed c18, touched reroute
     - +2.2
     -
     - +11.0
     -
     - 0 markers, drc passes
     - SIGNOFF PASS (29 checks); 2 tree buffers added; flat timing, scan shift, clock report pass
     - `cluster c18 <2026-12-24-cluster-c18.rst>`_
   * - c18f eco
     - 72ffd24 on c18f
     - cluster
     - stepping ECO, first attempt (two rounds)
     - -32.7 (flow)
     - -108.3
     - +8.2 (FF, 10 ps uncertainty)
     -
     - 0 markers
     - 313 instances disturbed (0.94%); 26 data pins over 90 ps, worst 140.1 ps
     - `cluster stepping c18f <2026-12-24-stepping-cluster-c18f.rst>`_
   * - e9
     - 625dc48 to c627f3a
     - engine
     - whole run, first try (stopped three times; machine replaced)
     - +3.6 (flow)
     -
     - +12.0 (FF)
     -
     - 0 markers
     - repair: 0 data pins over 90 ps; no verdict
     - `whole run <2026-12-24-whole-run.rst>`_
   * - e10
     - bc467eb
     - engine
     - whole make -k signoff from an empty folder
     - +5.54
     - 0
     - +12.73
     -
     - 0
     - SIGNOFF PASS (28 checks); own checks pass
     - `whole run <2026-12-24-whole-run.rst>`_
   * - s3
     - bc467eb on e10
     - engine
     - stepping ECO and sign-off
     - +5.54
     - 0
     - +7.73 (10 ps uncertainty)
     -
     - 0
     - SIGNOFF PASS on engine_stepping (29 checks); 0 instances disturbed
     - `whole run <2026-12-24-whole-run.rst>`_
   * - c19
     - bc467eb
     - cluster
     - whole make -k signoff from an empty folder, one repair round
     - +25.9
     - 0
     - -1.86 (FF, one endpoint)
     - 0
     - 0
     - SIGNOFF FAIL: slack, electrical (1 pin at 122.2 ps), record; own checks pass
     - `whole run <2026-12-24-whole-run.rst>`_
   * - c19 eco
     - c0d126b on c19
     - cluster
     - stepping ECO, second attempt (three rounds)
     - -53.0 (flow)
     - -188.7
     - +8.1 (FF, 10 ps uncertainty)
     -
     - 0 markers
     - SIGNOFF FAIL on cluster_stepping (setup -49.0 ps, 45 pins over 90 ps at SS); 309 instances disturbed (1.13%); added buffers legalized up to 57 um away
     - `cluster stepping c19 <2026-12-25-stepping-cluster-c19.rst>`_
   * - pins20
     - c50e772 (then uncommitted)
     - cluster
     - global routing, CLUSTER_PIN_SPAN=20
     -
     -
     - -73.1 after 250 hold iterations (GRT), engine 4's scan_out to a late-leaf flop
     - 0
     -
     - west port nets' mean span 36.3 to 13.1 um
     - `cluster stepping c19 <2026-12-25-stepping-cluster-c19.rst>`_
   * - pins20, pins30, pins40
     - 91cd522
     - cluster
     - global routing without repair, CLUSTER_PIN_SPAN 20, 30, 40
     -
     -
     - -103.0 / -37.7 / -82.5 (FF, GRT estimates)
     - 0
     -
     - largest west input net span 25.7 / 31.7 / 43.0 um; 30 um chosen
     - `cluster pin span <2026-12-25-cluster-pin-span.rst>`_
   * - e11
     - 91cd522
     - engine
     - repair redone (SDC read after the wires), whole-run folder
     - +5.54
     - 0
     - +12.73
     -
     - 0
     - SIGNOFF PASS (28 checks); repair report equal to e10's; stepping s4 changed no instance
     - `cluster c20 <2026-12-25-cluster-c20.rst>`_
   * - s4
     - 91cd522 on e11
     - engine
     - stepping ECO
     - +5.54
     - 0
     - +7.73 (10 ps uncertainty)
     -
     - 0
     - SIGNOFF PASS on engine_stepping (29 checks); 0 instances disturbed; own stepping checks pass
     - `cluster c20 <2026-12-25-cluster-c20.rst>`_
   * - c20
     - 89b8149
     - cluster
     - from the floorplan in the whole-run folder, pins within 30 um, one repair round
     - +45.85
     - 0
     - +3.58 (FF)
     - 0
     - 0
     - SIGNOFF FAIL: clocks (68.7 ps at TT on 3 pins), electrical (place6858/A 127.5 ps), record, and a pending row left under slack, which now passes
     - `cluster c20 <2026-12-25-cluster-c20.rst>`_
   * - c20 eco
     - 89b8149 on c20
     - cluster
     - stepping ECO, third attempt (base with pins within 30 um)
     -
     -
     -
     -
     - 6,592 markers held for 59 iterations
     - stopped after 105 minutes in round 1: its first reroute stopped with DRT-1231 at 6,592 markers, and every later route of that session started and ended there (cause found in c20b)
     - `cluster stepping c20 <2026-12-25-stepping-cluster-c20.rst>`_
   * - c21b
     - 5fd6c34, ROUTE_REPAIR_ROUNDS=1
     - cluster
     - trial: c20's routing repaired again with the clock split at 65 ps
     - +37.7 (flow)
     - 0
     - -49.9 (FF, flow)
     -
     - 0
     - 58 clock pins split, one of them a tree buffer's output (a fault of the split, mended since), which left a clock net undriven; target kept at 108 ps
     - `cluster c20 <2026-12-25-cluster-c20.rst>`_
   * - c22
     - c035748, 531d995 on c20
     - cluster
     - repair redone on c20's routing: two rounds, register clock split at 60 ps
     - +40.85
     - 0
     - +9.31 (FF)
     -
     - 0
     - partial sign-off: clocks and slack pass (51.2 ps at TT), electrical fails on place6858/A at 122.2 ps (a detoured net)
     - `cluster c22 and c23 <2026-12-25-cluster-c22-c23.rst>`_
   * - c23
     - 23d8033 on c20
     - cluster
     - repair redone on c20's routing: c22 plus BUFx12f drivers for nets over the limit two rounds running
     - +48.00
     - 0
     - +12.61 (FF)
     -
     - 0
     - SIGNOFF PASS (28 checks), recorded; own checks pass
     - `cluster c22 and c23 <2026-12-25-cluster-c22-c23.rst>`_
   * - c20b
     - 531d995 on c20
     - cluster
     - stepping ECO, fourth attempt (new session after DRT-1231)
     - +45.49
     - 0
     - +8.05 (FF, 10 ps uncertainty)
     -
     - 0 markers
     - partial sign-off: slack and frozen pass, electrical fails on 23 frozen tree pins over 90 ps at SS; 164 instances disturbed (0.49%); own stepping checks pass
     - `cluster stepping c20b <2026-12-25-stepping-cluster-c20b.rst>`_
   * - e12, s5
     - 531d995
     - engine
     - whole make -k signoff from an empty folder (w2)
     - +6.40
     - 0
     - +12.35 (FF)
     -
     - 0
     - SIGNOFF PASS (28 checks); stepping s5 changed no instance
     - `whole run w2 <2026-12-25-whole-run-w2.rst>`_
   * - c24
     - 531d995
     - cluster
     - whole make -k signoff from an empty folder (w2), two repair rounds
     - +36.5 (flow)
     - 0
     - +12.8 (FF, flow)
     - 0
     - 0
     - every item of electrical and clocks passes; own checks pass; see the record for the verdict
     - `whole run w2 <2026-12-25-whole-run-w2.rst>`_
   * - c23 eco
     - 758f5bc on c23
     - cluster
     - stepping ECO on the signed-off base (three sessions after DRT-1231)
     - +48.80
     - 0
     - +8.28 (FF, 10 ps uncertainty)
     -
     - 0
     - SIGNOFF OPEN on cluster_stepping (28 checks pass; electrical open on 4 frozen tree pins, a tool: row; record not written); 40 instances disturbed (0.12%); own stepping checks pass; views of both revisions build
     - `cluster stepping c23 <2026-12-25-stepping-cluster-c23.rst>`_
   * - e13, s6
     - f1e51ca
     - engine
     - whole make -k signoff from an empty folder (w3)
     - +5.83
     - 0
     - +12.87 (FF)
     -
     - 0
     - SIGNOFF PASS (28 checks); stepping s6 changed no instance
     - `whole run w3 <2026-12-25-whole-run-w3.rst>`_
   * - c27
     - f1e51ca
     - cluster
     - whole make -k signoff from an empty folder (w3), two repair rounds
     - +38.76
     - 0
     - +10.73 (FF)
     - 0
     - 0
     - SIGNOFF PASS (29 checks, record within 2% of c23); every own check passes; base verdicts of both levels 4 h 24 min from an empty folder
     - `whole run w3 <2026-12-25-whole-run-w3.rst>`_
   * - c27 eco
     - f1e51ca on c27
     - cluster
     - stepping ECO inside the whole run w3 (three sessions after DRT-1231)
     - +40.0 (flow)
     - 0
     - +8.1 (FF, 10 ps uncertainty, flow)
     -
     - 0 markers
     - 62 instances disturbed (0.19%); engine_stepping on s6 SIGNOFF PASS (29); cluster_stepping stopped 741 s in, electrical open on the tool row (26 tree pins up to 102.7 ps)
     - `whole run w3 <2026-12-25-whole-run-w3.rst>`_
   * - c25
     - f1e51ca with ROUTE_REPAIR_CLOCK_SLEW=85, on c20's routing
     - cluster
     - post-route repair again (finish), clock split target 85 ps
     - +37.60
     - 0
     - +3.16 (FF)
     -
     - 0
     - clock pins over 90 ps at SS 27 to 0; slack, clocks, electrical pass; whole sign-off 27 pass, levels and record fail for the copy folder's missing engine report; transitive grouping re-split in round 2
     - `cluster c25 and c26 <2026-12-25-cluster-c25-c26.rst>`_
   * - c25 eco
     - f1e51ca on c25
     - cluster
     - stepping ECO (two sessions after DRT-1231)
     - +39.57
     - 0
     - +8.09 (FF, 10 ps uncertainty)
     -
     - 0
     - cluster_stepping: electrical passes; SIGNOFF OPEN with only record open (29 passed); the --record run wrote the rows and failed only on the stale pending row; 70 instances disturbed (0.21%); own stepping checks pass
     - `cluster c25 and c26 <2026-12-25-cluster-c25-c26.rst>`_
   * - c26
     - ac0a3ae on c20's routing
     - cluster
     - post-route repair again (finish), at most 4 loads a split buffer
     - +43.97
     - 0
     - +12.37 (FF)
     -
     -
     - clock pins over 90 ps at SS 27 to 0, no split in round 2; slack, clocks, electrical pass; whole sign-off and stepping not run
     - `cluster c25 and c26 <2026-12-25-cluster-c25-c26.rst>`_
   * - e13, s7
     - 20caf49
     - engine
     - make -k signoff (w5) from w3's base results; stepping s7 redone
     - +5.83
     - 0
     - +12.87 (FF); s7 +7.87 (FF, 10 ps uncertainty)
     -
     - 0
     - SIGNOFF PASS (28 checks) and engine_stepping SIGNOFF PASS (29); s7 changed no instance; --release passes on both
     - `run w5 <2026-12-25-run-w5.rst>`_
   * - c28
     - 20caf49
     - cluster
     - make -k signoff (w5): post-route repair with the split at 85 ps, two rounds, from w3's detailed route
     - +24.74
     - 0
     - +9.70 (FF)
     - 0
     - 0
     - SIGNOFF PASS (29 checks); clock pins over 90 ps at SS 25 to 0 (17 splits, none in round 2); every own check passes
     - `run w5 <2026-12-25-run-w5.rst>`_
   * - c28 eco
     - 20caf49 on c28
     - cluster
     - stepping ECO inside the make w5 (two sessions after DRT-1231)
     - +24.70
     - 0
     - +7.17 (FF, 10 ps uncertainty)
     -
     - 0
     - cluster_stepping SIGNOFF PASS (30 checks, record within 2% of c25's stepping); 58 instances disturbed (0.21%); every own stepping check passes
     - `run w5 <2026-12-25-run-w5.rst>`_
   * - e14, s8
     - 20caf49
     - engine
     - whole make -k signoff from an empty folder (w4), lowest priority beside w5
     - +5.54
     - 0
     - +12.73 (FF); s8 +7.73 (FF, 10 ps uncertainty)
     -
     - 0
     - SIGNOFF PASS (28 checks) and engine_stepping SIGNOFF PASS (29); differs from e13 from CTS on, same inputs and threads
     - `run w5 <2026-12-25-run-w5.rst>`_
   * - c29
     - 20caf49
     - cluster
     - whole make -k signoff from an empty folder (w4)
     - +47.52
     - 0
     - +12.08 (FF)
     - 0
     - 0
     - SIGNOFF PASS (29 checks); clock pins over 90 ps at SS 27 to 0; every own check of the base passes
     - `run w5 <2026-12-25-run-w5.rst>`_
   * - c29 eco
     - 20caf49 on c29
     - cluster
     - stepping ECO inside w4 (two sessions after DRT-1231)
     - +40.4 (flow)
     - 0
     - +8.1 (FF, 10 ps uncertainty, flow)
     -
     - 0 markers
     - 59 instances disturbed (0.18%); 2 data nets left at 115.0 and 108.8 ps at SS (BUFx12f drivers, 45 to 54 um down the channel between engines 4 and 5); cluster_stepping fails electrical on them
     - `run w5 <2026-12-25-run-w5.rst>`_
   * - c29 eco2
     - 3df3836 on c29
     - cluster
     - stepping ECO with repeaters for stubborn nets, by hand in w4's folder (5 threads, two sessions after DRT-1231)
     - +46.07
     - 0
     - +8.08 (FF, 10 ps uncertainty)
     -
     - 0
     - cluster_stepping SIGNOFF PASS (30 checks); 2 repeaters mended both nets left by c29 eco; 61 instances disturbed (0.22%); every own stepping check passes
     - `run w6 <2026-12-26-run-w6.rst>`_
   * - e15, s9
     - base flow of 20caf49 (w6 at a091c6c)
     - engine
     - whole make -k signoff from an empty folder (w6)
     - +9.26
     - 0
     - +11.76 (FF); s9 +6.76 (FF, 10 ps uncertainty)
     -
     - 0
     - SIGNOFF PASS (28 checks) and engine_stepping SIGNOFF PASS (29); s9 changed no instance; matches e14 up to global routing
     - `run w6 <2026-12-26-run-w6.rst>`_
   * - c30
     - base flow of 20caf49 (w6 at a091c6c)
     - cluster
     - whole make -k signoff from an empty folder (w6)
     - +8.45
     - 0
     - +11.22 (FF)
     - 0
     - 0
     - SIGNOFF FAIL (26 passed): clocks (port registers 81.0 ps from the mean, limit 58.8), electrical (wire9797/A 366.7 ps, wire16505/A 258.6 ps at SS), record (setup)
     - `run w6 <2026-12-26-run-w6.rst>`_
   * - c30 eco
     - a091c6c on c30
     - cluster
     - stepping ECO inside the make w6 (one session)
     - +14.85
     - 0
     - +8.01 (FF, 10 ps uncertainty)
     -
     - 0
     - all 8 data pins over 90 ps to 0 (366.7 ps included; two repeaters, two BUFx12f drivers); 82 instances disturbed (0.24%); cluster_stepping SIGNOFF FAIL (28 passed): clocks (frozen tree's port skew) and record
     - `run w6 <2026-12-26-run-w6.rst>`_
   * - c30 ft
     - 72895f1 on c30
     - cluster
     - trial of the post-route repair's two final rounds on c30's repaired database (5 threads)
     - +6.9 (flow)
     - 0
     - +13.0 (FF, flow)
     -
     - 0 markers
     - worst data pin 366.7 to 108.2 ps at SS, 2 over 90 ps; 10 repeaters, 84 instances added; cluster SIGNOFF FAIL (27 passed): electrical passes, clocks (c30's tree, port registers 82.4 ps) and record fail
     - `run w6 <2026-12-26-run-w6.rst>`_
   * - c30 ht
     - 72895f1 with CTS_LATE_HOP 40 (c94dfb1)
     - cluster
     - trial from c30's placement, judged at global routing
     - +13.53 (global route)
     -
     - +10.02 (global route)
     - 0
     -
     - 61 hold buffers at global routing against c30's 339; after detailed routing, port registers within 17.5 ps at SS (c30: 68.3 ps) and no split on the late feed; repair not ended in this record
     - `run w6 <2026-12-26-run-w6.rst>`_
   * - e16, s10
     - 61fdfff (w7)
     - engine
     - whole make -k signoff from an empty folder (w7)
     - +9.26
     - 0
     - +11.76 (FF); s10 +6.76 (FF, 10 ps uncertainty)
     -
     - 0
     - SIGNOFF PASS (28 checks) and engine_stepping SIGNOFF PASS (29); both with --release after the make; final DEF identical to e15's; s10 changed no instance
     - `run w7 <2026-12-26-run-w7.rst>`_
   * - c31
     - 61fdfff (w7)
     - cluster
     - whole make -k signoff from an empty folder (w7)
     - +9.60
     - 0
     - +13.12 (FF)
     - 0
     - 0
     - SIGNOFF FAIL in the make (28 passed): record only (setup, cell area, wire against c23's rows); port registers 19.0 ps from the mean; worst pin 102.4 ps at SS; rows written with --record (SIGNOFF PASS, 28 passed), then --release SIGNOFF PASS (29)
     - `run w7 <2026-12-26-run-w7.rst>`_
   * - c31 eco
     - 61fdfff on c31 (w7)
     - cluster
     - stepping ECO inside the make w7 (one session, one round)
     - +19.70
     - 0
     - +8.12 (FF, 10 ps uncertainty)
     -
     - 0
     - 2 data pins over 90 ps to 0 with 5 buffers and 3 delay cells; 9 instances disturbed (0.03%); cluster_stepping SIGNOFF FAIL in the make (29 passed): record only (cell area, wire against c25's rows); every own stepping check passes; --record, then --release SIGNOFF PASS (30)
     - `run w7 <2026-12-26-run-w7.rst>`_
   * - e17
     - e15d85e (w8)
     - engine
     - whole make -k signoff from an empty folder (w8), stopped before the cluster finished
     - -2.59
     - -2.59
     - +12.99 (FF)
     - 0
     - 0
     - 8,163 um2 of cells (e16: 6,559); SIGNOFF FAIL (26 passed): slack (1 endpoint, the lag loop), record
     - `runs w8, w9 and cw <2026-12-27-run-w8.rst>`_
   * - w9 engine
     - 521a2d2
     - engine
     - global routing (4 threads), stopped in detailed routing
     - -106.1
     - -1,078.7
     -
     - 0
     -
     -
     - `runs w8, w9 and cw <2026-12-27-run-w8.rst>`_
   * - cw
     - b177e83's scan chains on w9's placed engine
     - cluster
     - global routing, stopped while removing overflow
     -
     -
     -
     - not cleared after 29 extra iterations
     -
     -
     - `runs w8, w9 and cw <2026-12-27-run-w8.rst>`_
   * - e18
     - 2a502d3 with 8cf9ce4's post-route repair (w10)
     - engine
     - whole make -k signoff from an empty folder (w10), stopped after the engine's GDS; engine judged alone
     - -0.72
     - -1.63
     - +12.94 (FF)
     - 0
     - 0
     - 8,301 um2 of cells; SIGNOFF OPEN (26 passed): slack (3 endpoints into the queue's entries), record
     - `run w10 and trial cy <2026-12-27-run-w10.rst>`_
   * - cy
     - 2a502d3's cluster on w10's engine after the tree
     - cluster
     - detailed routing (4 threads); post-route repair not finished
     - +12.5 (global routing)
     - 0
     - -2.6 (FF, before the post-route repair)
     - 0
     -
     -
     - `run w10 and trial cy <2026-12-27-run-w10.rst>`_
   * - e19
     - 1477419's setup ECO on w10's filled engine e18
     - engine
     - ECO stage (one round), finish; the make's sign-off and a ``--record`` run
     - +6.92
     - 0
     - +10.75 (FF)
     - 0
     - 0
     - 8,302 um2 of cells; SIGNOFF PASS (27 passed, record written)
     - `run w10 continued <2026-12-27-run-w10-eco.rst>`_
   * - s11
     - stepping of e19
     - engine
     - stepping ECO (no change), sign-off with ``--record``
     - +6.92
     - 0
     - +5.75 (FF, 10 ps)
     - 0
     - 0
     - SIGNOFF FAIL: electrical (clkbuf_leaf_161_clk_regs/A 109.5 ps at SS on the frozen tree), record (pending row)
     - `run w10 continued <2026-12-27-run-w10-eco.rst>`_
   * - ct
     - e139716's ECO (clock target) on a copy of w10's filled engine e18
     - engine
     - ECO stage alone, 4 threads; not finished or judged
     - +5.4 (repair's extraction)
     - 0
     - +12.8 (FF, repair's)
     - 0
     - 0
     - 105 instances disturbed; clock pins over 90 ps from 1 to 0
     - `run w10 continued <2026-12-27-run-w10-eco.rst>`_
   * - c32
     - 2a502d3's cluster on e19's views (w10)
     - cluster
     - post-route repair, stopped in its second round
     - met (global routing)
     - 0
     -
     - 0
     - 0 (detailed routing)
     -
     - `run w10 continued <2026-12-27-run-w10-eco.rst>`_
   * - e20
     - e139716's ECO (clock target) on w10's filled engine e18
     - engine
     - ECO stage (two rounds), finish; sign-off with ``--record``
     - +5.39
     - 0
     - +12.84 (FF)
     - 0
     - 0
     - 8,309 um2 of cells; SIGNOFF PASS (27 passed, record written)
     - `run w10 continued <2026-12-27-run-w10-eco.rst>`_
   * - s12
     - stepping of e20
     - engine
     - stepping ECO (no change), sign-off with ``--record``
     - +5.39
     - 0
     - +7.84 (FF, 10 ps)
     - 0
     - 0
     - SIGNOFF PASS (28 passed, record written)
     - `run w10 continued <2026-12-27-run-w10-eco.rst>`_
   * - c33
     - 2a502d3's cluster on e20's views (w10)
     - cluster
     - post-route repair (four rounds), setup ECO stage (two rounds), finish; sign-off not ended in the session
     - +14.6 (ECO's extraction)
     - 0
     - +13.3 (FF, ECO's)
     - 0
     - 0
     - 3 data pins over 90 ps (worst 119.9 ps at SS); crossing report and floorplan checks pass
     - `run w10, cluster c33 <2026-12-27-run-w10-cluster.rst>`_
   * - w11
     - c3520b2, whole make from an empty folder
     - engine
     - engine to GDS and views (5 h 30 min); engine sign-off and cluster begun at the session's end
     - +8.0 (setup ECO's extraction)
     - 0
     - +4.2 (FF, ECO's)
     - 0
     - 0
     - detailed routing differs from w10's at the same thread count
     - `run w10, cluster c33 <2026-12-27-run-w10-cluster.rst>`_
   * - w12
     - b3b48aa, whole make from an empty folder on a new machine
     - engine
     - engine to GDS and views (5 h 4 min), SIGNOFF PASS engine: 28 passed; cluster in placement at the session's end
     - +2.00
     - 0
     - +4.52 (FF)
     - 0
     - 0
     - post-route repair +1.2 ps, hold at FF +13.1 ps, 799 instances disturbed (1.37%); setup ECO 101 disturbed; 8,308.7 um2 of cells
     - `run w12 <2026-12-28-run-w12.rst>`_
   * - w13
     - 429c9a8, whole make from an empty folder on a new machine, 14 threads
     - engine
     - engine to GDS and views (3 h 38 min), SIGNOFF PASS engine: 28 passed
     - +2.02
     - 0
     - +10.60 (FF)
     - 0
     - 0
     - post-route repair -3.4 ps, hold at FF +13.1 ps, 781 instances disturbed (1.34%); setup ECO +2.0 ps, 126 disturbed; 8,308.6 um2 of cells
     - `run w13 <2026-12-28-run-w13.rst>`_
   * - w13 stepping
     - 429c9a8, w13's folder
     - engine
     - stepping ECO (no change), SIGNOFF PASS engine_stepping: 29 passed; own checks pass
     - +2.02
     - 0
     - +5.60 (FF, 10 ps)
     - 0
     - 0
     - 0 of 59,007 instances disturbed; every data pin within 90 ps at SS and FF
     - `run w13 <2026-12-28-run-w13.rst>`_
   * - w13 cluster
     - 429c9a8, w13's folder
     - cluster
     - synthesis to detailed routing (19,236 cells; global routing 0 overflow, worst setup +31.09 ps on estimates; detailed routing 0 markers, 312,637 um); stopped in the post-route repair at the session's end
     -
     -
     -
     - 0
     -
     -
     - `run w13 <2026-12-28-run-w13.rst>`_
