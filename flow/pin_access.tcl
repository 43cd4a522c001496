# ----------------------------------------------------------------------------
# pin_access.tcl    Cells mirrored in place on the routed layout
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(GBR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Mirrored cells
# ============================================================================

# Each entry is CELL:NET, the cell to mirror and the net whose wire is at
# fault. A cell that no longer drives or reads that net is an error, since
# the entry then belongs to another layout. Names are compared without the
# escapes of their brackets.
global_route -start_incremental
set mirror {R0 MY MY R0 MX R180 R180 MX}
set rerouted {}
foreach entry $::env(MIRRORED_CELLS) {
  set split [string last : $entry]
  set name [string range $entry 0 $split-1]
  set net_name [string map {\\ {}} [string range $entry $split+1 end]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pin_access: no cell $name"
  }
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [string map {\\ {}} [[$iterm getNet] getName]]}
  }]
  if {$net_name ni $nets} {
    error "pin_access: $name is not on net $net_name"
  }

  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setOrient [dict get $mirror [$inst getOrient]]
  $inst setLocation $x $y

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
}
check_placement -verbose
global_route -end_incremental

detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $::env(PIN_ACCESS_DIR)/pin_access_drc.rpt
check_antennas
puts "pin_access: [llength $::env(MIRRORED_CELLS)] cells mirrored, [llength $rerouted] nets routed again"

write_db  $::env(PIN_ACCESS_DB)
write_def [file rootname $::env(PIN_ACCESS_DB)].def
