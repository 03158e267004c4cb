# bc_cluster, the top: eight hardened engines around the spine

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../lib/asap7.mk)
CLUSTER_FLOW := $(FLOW_LIB)/../cluster

export DESIGN_NAME = bc_cluster
export DESIGN_NICKNAME = cluster

# Sources and constraints
export VERILOG_FILES = $(RTL_DIR)/bc_pkg.sv \
  $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
  $(sort $(wildcard $(RTL_DIR)/cluster/*.sv))
export SDC_FILE = $(REPO_ROOT)/constraints/cluster_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Engine views
# The engine's abstract comes from its placed database (see the engine-abstract
# target), so its timing has ideal clocks and estimated wires.
ENGINE_VIEWS ?= $(WORK_HOME)/results/asap7/engine/$(FLOW_VARIANT)
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/bc_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/bc_engine_slow.lib
export MACRO_SLOW_LIBS = $(ENGINE_VIEWS)/bc_engine_slow.lib
export MACRO_FAST_LIBS = $(ENGINE_VIEWS)/bc_engine_fast.lib
export MACRO_TYPICAL_LIBS = $(ENGINE_VIEWS)/bc_engine_typical.lib
export ADDITIONAL_GDS = $(ENGINE_VIEWS)/6_final.gds

# Floorplan
# Two rows of four engines with 10 um channels and a 10 um spine, 390 um by
# 270 um at the planned engine. The core is inset by one row and four sites,
# so that no rail reaches the edge, and the engines stand flush with the core.
CLUSTER_WIDTH := $(shell awk 'BEGIN { print 4 * $(ENGINE_WIDTH) + 30 }')
CLUSTER_HEIGHT := $(shell awk 'BEGIN { print 2 * $(ENGINE_HEIGHT) + 10 }')
export DIE_AREA = 0 0 $(CLUSTER_WIDTH) $(CLUSTER_HEIGHT)
export CORE_AREA = 0.216 0.27 $(shell awk 'BEGIN { print $(CLUSTER_WIDTH) - 0.216, $(CLUSTER_HEIGHT) - 0.27 }')
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/macros.tcl
# Port regions (regions.tcl) are off, and the spine's west end is held at low
# density instead. With regions the placer diverges (GPL-0305) at 128 bins,
# because a region only 9.5 um tall gets bins 0.07 um high. At 32 bins it
# converges, but it keeps every cell outside a group out of the regions, port
# buffers included, and global routing overflowed about a hundred times more
# than with the blockage.
export CLUSTER_PORT_REGIONS ?= 0
# Half the span of the edge pins about the middle of the edge (pins.tcl). At
# 60 um the west pins lie over engines 0 and 4 up to 60 um from the spine's
# rows, and their nets can take no buffer on the way: run c19's stepping ECO
# left ten of them over 90 ps, with pin spans of 38 to 61 um. Closer pins
# crowd the spine's west end, where the port nets then run east along the
# spine's own tracks: at global routing without repair, hold at FF read
# -103.0 ps at 20 um (a late-leaf clock net detoured 230 um over engine 0),
# -82.5 ps at 40 um and -37.7 ps at 30 um; c19's repair after global routing
# started from -35.3 ps. At 30 um the largest west input net spans 31.7 um at
# placement (trials pins20, pins30 and pins40).
export CLUSTER_PIN_SPAN ?= 30
export WEST_SPINE_DENSITY = 30
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/layer_rc.tcl
export FASTROUTE_TCL = $(CLUSTER_FLOW)/fastroute.tcl

# Placement
# The spine is 35 rows between engines that block M1 to M5, and at 0.60 the
# placer packed it to about 78% and global routing could not remove the
# overflow there. At 0.45 more of the logic moves into the channels beside the
# spine crossings.
# With the default grid of 512 by 512 bins (0.76 by 0.53 um) the placer
# diverged (GPL-0305) in the narrow rows beside the engines. At 128 bins it
# went on after its second timing-driven pass and ended at 2.7 times the
# wirelength (HPWL 5.6e5 um against 2.1e5 at that pass), undetected, and
# repair then put 18,427 buffers on the long wires (run c7, whose global
# routing overflowed). At 64 bins (7.6 by 4.2 um) it converged at 2.3e5 um,
# with 3,428 repair buffers.
export PLACE_DENSITY = 0.45
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 64
# Repair puts buffers on long wires wherever the route runs, over the engines
# too, up to 65 um from the nearest row. The detailed placer may move cells
# that far (500 rows is 135 um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 500}
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/post_global_place.tcl
# Port buffers stand in the row nearest their pin, the output ones on a strong
# buffer, and the long scan wires get strong repeaters at most 60 um apart
# along the spine (planned_wires.tcl): in run c17 four output ports ended over
# 120 ps behind buffers up to 116 um from their pins, and a chain wire of about
# 400 um into engine 3 carried 21 BUFx2.
export CLUSTER_PORT_BUFFER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLUSTER_REPEATER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLUSTER_REPEATER_HOP = 60

# Clock tree
# A tree net whose far loads see more than 60 ps at SS gets a buffer for each
# far group of them (clock_branches_split in clock_gates.tcl): run c8 had one
# level-4 net with 291.5 ps at 16 leaf buffers of a channel.
export CTS_BRANCH_SLEW = 60

# Leaves whose registers arrive more than 25 ps after the clock's mean get a
# feed of their own, with a tree buffer at most every 40 um (clock_late_branches
# in clock_gates.tcl). Run c9n had registers at the spine's west end up to
# 104.3 ps after the mean, against 58.8 ps for port registers; the same repair
# on c9n's tree left every register within 43.4 ps at SS and 30.9 ps at FF, by
# placement estimates.
# The hop was 50 um until run w6, while the feed's timing assumes the delay of
# a 40 um hop (32 ps). On c30 the dispatcher's port registers read up to
# 68.3 ps from the mean at SS after detailed routing, against 58.8 ps, and
# 81.0 ps at sign-off, once the post-route split had buffered the 48 um hop
# from clock_late_2 to clock_late_3 (c28, three splits on that feed: 51.6 ps;
# c29, none: 37.1 ps). With 40 um on c30's placement (trial ht), the first late
# group is fed from the root; after detailed routing the port registers read
# within 17.5 ps and no pin of the late feed reached the split's 85 ps, and
# global routing needed 61 hold buffers against 339.
export CTS_LATE_LIMIT = 25
export CTS_LATE_HOP = 40

# Setup is repaired to 10 ps after the tree and after global routing: c8 had
# +0.06 ps after global routing and -4.3 ps once detailed-routed and extracted.
export SETUP_SLACK_MARGIN = 10

# Repair after routing
# Every round reroutes all data nets. A reroute of the touched nets alone
# (about 2,500) is no shorter here: the router's iterations sweep the whole
# cluster, 17 to 20 minutes each, from about as many markers as a full
# reroute. In runs c9 and c10 it stopped with DRT-1231 on untouched scan pins
# in its second or third iteration (c9 three times, c10 once), and c10's ended
# with 2,193 markers. c8's full reroute after the first round took 100 minutes
# and moved setup from -4.3 to -14.1 ps, so the tree and global routing now
# repair setup to a 10 ps margin.
export ROUTE_REPAIR_REROUTE = all
# One round: c18's round took 69 minutes and left 47 data pins over 90 ps at SS
# and hold at FF +4.8 ps with scan_en free (+11.0 ps at sign-off on c18f, where
# the modes hold scan_en), which the stepping ECO takes (on c18f: 211 buffers
# and 8 hold buffers in its first round, under 1% of the instances). A second
# full round would cost another 70 minutes, and c8's moved setup by -9.8 ps.
# Run c20 (pins within 30 um) ended its one round with a data pin at 127.5 ps
# (place6858/A), over the 120 ps limit, and 33 over 90 ps, none of them on the
# west port nets any more, with setup at +47.0 ps and hold at FF +3.6 ps. Its
# full reroute took 32 minutes, so a second round is affordable again.
export ROUTE_REPAIR_ROUNDS = 2
# Run c22 (two rounds) left place6858/A at 122.2 ps on a detoured net that
# repair on placement estimates cannot see; the second round now makes the
# buffer that drives such a net a BUFx12f (route_repair_upsize_stubborn).
export ROUTE_REPAIR_UPSIZE_STUBBORN = 1
# Run w6 (c30) ended its second full reroute with two data pins over the
# 120 ps limit at SS, at 366.7 ps and 258.6 ps, on nets in the spine west of
# the channel between engines 4 and 5 (route_repair_mend_over). Up to two
# final rounds now follow while a target is missed: each gives every data net
# over the limit a repeater or a BUFx12f driver at once, and reroutes only
# what it touched.
export ROUTE_REPAIR_FINAL_ROUNDS = 2
# Clock pins over 108 ps (10% under the limit) at any corner get a tree buffer of
# their own half way from their driver (route_repair_clock_split): run c18 ended
# with two tree-buffer inputs at 135.3 and 123.9 ps at SS on one leaf net that
# runs 62 um either way along the spine, which the frozen tree kept. The
# sign-off limit that binds is 60 ps at TT: on run c20, three registers 30 um
# from the rest of their leaf (clknet_leaf_173_clk_regs) read 68.7 ps at TT and
# 76.3 ps at SS (clock report), 1.11 times as much. A target of 65 ps at SS
# (trial c21b, one round on c20's routing) split 56 clock pins but also one
# tree buffer's output pin, which left a clock net undriven, and it could not
# find those three registers' pins by name; the round ended with hold at FF
# -49.9 ps and a data pin at 362.4 ps. Both faults of the split are mended
# since. The stepping's SDC limits data nets to 90 ps, and the timer in the
# sign-off command gives a propagated clock's pins that limit too, so the
# frozen tree has to read under 90 ps at SS already in the base: c23's stepping
# had 4 tree-buffer inputs at up to 94.4 ps. Trial c25 (85 ps, two rounds on
# c20's routing) took the clock pins over 90 ps at SS from 27 to 0, with setup
# +37.6 ps and hold +3.2 ps at FF at sign-off; its grouping then strung 19
# leaf-buffer inputs under one new buffer, which is mended since (at most 4
# loads within 10 um of the first, route_repair_clock_groups).
export ROUTE_REPAIR_CLOCK_SLEW = 85
# Register clock pins alone have a target of 60 ps at SS (about 54 ps at TT):
# on c20's routing 3 register pins read over 58 ps at SS and 65 clock pins
# over 64 ps, 62 of them tree-buffer inputs, which the 120 ps limit judges.
# Loads of one net within 10 um of each other share one new buffer.
export ROUTE_REPAIR_CLOCK_SINK_SLEW = 60

# Scan
# The planned scan-enable tree (scan_enable_tree.tcl) estimated 105 ps on a
# trunk net across the cluster in run c7, so the cluster keeps repair's
# buffering of scan_en for now.
export SCAN_ENABLE_TREE = 0
# Chains 0 to 15 run through the engines, 4 x column + engine chain, north
# engine first. Chain 16 is the spine's clk domain, chain 17 its axil_clk one.
export SCAN_CHAINS = 18
export SCAN_EXCLUDE = u_reset_tree.u_core_sync.* u_reset_tree.u_axil_sync.*

# Targets held by the floorplan check, kept apart so that a change to them
# redoes no stage
include $(CLUSTER_FLOW)/targets.mk
