# Trial ft (runs/2026-12-26-run-w6.rst): the post-route repair's final rounds alone on a repaired
# cluster database. Run through ORFS's "run" target in the cluster's flow environment (FLOW_VARIANT=base): it
# reads 5_3_fillcell.odb, runs route_repair_run with no full round and ROUTE_REPAIR_FINAL_ROUNDS final rounds,
# refills, and writes 6_1_fill.odb, which ORFS's do-6_report and do-gds then finish.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_repair.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_LIB)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
remove_fillers
route_repair_run $::env(ROUTE_REPAIR_SLEW) $::env(ROUTE_REPAIR_HOLD_MARGIN) -rounds 0 \
  -final_rounds $::env(ROUTE_REPAIR_FINAL_ROUNDS) -spef $::env(RESULTS_DIR)/5_3_final.spef \
  -report $::env(REPORTS_DIR)/5_route_repair_final.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
