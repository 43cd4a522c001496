# ----------------------------------------------------------------------------
# gbr_165_mbist_skip_io.tcl    Spare islands and collars, then placement
# ----------------------------------------------------------------------------

# The collar registers take their places before the placement that the
# chains are stitched by, so that each chain follows them.
source [file join [file dirname [info script]] channel_registers.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] gbr_165_mbist_collars.tcl]

global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
