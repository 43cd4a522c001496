# ----------------------------------------------------------------------------
# channel_release.tcl    Channel limits off after global placement
# ----------------------------------------------------------------------------

# The detailed placer would treat the density limits as closed areas, which
# drives the SRAM address and enable logic far from the pins, so they hold
# only during global placement.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# The registers at the SRAM pins stand on legal sites already. Released,
# they can still be resized and nudged by the later steps.
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "channel_release: $released registers at the SRAM pins released"
