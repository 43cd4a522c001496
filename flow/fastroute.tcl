# ----------------------------------------------------------------------------
# fastroute.tcl    Global routing layers and capacity
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5, since TopMetal1 carries the supply pins
# and TopMetal2 belongs to the chip. A third of the capacity is held back for
# the detailed router.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3
