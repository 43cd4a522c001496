# ----------------------------------------------------------------------------
# macro_place.tcl    Band store SRAM stack at the core center
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set grid [[ord::get_db_tech] getManufacturingGrid]

# ============================================================================
# Macros by name
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Each entry of STACK_ORDER names a level of the band store hierarchy, which
# must match exactly one macro.
proc stack_macro {macros key} {
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|\[./\])${key}\[./\]"]
  if {[llength $found] != 1} {
    error "macro_place: '$key' matches [llength $found] macros: $found"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

set stack {}
foreach entry $::env(STACK_ORDER) space $::env(STACK_SPACE_BELOW) {
  lassign [split $entry :] key orientation
  lappend stack [list [stack_macro $macros $key] $orientation [expr {round($space * $dbu)}]]
}
if {[llength $stack] != [llength $macros]} {
  error "macro_place: the stack holds [llength $stack] of [llength $macros] macros"
}

# ============================================================================
# Stack geometry
# ============================================================================

# Every macro starts on a row boundary, so the rows between two macros are
# whole and each channel is at least as high as asked.
proc row_up {y} {
  upvar core core row_height row_height
  set base [$core yMin]
  expr {$base + int(ceil(double($y - $base) / $row_height)) * $row_height}
}

set top [$core yMin]
foreach item $stack {
  lassign $item inst orientation space
  set top [expr {[row_up [expr {$top + $space}]] + [[$inst getMaster] getHeight]}]
}
set height   [expr {$top - [$core yMin]}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bottom   [row_up [expr {$center_y - $height / 2}]]

# ============================================================================
# Placement
# ============================================================================

set top $bottom
set previous {}
foreach item $stack {
  lassign $item inst orientation space
  set master [$inst getMaster]
  set x [expr {$center_x - [$master getWidth] / 2}]
  set x [expr {$x - ($x % $site_width)}]
  set y [row_up [expr {$top + $space}]]
  if {$previous ne {}} {
    lassign $previous name previous_top
    puts [format "macro_place: %-40s %8.2f um above %s" [$inst getName] [expr {double($y - $previous_top) / $dbu}] $name]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set top [expr {$y + [$master getHeight]}]
  set previous [list [$inst getName] $top]
}

# ============================================================================
# Keep-outs
# ============================================================================

# Memories whose pin edges face away from each other stand back to back.
# The gap between them is too narrow for useful rows, so it is closed to
# cells.
set gap_margin [expr {round($::env(MACRO_HALO_X) * $dbu)}]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set lower_box [[lindex $lower 0] getBBox]
  set upper_box [[lindex $upper 0] getBBox]
  if {[lindex $lower 1] eq "R0" && [lindex $upper 1] eq "MX"} {
    set x1 [expr {min([$lower_box xMin], [$upper_box xMin]) - $gap_margin}]
    set x2 [expr {max([$lower_box xMax], [$upper_box xMax]) + $gap_margin}]
    create_blockage -region [list [expr {double($x1) / $dbu}] [expr {double([$lower_box yMax]) / $dbu}] \
                                  [expr {double($x2) / $dbu}] [expr {double([$upper_box yMin]) / $dbu}]]
  }
}

# ============================================================================
# Legality
# ============================================================================

foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro_place: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro_place: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macro_place: $name overlaps [$other getName]"
    }
  }
}
