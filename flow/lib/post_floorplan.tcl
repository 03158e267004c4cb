# Scan flops in from the first placement
source $::env(FLOW_LIB)/scan.tcl
scan_swap_flops

# Scan enable free for placement and repair
source $::env(FLOW_LIB)/free_scan_enable.tcl
