# ----------------------------------------------------------------------------
# picture_eco.tcl    Layout with the cells of an ECO highlighted
# ----------------------------------------------------------------------------

# Start design names
set start_names [dict create]
set start [open $::env(START_DEF_FILE)]
set inside 0
while {[gets $start line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
    dict set start_names $name 1
  }
}
close $start

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# New logic cells
set eco_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap]
      || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  if {![dict exists $start_names [$inst getName]]} {
    lappend eco_cells [$inst getName]
  }
}
puts "picture_eco: [llength $eco_cells] cells highlighted"
if {[llength $eco_cells] == 0} {
  error "picture_eco: no new cells in $::env(DEF_FILE)"
}

# Highlights and display controls work only while the GUI runs, so batch
# mode starts it for this block alone. A failed write is only a warning
# there, so the image is checked afterwards.
file delete $::env(IMAGE_FILE)
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  foreach name $eco_cells {
    gui::highlight_inst $name 1
  }
  save_image -width 800 $::env(IMAGE_FILE)
} false
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture_eco: $::env(IMAGE_FILE) was not written"
}
