# Scan chains by location, once the flops have one
source $::env(FLOW_LIB)/scan.tcl
scan_stitch_chains

# Supplies for the cells that port buffering, early repair and scan added
global_connect

source $::env(FLOW_LIB)/drop_partial_blockages.tcl
