# ----------------------------------------------------------------------------
# channel_registers.tcl    SRAM registers placed at their pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Registers by pin
# ============================================================================

# Read registers take A_DOUT through at most two gates. Write data and
# address registers reach A_DIN and A_ADDR through at most three (the address
# multiplexer), and count only if SRAM pins are all that they load, which
# leaves out the writer's hold and the generator's own address registers.
proc cone_registers {net forward depth} {
  set found {}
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
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"
            && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend found {*}[cone_registers [$other getNet] $forward [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc loads_only_macros {net depth} {
  if {[$net getBTermCount]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential] || $depth == 0} {
      return 0
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal]
          && ![loads_only_macros [$other getNet] [expr {$depth - 1}]]} {
        return 0
      }
    }
  }
  return 1
}

set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^A_(DOUT|DIN|ADDR)\[} [[$iterm getMTerm] getName] -> kind]} {
      continue
    }
    set box [$iterm getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$kind eq "DOUT"} {
      set registers [cone_registers $net 1 2]
    } else {
      set registers [lmap register [cone_registers $net 0 3] {
        if {![loads_only_macros [[$register findITerm Q] getNet] 3]} continue
        set register
      }]
    }
    foreach register [lsort -unique $registers] {
      dict lappend pins $register $center
    }
  }
}

# Each register aims at the mean of the pins that it serves, so a register
# of several memories lands between them, in the middle channel.
set targets {}
dict for {register centers} $pins {
  set x 0
  set y 0
  foreach center $centers {
    lassign $center pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $centers]
  lappend targets [list [expr {$x / $count}] [expr {$y / $count}] $register]
}

# ============================================================================
# Rows
# ============================================================================

# Rows that cross a hard blockage, such as the gap between memories back to
# back, take no register.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard [[$blockage getBBox] getBox]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set closed 0
  foreach keepout $hard {
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
        && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      set closed 1
    }
  }
  if {!$closed} {
    lappend rows [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$row getSite] getWidth]]
  }
}

# ============================================================================
# Placement
# ============================================================================

# A small legalizer in the manner of Tetris: registers in order of x take
# the free spot nearest their aim over the rows within reach, and stay fixed
# through global placement, which then places their logic around them.
set reach    [expr {round(100 * $dbu)}]
set frontier [dict create]

set placed 0
set worst  0
foreach target [lsort -integer -index 0 $targets] {
  lassign $target aim_x aim_y register
  set width [[$register getMaster] getWidth]
  set left  [expr {$aim_x - $width / 2}]

  set choice {}
  foreach entry $rows {
    lassign $entry row low high bottom top site
    set distance_y [expr {abs(($bottom + $top) / 2 - $aim_y)}]
    if {$distance_y > $reach} {
      continue
    }
    set x [expr {max($left, [dict exists $frontier $row] ? [dict get $frontier $row] : $low)}]
    set x [expr {$low + (($x - $low + $site - 1) / $site) * $site}]
    if {$x + $width > $high} {
      continue
    }
    set cost [expr {abs($x - $left) + $distance_y}]
    if {$choice eq {} || $cost < [lindex $choice 0]} {
      set choice [list $cost $row $x $bottom]
    }
  }
  if {$choice eq {}} {
    error "channel_registers: no room near the pins of [$register getName]"
  }

  lassign $choice cost row x y
  dict set frontier $row [expr {$x + $width}]
  $register setOrient [$row getOrient]
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  incr placed
  set worst [expr {max($worst, $cost)}]
}

puts [format "channel_registers: %d registers at their SRAM pins, farthest %.1f um from its aim" \
  $placed [expr {double($worst) / $dbu}]]
