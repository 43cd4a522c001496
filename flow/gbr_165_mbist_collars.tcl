# ----------------------------------------------------------------------------
# gbr_165_mbist_collars.tcl    Memory test collar registers in their channels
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
# Collar registers
# ============================================================================

# A collar's logic compares the read registers at the pins of its channel
# and decodes the test-port data for them. Its registers are spread along
# the middle rows of the channel and held there through global placement,
# which then places that logic around them and the read registers.
proc occupied {row_box} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

set halo [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set placed 0
set worst  0
dict for {collar macros} $macros_of {
  if {[llength $macros] != 2} {
    error "gbr_165_mbist_collars: $collar drives [llength $macros] macros, two expected"
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] lower upper
  set x1 [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
  set x2 [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
  set y1 [expr {[[$lower getBBox] yMax] + $halo}]
  set y2 [expr {[[$upper getBBox] yMin] - $halo}]
  set middle [expr {($y1 + $y2) / 2}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {![llength $rows]} {
    error "gbr_165_mbist_collars: no row in the channel of $collar"
  }

  set registers {}
  foreach inst [$block getInsts] {
    # Registers at the SRAM pins have their places already
    if {[string first "$collar." [string map {\\ {}} [$inst getName]]] == 0 && [[$inst getMaster] isSequential]
        && [$inst getPlacementStatus] ne "FIRM"} {
      lappend registers $inst
    }
  }
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
  set count [llength $registers]

  set index 0
  foreach register $registers {
    set width [[$register getMaster] getWidth]
    set aim [expr {$x1 + round(($index + 0.5) * ($x2 - $x1) / $count) - $width / 2}]
    set choice {}
    foreach entry $rows {
      lassign $entry distance row
      set box  [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($aim - [$box xMin]) / $site) * $site}]
      set spans [occupied $box]
      for {set step 0} {$step < 400} {incr step} {
        set found {}
        foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
          if {$candidate < $x1 || $candidate + $width > $x2} {
            continue
          }
          set free 1
          foreach span $spans {
            if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
              set free 0
              break
            }
          }
          if {$free} {
            set found $candidate
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        continue
      }
      set cost [expr {abs($found - $aim) + $distance}]
      if {$choice eq {} || $cost < [lindex $choice 0]} {
        set choice [list $cost $row $found]
      }
    }
    if {$choice eq {}} {
      error "gbr_165_mbist_collars: no room in the channel for [$register getName]"
    }
    lassign $choice cost row x
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    set worst [expr {max($worst, $cost)}]
    incr placed
    incr index
  }
  puts [format "gbr_165_mbist_collars: %s, %d registers in its channel, %.1f to %.1f by %.1f to %.1f um" $collar \
    $count [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}
if {[dict size $macros_of] != 3} {
  error "gbr_165_mbist_collars: [dict size $macros_of] collars, three expected"
}
puts [format "gbr_165_mbist_collars: %d registers placed, farthest %.1f um from its aim" $placed [expr {double($worst) / $dbu}]]
