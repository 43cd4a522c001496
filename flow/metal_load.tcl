# ----------------------------------------------------------------------------
# metal_load.tcl    Spliced layout of the metal-only change as a database
# ----------------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)

check_antennas
write_db $::env(METAL_FILL_DB)
