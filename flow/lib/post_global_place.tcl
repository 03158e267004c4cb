# Scan chains by location, once the flops have one
source $::env(FLOW_LIB)/scan.tcl
scan_stitch_chains

# Supplies for the cells that port buffering, early repair and scan added
global_connect

# Partial blockages have done their work once global placement has spread the
# cells under them. The detailed placer treats them as hard and would leave
# the end caps beside the SRAMs off their rows, and repair and the stepping ECO
# need the room they kept.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
