# ----------------------------------------------------------------------------
# metal_route.tcl    Routing of the changed nets with every other wire held
# ----------------------------------------------------------------------------

# The router rips up neighbours and clock trunks wherever it repairs, so the
# changed nets are routed in a session of their own from the patched DEF.
# Every other net becomes special, with its wires as special wires, so that
# the router takes them as fixed shapes. Only the changed nets' wiring is
# taken back into the layout.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
set block [ord::get_db_block]

set file [open $::env(METAL_ECO_NETS)]
set routed [split [string trim [read $file]] "\n"]
close $file

# ============================================================================
# Held wires
# ============================================================================

set shape [odb::new_dbShape]
set walk  [odb::new_dbWireShapeItr]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getName] in $routed || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $walk $wire
  while {[odb::dbWireShapeItr_next $walk $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      lassign [odb::dbShape_getViaXY $shape] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set x1 [odb::dbShape_xMin $shape]
      set y1 [odb::dbShape_yMin $shape]
      set x2 [odb::dbShape_xMax $shape]
      set y2 [odb::dbShape_yMax $shape]
      odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets [$net getName]
}
puts "metal_route: [llength $held_nets] nets held, [llength $routed] nets to route"

# ============================================================================
# Route
# ============================================================================

# Metal5 and TopMetal1 stay as they are, so the new wires end on Metal4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_ECO_TOP_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(METAL_ECO_TOP_LAYER) \
  -droute_end_iter 64 -output_drc $::env(METAL_ECO_DRC) -verbose 1

# A tie net whose every load was taken by the change keeps only its driver,
# so it needs no wire.
set open 0
foreach name $routed {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    puts "metal_route: $name has no wire"
    incr open
  }
}
if {$open} {
  error "metal_route: $open nets left without a wire"
}
set file [open $::env(METAL_ECO_DRC)]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
  error "metal_route: $violations violations left by the router"
}
# Only the routed nets' wiring is taken from this session. The held wires
# go before the DEF is written, since a patch of the router that is odd in
# both directions cannot be written as a special wire.
foreach name $held_nets {
  set net [$block findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(METAL_ROUTED_DEF)
