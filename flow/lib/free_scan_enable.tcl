# The flow leaves scan enable free, so that placement and repair also see the
# shift paths and their hold. The sign-off modes hold it by case analysis, and
# it is never timed as data there, so here it arrives with the clock and takes
# no budget from the clock gates that it reaches.
source /opt/signoff/sdc.tcl
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
set scan_clock [lindex [all_clocks] 0]
unset_case_analysis $scan_enable
set scan_reference [at_mean_arrival [get_property $scan_clock name]]
set_input_delay {*}$scan_reference -min 0 $scan_enable
set_input_delay {*}$scan_reference -max 0 $scan_enable
