# Last setup repair of a level, by ECO on its routed and filled database
#
# The repair of the filler step (route_repair.tcl) times the nets that it
# changes on placement estimates, and repairs setup to 3 ps over zero on them.
# The detailed routes of those nets come out longer: on run w10's engine each
# round ended at +3.1 to +3.5 ps on estimates and read -2.5 and then -0.7 ps
# after its reroute and extraction, on the queue's entry registers behind the
# metric comparison. This stage reads 5_3_fillcell.odb, extracts its wires,
# and, where setup, hold or a transition misses its target there, runs up to
# two more rounds of that repair with setup repaired to 10 ps over zero
# instead, each rerouting only the nets that it touched. It
# writes 5_4_eco.odb, which flow/Makefile copies to 5_route.odb for ORFS's
# finishing steps. A level that meets every target after the filler step
# passes through unchanged, apart from its fillers, which are placed again.
#
# Clock pins over ROUTE_REPAIR_CLOCK_SLEW start a round too, and each gets a
# tree buffer of its own (route_repair_clock_split), at 85 ps at SS where the
# level sets no target, as the cluster sets: the stepping freezes the tree and
# judges its pins at 90 ps, and e19's stepping (run w10, after 1477419's ECO)
# failed on one leaf buffer's input, clkbuf_leaf_161_clk_regs/A, at 109.5 ps at
# SS, which the engine's filler step, with no target, had left over 90 ps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_repair.tcl

set eco_rounds 2
set ::route_repair_setup_guard 10
if {![info exists ::env(ROUTE_REPAIR_CLOCK_SLEW)]} {
  set ::env(ROUTE_REPAIR_CLOCK_SLEW) 85
}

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
