# Named paths of a placed engine: the recursion's word loop (DR2) and the worst path into the
# queue's registers (the insertion), plus the count of driver pins whose transition exceeds the
# stepping's 90 ps (DR15). make -C flow engine-report REPORT_SCRIPT=scripts/report_paths.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Word loop: the carry register back to itself
set carry [get_cells {u_extend.g_wide.u_phasing.carry[*]*}]
if {[llength $carry] == 0} {
  error "recursion loop: no carry register found"
}
puts "== recursion loop"
report_checks -from $carry -to $carry -path_delay max -scenes slow -format end -digits 1

# Queue insertion: the worst path into any queue register
set queue [get_cells {u_queue.*}]
if {[llength $queue] == 0} {
  error "queue insertion: no queue register found"
}
puts "== queue registers"
report_checks -to $queue -path_delay max -scenes slow -format end -digits 1
report_checks -to $queue -path_delay max -scenes slow -digits 1

# Transitions above the stepping's limit: tighten the SDC's 120 ps to 90 ps in this session
# only and count the pins that miss it
set_max_transition 90 [current_design]
puts [format "pins above 90 ps: %d" [sta::max_slew_violation_count]]
