# ----------------------------------------------------------------------------
# gbr_165_skip_io.tcl    Placement before stitching, pins fixed
# ----------------------------------------------------------------------------

# The stock step skips global placement once every pin is placed. Scan
# stitching and the SRAM register places need it, so it runs here.
source [file join [file dirname [info script]] channel_registers.tcl]

global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
