# ASAP7 settings from the clock tree on, shared by the engine and the cluster

# Clock tree
# SRAM clock pins are hung on the register tree, and each clock gate and leaf
# buffer stands among its registers, with a copy for any group of them more
# than CTS_CLUSTER_DIAMETER from the rest (pre_cts.tcl, post_cts.tcl,
# clock_gates.tcl). The tree's own repair is skipped so that repair runs after
# the committed constraints are read again against the built tree;
# FLOW_SDC_FILE carries their path past the stage, which unsets SDC_FILE.
export PRE_CTS_TCL = $(FLOW_LIB)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
# One strong buffer for the whole tree keeps the clock-pin slew under the 60 ps
# at typical that sign-off holds ASAP7 to.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40

# Global routing
# A little overflow left after global routing is passed on to detailed routing,
# which has the tracks that the layer adjustments hold back, and sign-off
# judges the result.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair after detailed routing
# Transitions are repaired to the stepping's limit and hold to the margin, at
# both corners, on extracted wires (route_repair.tcl). Detailed routing records
# its arguments in 5_2_route.odb, which stays unrepaired, and the repair runs
# in the filler step, so that a change to it redoes that step alone.
# ROUTE_REPAIR = 0 finishes from the unrepaired routing, as run e5 did.
export ROUTE_REPAIR ?= 1
ifeq ($(ROUTE_REPAIR),1)
export POST_DETAIL_ROUTE_TCL = $(FLOW_LIB)/route_repair.tcl
export PRE_FILLCELL_TCL = $(FLOW_LIB)/route_repair.tcl
endif
export ROUTE_REPAIR_SLEW = 90
export ROUTE_REPAIR_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_REPAIR_ROUNDS = 2
# Every data net is routed again after the first round, the touched ones
# after later rounds (route_repair_run in route_repair.tcl).
export ROUTE_REPAIR_REROUTE ?= first
# The routing stage drops DETAIL_PLACEMENT_ARGS, which the cluster needs for
# buffers that repair puts over the engines.
export ROUTE_REPAIR_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
