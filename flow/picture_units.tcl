# ----------------------------------------------------------------------------
# picture_units.tcl    Placed cells coloured by top-level unit
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells by unit
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set dot [string first . $name]
  if {$dot < 0 || ![[$inst getMaster] isCore]} {
    continue
  }
  set unit [string map {\\ {}} [string range $name 0 $dot-1]]
  regsub {^g_lane\[\d+\]$} $unit {g_lane[*]} unit
  lappend cells($unit) $name
}
if {![array exists cells]} {
  error "picture_units: no cell of $::env(DEF_FILE) has a unit prefix"
}

# Groups by unit size
# Units past the end of the list share its last colour.
set groups  {0     1      2    3       4   8      12   11   7}
set colours {green yellow cyan magenta red orange pink teal blue}
set sizes {}
foreach unit [array names cells] {
  lappend sizes [list [llength $cells($unit)] $unit]
}
set index 0
foreach pair [lsort -integer -decreasing -index 0 $sizes] {
  lassign $pair count unit
  set slot [expr {min($index, [llength $groups] - 1)}]
  set group($unit) [lindex $groups $slot]
  puts "picture_units: $group($unit) [lindex $colours $slot] $unit $count"
  incr index
}

# Highlights and display controls work only while the GUI runs, so batch
# mode starts it for this block alone. A failed write is only a warning
# there, so the image is checked afterwards.
file delete $::env(IMAGE_FILE)
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  foreach unit [array names cells] {
    foreach name $cells($unit) {
      gui::highlight_inst $name $group($unit)
    }
  }
  save_image -width 800 $::env(IMAGE_FILE)
} false
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture_units: $::env(IMAGE_FILE) was not written"
}
