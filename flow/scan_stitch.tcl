# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

# A clock pin is traced back through buffers, inverters and clock gates to
# the port that feeds it.
proc clock_port {net} {
  global clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  set port ""
  if {[$net getBTermCount]} {
    set port [[$net get1stBTerm] getName]
  } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set port [clock_port [$input getNet]]
    }
  }
  set clock_ports($net) $port
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk cfg_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

# ============================================================================
# Chain order
# ============================================================================

# Flops are taken in a serpentine over horizontal bands of ten rows, and the
# run of one clock is cut into chains of equal length.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# moves to the front of its chain.
proc chains {flops count} {
  set total [llength $flops]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set chain [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    while {[string match *meta_q* [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

set chains [concat \
  [chains [serpentine [dict get $flops clk] $band] $::env(SCAN_CHAINS_CLK)] \
  [chains [serpentine [dict get $flops cfg_clk] $band] $::env(SCAN_CHAINS_CFG_CLK)]]

# ============================================================================
# Stitching
# ============================================================================

# The scan outputs are tied low in the RTL. Their tie cells, and buffers that
# served only them, go once the port is taken over by the last flop.
proc drop_dangling {net} {
  if {[$net getBTermCount] || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
}

set index 0
set report {}
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no ports for chain $index"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm Q] connect $previous
    }
  }

  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    drop_dangling $tied
  }

  lappend report [format "%-6d %-8s %6d  %s" $index \
    [clock_port [[[lindex $chain 0] findITerm CLK] getNet]] [llength $chain] [[lindex $chain end] getName]]
  incr index
}

# ============================================================================
# Record
# ============================================================================

puts "scan_stitch: chain  clock    flops  last flop"
foreach line $report {
  puts "scan_stitch: $line"
}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $file "chain $index [llength $chain] [lmap flop $chain {$flop getName}]"
  incr index
}
close $file
