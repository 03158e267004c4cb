# ASAP7 settings from the clock tree on, shared by the engine and the cluster

# Clock tree
# SRAM clock pins are hung on the register tree (pre_cts.tcl, post_cts.tcl). The
# tree's own repair is skipped so that repair runs after the committed
# constraints are read again against the built tree; FLOW_SDC_FILE carries
# their path past the stage, which unsets SDC_FILE.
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
