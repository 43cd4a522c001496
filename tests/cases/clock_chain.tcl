# ----------------------------------------------------------------------------
# clock_chain.tcl    Bad layout for the insertion-delay check
# ----------------------------------------------------------------------------

# Sixteen buffers between one root gate and its subtree push that subtree
# past the limit. Run in openroad with IN_DEF, OUT_DEF, GATE and LENGTH set.
set platform $::env(PLATFORM_DIR)
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef {*}[glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef]] {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set gate [$block findInst $::env(GATE)]
set output [$gate findITerm GCLK]
set subtree [$output getNet]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set location [$gate getLocation]
set net [odb::dbNet_create $block chain_net_0]
$output disconnect
$output connect $net
for {set index 1} {$index <= $::env(LENGTH)} {incr index} {
  set buffer [odb::dbInst_create $block $master chain_buf_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$index < $::env(LENGTH)} {
    set net [odb::dbNet_create $block chain_net_$index]
  } else {
    set net $subtree
  }
  [$buffer findITerm X] connect $net
}
write_def $::env(OUT_DEF)
puts "chain of $::env(LENGTH) buffers after $::env(GATE)"
