# Timing and layout views of a placed or finished block, one corner a session
#
# Run with CORNERS naming a single corner. With several corners loaded, every
# view gets the slow corner's clock-to-output, which hides hold at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb

source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts a port's driving cell into every arc, the clock's
# too, so the views are written with the drivers left out of the constraints.
if {![regexp {^[1-3]_} $stem]} {
  set ::clock_tree_built 1
}
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
if {![regexp {^[1-3]_} $stem]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# The cluster mirrors the engines of its south row (MX), and write_abstract_lef
# gives the macro no SYMMETRY, which allows R0 alone.
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set channel [open $lef_file]
set text [read $channel]
close $channel
regsub {(\n *CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
