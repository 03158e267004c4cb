Cluster stepping ECO on c20, third attempt
==========================================

The third attempt keeps the ECO of the second (eco/stepping.tcl at c0d126b: wires read before the SDC, three rounds,
later rounds only on the nets still over 90 ps) and changes the base under it: c20's west pins lie within 30 um of the
edge's middle, so that no port net runs 60 um over an engine (runs/2026-12-25-cluster-pin-span.rst). We started
``make eco-cluster NUM_CORES=12 ECO_THREADS=8 STA_THREADS=2`` by hand at 89b8149 in the whole-run folder as soon as
c20 had its GDS, beside c20's sign-off, after stopping the top-level make so that it would not start the same ECO a
second time; the engine's stepping views came from s4, which changed no instance.

What c20 left under the stepping's constraints
----------------------------------------------

c20's own repair left 33 data pins over 90 ps at SS on 16 nets (worst ``place6858/A``, 127.5 ps) and none on a west
port net (the worst port pin, ``s_axis_well_tdata[58]``, 90.8 ps), hold at FF +3.6 ps against the base's 5 ps
uncertainty, and setup +45.85 ps at sign-off (runs/2026-12-25-cluster-c20.rst).

What the ECO did
----------------

Round 1 added 14 hold buffers and buffers on the nets over 90 ps and rerouted the 2,346 nets it touched (2,074 of them
on cells beside a changed one). That detailed route stopped with DRT-1231 on
``u_link_0.u_well_south.skid_data[30]$_DFFE_PP_/SE`` at 80% of its first pass, with 6,592 markers. The stage, as then
written, took that net's wire away too and ran the router again in the same session (correction: this record first
left out that stop; it was found in the log on the next day, runs/2026-12-25-stepping-cluster-c20b.rst). That route
started from 14,944 markers, fell to 6,592 by its sixth iteration and then held at exactly 6,592 for 59 more
iterations, 28 minutes on 8 threads, each of the last ones taking no time. They are spread over the
whole spine and the channels, on M2 to M6, mostly shorts (2,464) and end-of-line keep-outs (2,121) between two signal
nets, and name 3,526 nets (``5_route_drc.rpt`` of the stepping variant). The stage then rerouted the 3,340 nets that
the markers name, as it is written to: that route went from 18,472 markers to 6,822 in three passes and ended, 29
minutes later, at 6,592 again, the same count. The stage then began to route every data net again (FLW-0975), and we
stopped it there, 105 minutes into its first round, since neither its three rounds nor its sign-off could end within
the session; its CPU went to run c21b. The nets that the markers name most are signal nets with 3 to 35 pins and no
non-default rule (``net6144``, ``net9473``, ``net7885``), and a few are tree nets with the clock spacing rule. c18f's first ECO round had started from
8,745 markers and ended at 0, and c19's at 0.

Result
------

Not finished: the ECO never left its first round, so neither its own report, its sign-off on
``signoff/cluster_stepping.toml`` nor the stepping's own checks exist for this attempt. The cause, found afterwards:
the router keeps in its session what it held when DRT-1231 stopped it, and every later detailed route of that session
started from those 6,592 markers and ended on them. Since 531d995 such a stop ends the stage, and make runs it again in
a new session with the named nets unrouted from the start (runs/2026-12-25-stepping-cluster-c20b.rst). c20 is denser where it matters: one full post-route reroute with 1,378 added buffers, and the port nets
entering the spine within 30 um of its height.

The stepping also inherits c20's clock tree, whose clock-pin slew at TT (68.7 ps on three pins) fails the base's
``clocks`` check, so this attempt could not have passed sign-off on c20 as it stands.
