# ----------------------------------------------------------------------------
# spare_cells.tcl    Spare cell islands ahead of global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core  [$block getCoreArea]

# ============================================================================
# Island places
# ============================================================================

# Open areas of the core, each given as x1 y1 x2 y2 and the number of
# islands along x and y.
proc spread {x1 y1 x2 y2 pitch} {
  list $x1 $y1 $x2 $y2 [expr {max(1, round(double($x2 - $x1) / $pitch))}] \
    [expr {max(1, round(double($y2 - $y1) / $pitch))}] grid
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set macros [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macros]
set stack_x1 [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
set stack_x2 [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]]
set stack_y1 [[lindex $macros 0] yMin]
set stack_y2 [tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]]

# West and east of the stack, over the core's height
set areas [list \
  [spread [$core xMin] [$core yMin] $stack_x1 [$core yMax] $pitch] \
  [spread $stack_x2 [$core yMin] [$core xMax] [$core yMax] $pitch]]

# South and north of the stack, one row each
lappend areas [list $stack_x1 [$core yMin] $stack_x2 $stack_y1 \
  [lindex [spread $stack_x1 0 $stack_x2 0 $pitch] 4] 1 strip]
lappend areas [list $stack_x1 $stack_y2 $stack_x2 [$core yMax] \
  [lindex [spread $stack_x1 0 $stack_x2 0 $pitch] 4] 1 strip]

# Beside memories narrower than the stack, from the wide memory below to
# the wide memory above
set wide {}
foreach box $macros {
  if {[$box xMin] == $stack_x1 && [$box xMax] == $stack_x2} {
    lappend wide $box
  }
}
foreach lower [lrange $wide 0 end-1] upper [lrange $wide 1 end] {
  set narrow {}
  foreach box $macros {
    if {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin]} {
      lappend narrow $box
    }
  }
  if {$narrow eq {}} {
    continue
  }
  set inner_x1 [tcl::mathfunc::min {*}[lmap box $narrow {$box xMin}]]
  set inner_x2 [tcl::mathfunc::max {*}[lmap box $narrow {$box xMax}]]
  foreach {x1 x2} [list $stack_x1 $inner_x1 $inner_x2 $stack_x2] {
    if {$x2 > $x1} {
      lappend areas [list $x1 [$lower yMax] $x2 [$upper yMin] 1 \
        [lindex [spread 0 [$lower yMax] 0 [$upper yMin] $pitch] 5] pocket]
    }
  }
}

# Channels between pin edges, one row of islands spaced along each. Gaps of
# memories back to back are closed.
set channels {}
foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
  if {[$upper yMin] - [$lower yMax] < 4 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
    continue
  }
  set x1 [expr {max([$lower xMin], [$upper xMin])}]
  set x2 [expr {min([$lower xMax], [$upper xMax])}]
  lappend channels [list $x1 [$lower yMax] $x2 [$upper yMin] \
    [lindex [spread $x1 0 $x2 0 $pitch] 4] 1 channel]
}

set places {}
foreach area [concat $areas $channels] {
  lassign $area x1 y1 x2 y2 count_x count_y tag
  for {set j 0} {$j < $count_y} {incr j} {
    for {set i 0} {$i < $count_x} {incr i} {
      lappend places [list [expr {$x1 + ($x2 - $x1) * (2 * $i + 1) / (2 * $count_x)}] \
                           [expr {$y1 + ($y2 - $y1) * (2 * $j + 1) / (2 * $count_y)}] $tag]
    }
  }
}

# ============================================================================
# Free sites
# ============================================================================

# Cells placed so far (the registers at the SRAM pins) and hard blockages
# close their sites. An island takes the free stretch of one row nearest its
# place.
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set closed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    lappend closed [corners [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend closed [corners [$blockage getBBox]]
  }
}

proc free_x {row aim width closed} {
  lassign [corners [$row getBBox]] row_x1 row_y1 row_x2 row_y2
  set site [[$row getSite] getWidth]
  set spans {}
  foreach box $closed {
    lassign $box x1 y1 x2 y2
    if {$y1 < $row_y2 && $row_y1 < $y2} {
      lappend spans [list $x1 $x2]
    }
  }
  set best {}
  set start $row_x1
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $row_x2 $row_x2]]] {
    lassign $span low high
    set x [expr {max($start, min($aim, $low - $width))}]
    set x [expr {$row_x1 + (($x - $row_x1 + $site - 1) / $site) * $site}]
    if {$x + $width <= $low && ($best eq {} || abs($x - $aim) < abs($best - $aim))} {
      set best $x
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

# ============================================================================
# Islands
# ============================================================================

# A kind is the cell's name without the library's prefix and drive. Gate
# inputs are tied low, at most SPARE_TIE_FANOUT to a tie cell, by the tie
# cell to their left, and outputs stay open. The islands of the areas in
# SPARE_FULL_AREAS hold SPARE_ISLAND, and every SPARE_FLOP_EVERY-th of them a
# flop, on the clock, reset and scan enable of the status flops. The others
# hold SPARE_ISLAND_SMALL.
proc kind {master} {
  regsub {_[0-9]+$} [regsub {^sg13g2_} $master ""] ""
}

set reference NULL
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_FLOP_LIKE) [$inst getName]]} {
    set reference $inst
    break
  }
}
if {$reference eq "NULL"} {
  error "spare_cells: no flop matches $::env(SPARE_FLOP_LIKE)"
}
foreach pin {CLK RESET_B SCE} {
  set flop_net($pin) [[$reference findITerm $pin] getNet]
  if {$flop_net($pin) eq "NULL"} {
    error "spare_cells: [$reference getName] has no net on $pin"
  }
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set list_file [open $::env(SPARE_LIST) w]
set island 0
set total 0
set area 0.0
set flop_island 0
foreach place $places {
  lassign $place aim_x aim_y tag
  set name [format %02d $island]
  set flop 0
  set content $::env(SPARE_ISLAND_SMALL)
  if {$tag in $::env(SPARE_FULL_AREAS)} {
    set flop [expr {$flop_island % $::env(SPARE_FLOP_EVERY) == 0}]
    set content $::env(SPARE_ISLAND)
    incr flop_island
  }
  set masters {}
  foreach master $content {
    if {$master ne $::env(SPARE_FLOP) || $flop} {
      lappend masters [[ord::get_db] findMaster $master]
    }
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }

  set choice {}
  foreach row $rows {
    lassign [corners [$row getBBox]] row_x1 row_y1 row_x2 row_y2
    set distance_y [expr {abs(($row_y1 + $row_y2) / 2 - $aim_y)}]
    if {$distance_y > $pitch / 2 || ($choice ne {} && $distance_y >= [lindex $choice 0])} {
      continue
    }
    set x [free_x $row [expr {$aim_x - $width / 2}] $width $closed]
    if {$x ne {}} {
      set cost [expr {abs($x + $width / 2 - $aim_x) + $distance_y}]
      if {$choice eq {} || $cost < [lindex $choice 0]} {
        set choice [list $cost $row $x]
      }
    }
  }
  if {$choice eq {}} {
    error "spare_cells: no free row for island $name near [expr {$aim_x / $dbu}] [expr {$aim_y / $dbu}] um"
  }
  lassign $choice cost row x
  set y [[$row getBBox] yMin]
  lappend closed [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]

  set count [dict create]
  set tie NULL
  set tied 0
  foreach master $masters {
    set kind [kind [$master getName]]
    set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts $list_file [format "%s %s %.3f %.3f %s" [$inst getName] [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$row getOrient]]
    incr x [$master getWidth]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr total

    set inputs {}
    if {[$master getName] eq $::env(SPARE_TIE)} {
      set tie [odb::dbNet_create $block spare_${name}_tie_$index]
      [$inst findITerm L_LO] connect $tie
      set tied 0
    } elseif {[$master getName] eq $::env(SPARE_FLOP)} {
      foreach pin {CLK RESET_B SCE} {
        [$inst findITerm $pin] connect $flop_net($pin)
      }
      set inputs [list [$inst findITerm D]]
    } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      if {$tie eq "NULL" || $tied == $::env(SPARE_TIE_FANOUT)} {
        error "spare_cells: island $name needs a tie cell ahead of [$inst getName]"
      }
      $iterm connect $tie
      incr tied
    }
    if {[$master getName] ne $::env(SPARE_FLOP)} {
      $inst setDoNotTouch 1
    }
  }
  incr island
}
close $list_file
global_connect

puts [format "spare_cells: %d islands, %d cells, %.1f um2 (%.3f%% of the core)" $island $total $area \
  [expr {100 * $area / ([$core dx] / double($dbu)) / ([$core dy] / double($dbu))}]]
