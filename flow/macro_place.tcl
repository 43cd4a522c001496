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
# Channel registers
# ============================================================================

# The read registers behind A_DOUT and the write data registers before A_DIN
# of the two memories that face a channel are held inside it, at their pins,
# through at most two gates on the way. Registers that serve memories of
# several channels stay free. The regions steer global placement only, and
# channel_release.tcl removes them before legalization.
proc pin_flops {net forward depth} {
  set flops {}
  if {$forward} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next $iterm
      }
    }
  } else {
    set next [$net getFirstOutput]
    if {$next eq "NULL"} {
      return {}
    }
  }
  foreach iterm $next {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"
            && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend flops {*}[pin_flops [$other getNet] $forward [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

set owners {}
foreach item $stack {
  set inst [lindex $item 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [regexp {^A_(DOUT|DIN)\[} [[$iterm getMTerm] getName] -> kind]} {
      foreach flop [pin_flops [$iterm getNet] [expr {$kind eq "DOUT"}] 2] {
        dict lappend owners $flop [$inst getName]
      }
    }
  }
}

foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  lassign $lower lower_inst lower_orientation
  lassign $upper upper_inst upper_orientation
  if {$lower_orientation ne "MX" || $upper_orientation ne "R0"} {
    continue
  }
  set faces [list [$lower_inst getName] [$upper_inst getName]]
  set lower_box [$lower_inst getBBox]
  set upper_box [$upper_inst getBBox]
  set region [odb::dbRegion_create $block "channel_[lindex [split [$upper_inst getName] .] end-1]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {max([$lower_box xMin], [$upper_box xMin])}] [$lower_box yMax] \
    [expr {min([$lower_box xMax], [$upper_box xMax])}] [$upper_box yMin]
  set members 0
  dict for {flop served} $owners {
    set inside 1
    foreach macro $served {
      if {$macro ni $faces} {
        set inside 0
      }
    }
    if {$inside} {
      $region addInst $flop
      incr members
    }
  }
  puts "macro_place: [$region getName] holds $members registers"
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
