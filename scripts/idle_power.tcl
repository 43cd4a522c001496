# ----------------------------------------------------------------------------
# idle_power.tcl    Power of each window of the workload run
# ----------------------------------------------------------------------------

# Design and its corner
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

read_sdc $::env(SDC_FILE)

# Clocks propagate once buffers and inverters drive them
set tree_cells 0
foreach cell [get_cells -filter "is_buffer || is_inverter"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      incr tree_cells
    }
  }
}
puts "TREE $tree_cells"
if {$tree_cells} {
  set_propagated_clock [all_clocks]
}

if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  puts "PARASITICS spef"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  puts "PARASITICS placement"
}

# Windows
foreach window $::env(WINDOWS) {
  read_vcd -scope $::env(VCD_SCOPE) $::env(WORK)/$window.vcd
  puts "WINDOW $window"
  report_activity_annotation
  report_power -digits 6 -format json > $::env(WORK)/$window.json
}
puts "DONE"
