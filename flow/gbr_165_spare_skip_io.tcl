# ----------------------------------------------------------------------------
# gbr_165_spare_skip_io.tcl    Spare islands, then placement before stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] channel_registers.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
