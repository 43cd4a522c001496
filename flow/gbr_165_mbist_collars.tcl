# ----------------------------------------------------------------------------
# gbr_165_mbist_collars.tcl    Memory test collars held in their channels
# ----------------------------------------------------------------------------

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

# ============================================================================
# Collar of each macro
# ============================================================================

# A collar drives the test-port address of both macros that face its
# channel, from a register of its own or through a buffer
proc collar_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(.*u_collar_[a-z]+)\.} [string map {\\ {}} [$inst getName]] -> collar]} {
      return $collar
    }
    if {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [collar_of [$input getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set macros_of {}
foreach macro $stack {
  set collar [collar_of [[$macro findITerm {A_BIST_ADDR[0]}] getNet] 2]
  if {$collar eq ""} {
    error "gbr_165_mbist_collars: no collar drives the test port of [$macro getName]"
  }
  dict lappend macros_of $collar $macro
}

# ============================================================================
# Regions
# ============================================================================

# Each collar's cells are placed only in the channel between its two macros,
# clear of their halos, beside the read registers that it compares. Other
# cells may share the channel within its density limit.
set halo [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set collar_cells 0
dict for {collar macros} $macros_of {
  if {[llength $macros] != 2} {
    error "gbr_165_mbist_collars: $collar drives [llength $macros] macros, two expected"
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] lower upper
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set x1 [expr {max([$lower_box xMin], [$upper_box xMin])}]
  set x2 [expr {min([$lower_box xMax], [$upper_box xMax])}]
  set y1 [expr {[$lower_box yMax] + $halo}]
  set y2 [expr {[$upper_box yMin] - $halo}]
  set name [string map {. _} $collar]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$collar." [string map {\\ {}} [$inst getName]]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  incr collar_cells $count
  puts [format "gbr_165_mbist_collars: %s, %d cells, in %.1f to %.1f by %.1f to %.1f um" $collar $count \
    [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}
if {[dict size $macros_of] != 3} {
  error "gbr_165_mbist_collars: [dict size $macros_of] collars, three expected"
}
