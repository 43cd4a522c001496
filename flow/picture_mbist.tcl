# ----------------------------------------------------------------------------
# picture_mbist.tcl    Layout with the memory test's cells highlighted
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Sequencer in one colour, each channel's collar in another
set groups [dict create u_mbist 0 u_band_store.u_collar_a 4 u_band_store.u_collar_b 1 u_band_store.u_collar_c 3]
set found [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {prefix group} $groups {
    if {[string first "$prefix." $name] == 0} {
      dict lappend found $prefix [$inst getName]
    }
  }
}
dict for {prefix group} $groups {
  if {![dict exists $found $prefix]} {
    error "picture_mbist: no cell of $prefix in $::env(DEF_FILE)"
  }
  puts "picture_mbist: $prefix [llength [dict get $found $prefix]] cells in group $group"
}

# Highlights work only while the GUI runs, so batch mode starts it for this
# block alone. A failed write is only a warning there.
file delete $::env(IMAGE_FILE)
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  dict for {prefix names} $found {
    foreach name $names {
      gui::highlight_inst $name [dict get $groups $prefix]
    }
  }
  save_image -width 800 $::env(IMAGE_FILE)
} false
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture_mbist: $::env(IMAGE_FILE) was not written"
}
