# Last setup repair of a level, by ECO on its routed and filled database
#
# The repair of the filler step (route_repair.tcl) times the nets that it
# changes on placement estimates, and repairs setup to 3 ps over zero on them.
# The detailed routes of those nets come out longer: on run w10's engine each
# round ended at +3.1 to +3.5 ps on estimates and read -2.5 and then -0.7 ps
# after its reroute and extraction, on the queue's entry registers behind the
# metric comparison. This stage reads 5_3_fillcell.odb, extracts its wires,
# and, where setup, hold or a transition misses its target there, runs up to
# ECO_ROUNDS more rounds of that repair with setup repaired to ECO_SETUP_GUARD
# ps over zero instead, each rerouting only the nets that it touched. It
# writes 5_4_eco.odb, which flow/Makefile copies to 5_route.odb for ORFS's
# finishing steps. A level that meets every target after the filler step
# passes through unchanged, apart from its fillers, which are placed again.
#
# The clock tree is left as the filler step left it: clock pins over
# ROUTE_REPAIR_CLOCK_SLEW do not start a round here.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_repair.tcl

set eco_rounds 2
set ::route_repair_setup_guard 10
unset -nocomplain ::env(ROUTE_REPAIR_CLOCK_SLEW) ::env(ROUTE_REPAIR_CLOCK_SINK_SLEW)

load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Fillers and decaps leave the rows, so that new and resized cells have room
remove_fillers

route_repair_run $::env(ROUTE_REPAIR_SLEW) $::env(ROUTE_REPAIR_HOLD_MARGIN) -rounds 0 -final_rounds $eco_rounds \
  -reroute touched -spef [file join $::env(RESULTS_DIR) 5_4_eco.spef] \
  -report [file join $::env(REPORTS_DIR) 5_4_eco.rpt]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
