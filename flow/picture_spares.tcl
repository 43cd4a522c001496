# ----------------------------------------------------------------------------
# picture_spares.tcl    Layout with its spare islands highlighted
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Spares in one colour
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend cells [$inst getName]
  }
}
puts "picture_spares: [llength $cells] cells highlighted"
if {[llength $cells] == 0} {
  error "picture_spares: no spare cells in $::env(DEF_FILE)"
}

# Highlights work only while the GUI runs, so batch mode starts it for this
# block alone, and the image is checked afterwards.
file delete $::env(IMAGE_FILE)
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  foreach name $cells {
    gui::highlight_inst $name 0
  }
  save_image -width 800 $::env(IMAGE_FILE)
} false
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture_spares: $::env(IMAGE_FILE) was not written"
}
