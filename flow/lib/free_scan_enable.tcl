# The flow leaves scan enable free, timed against the first clock, so that
# placement and repair also see the shift paths and their hold. The sign-off
# modes hold it by case analysis instead.
source /opt/signoff/sdc.tcl
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
set scan_clock [lindex [all_clocks] 0]
unset_case_analysis $scan_enable
set scan_reference [at_mean_arrival [get_property $scan_clock name]]
set_input_delay {*}$scan_reference -min 0 $scan_enable
set_input_delay {*}$scan_reference -max [expr {[get_property $scan_clock period] / 2}] $scan_enable
