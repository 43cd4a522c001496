# ----------------------------------------------------------------------------
# tapcell.tcl    Rows around the SRAM stack
# ----------------------------------------------------------------------------

# The kit needs no tap cells. Rows stop short of each macro, which keeps
# their pin edges free for access on Metal2.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
