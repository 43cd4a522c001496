# ----------------------------------------------------------------------------
# metal_eco.tcl    Spare pins connected for the metal-only change
# ----------------------------------------------------------------------------

read_db $::env(START_DB)
set block [ord::get_db_block]

# ============================================================================
# Connections
# ============================================================================

# Names in the map are written without the escapes of their brackets.
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      set plain [string map {\\ {}} [$candidate getName]]
      if {$plain eq $name} {
        return $candidate
      }
    }
    error "metal_eco: no cell $name"
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

set touched {}
set created {}
set used {}
set map [open $::env(METAL_ECO_MAP)]
foreach line [split [read $map] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name pin net_name
  set inst [find_inst $block $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $name has no pin $pin"
  }

  # A new net is named eco_*. Every other net must exist already.
  set net [find_net $block $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "metal_eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  } elseif {$net_name ni $created} {
    lappend touched [$net getName]
  }

  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
  }
  if {[string match spare_* [$inst getName]]} {
    lappend used [$inst getName]
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}
close $map

# ============================================================================
# Nets to route
# ============================================================================

# Every net that gained or lost a pin is routed again below the held layers,
# the new nets for the first time. A touched net with a wire on a held layer
# or past the fanout limit would break the change's rules, so it stops the
# script, and the map must take another net of the same function.
set touched [lsort -unique $touched]
set routed [lsort -unique [concat $touched $created]]
set shape [odb::new_dbShape]
set walk  [odb::new_dbWireShapeItr]
foreach name $routed {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > $::env(METAL_ECO_FANOUT)} {
    error "metal_eco: $name has $loads loads, more than $::env(METAL_ECO_FANOUT)"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $walk $wire
  while {[odb::dbWireShapeItr_next $walk $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      set layers [expr {$via eq "NULL" ? {} : [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
    } else {
      set layers [list [[odb::dbShape_getTechLayer $shape] getName]]
    }
    foreach layer $layers {
      if {$layer in $::env(METAL_ECO_HELD_LAYERS)} {
        error "metal_eco: $name has a wire on $layer, which the change must keep"
      }
    }
  }
  odb::dbWire_destroy $wire
}

set file [open $::env(METAL_ECO_NETS) w]
puts $file [join $routed "\n"]
close $file
set file [open $::env(METAL_ECO_USED) w]
puts $file [join [lsort -unique $used] "\n"]
close $file

puts [format "metal_eco: %d spares used, %d nets touched, %d nets new" \
  [llength [lsort -unique $used]] [llength $touched] [llength $created]]
write_def $::env(METAL_ECO_DEF)
