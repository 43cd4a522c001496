# ----------------------------------------------------------------------------
# global_route.tcl    Layer capacity for the global route
# ----------------------------------------------------------------------------

# Crowding Metal2 slows the detailed router most, so the global route leaves
# it and Metal3 the larger share. Metal1 keeps its tracks for pin access.
# The placement estimates keep the flat adjustment of fastroute.tcl.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $signal_layers

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
