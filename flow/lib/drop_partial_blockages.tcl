# Partial blockages have done their work once global placement has spread the
# cells under them. The detailed placer treats them as hard and would leave
# cells off their rows, and repair needs the room they kept.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
