# ----------------------------------------------------------------------------
# scan_replace.tcl    Scan flops in place of the plain flops
# ----------------------------------------------------------------------------

# The scan flops are swapped in by database edits, because the stock scan
# replacement crashes once the power grid exists.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_masters {}
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  if {[$db findMaster $scan] eq "NULL"} {
    error "scan_replace: no master $scan"
  }
  dict set scan_masters $plain [$db findMaster $scan]
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: scan_en drives no net"
}

# ============================================================================
# Replacement
# ============================================================================

# Each flop is rebuilt under its own name with its nets, so registers keep
# their names for equivalence. Scan data inputs stay open until the chains
# are stitched after the first placement.
set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  $flop setDoNotTouch $dont_touch
  incr replaced
}

# ============================================================================
# Check
# ============================================================================

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match *sdf* [$master getName]]
      && ![string match *gcp* [$master getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan_replace: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}
puts "scan_replace: $replaced flops replaced by scan flops"

# Exceptions that named the old flops were dropped with them, so the
# constraints are read again to bind to the new ones.
read_sdc $::env(GBR_SDC)
