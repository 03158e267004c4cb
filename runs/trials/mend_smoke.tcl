# Smoke run of route_repair_mend_over on a repaired database (SMOKE_ODB), without routing: it prints the data
# pins over 90 ps and the repeaters and BUFx12f drivers that a final round would make, and, with
# SMOKE_CLOCK_PINS, what the post-route clock split does to those pins (runs/2026-12-26-run-w6.rst).
# Run through ORFS's "run" target in the cluster's flow environment; it writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_repair.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SMOKE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_LIB)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
route_repair_extract /tmp/mend_smoke.spef
set_max_transition 90 [current_design]
foreach scene [sta::scenes] { puts "$scene: [route_repair_violators $scene max_slew]" }
est::set_parasitics_src placement
route_repair_mend_over
# The clock split, on the pins named by SMOKE_CLOCK_PINS
if {[info exists ::env(SMOKE_CLOCK_PINS)]} {
  route_repair_clock_split $::env(SMOKE_CLOCK_PINS)
  foreach name $::env(SMOKE_CLOCK_PINS) {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    puts "$name: net [$net getName] ([$net getSigType]), driver [$driver getName] [[$driver getMaster] getName] at [$driver getLocation]"
  }
}
puts "SMOKE DONE"
