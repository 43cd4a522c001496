# ----------------------------------------------------------------------------
# channel_release.tcl    Channel limits off after global placement
# ----------------------------------------------------------------------------

# The detailed placer would treat the density limits as closed areas and the
# channel regions as fences, which drives the SRAM address and enable logic
# far from the pins. Global placement has put every register in its channel
# by now, so legalization needs neither.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach region [$block getRegions] {
  if {[string match channel_* [$region getName]]} {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}
