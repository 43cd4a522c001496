# ----------------------------------------------------------------------------
# picture.tcl    Small picture of a layout
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Batch mode draws with the default display settings
save_image -width 640 $::env(IMAGE_FILE)
