# ----------------------------------------------------------------------------
# channel_limit.tcl    Cell density in the SRAM channels for placement
# ----------------------------------------------------------------------------

# Channels between pin edges take the read, write and address registers at
# the pins. A density limit during global placement keeps the lanes' logic
# out of them. The detailed placer treats any placement blockage as closed,
# so channel_release.tcl removes the limits right after global placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set stack {}
foreach entry $::env(STACK_ORDER) {
  set key [lindex [split $entry :] 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${key}\[./\]" [$inst getName]]} {
      lappend stack $inst
    }
  }
}
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set x1 [expr {max([$lower_box xMin], [$upper_box xMin])}]
    set x2 [expr {min([$lower_box xMax], [$upper_box xMax])}]
    create_blockage -max_density $::env(CHANNEL_DENSITY) \
      -region [list [expr {double($x1) / $dbu}] [expr {double([$lower_box yMax]) / $dbu}] \
                    [expr {double($x2) / $dbu}] [expr {double([$upper_box yMin]) / $dbu}]]
  }
}
