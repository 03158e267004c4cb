# Timing of a placed block against its committed constraints
#
# CHECK_ODB names the database in the results folder and CHECK_SDC the mode.
# Parasitics are placement estimates, and the SRAMs have a typical view only,
# so these figures are estimates.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set cells 0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
puts "Cells: $cells"
dict for {flavour count} $flavours {
  puts [format "  %-4s %6d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_design_area

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set total [sta::total_negative_slack_scene_cmd $scene max]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
}

puts "\n== worst setup paths, slow"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1

puts "\n== worst hold paths, fast"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
