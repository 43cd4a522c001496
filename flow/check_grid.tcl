# ----------------------------------------------------------------------------
# check_grid.tcl    Supply connections after the grid is built
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "check_grid: [llength $floating] supply pins are on no net, such as [lrange $floating 0 4]"
}

# Each supply net forms one grid that reaches its block pins and every macro
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
