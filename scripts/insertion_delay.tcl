# ----------------------------------------------------------------------------
# insertion_delay.tcl    Clock arrival at every clock sink of a layout
# ----------------------------------------------------------------------------

# Design and slow corner
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  puts "PARASITICS spef"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  puts "PARASITICS placement"
}

foreach clock [all_clocks] {
  puts "CLOCK [get_name $clock] [get_property $clock is_propagated]"
}

# Tree cells
set tree_cells 0
foreach cell [get_cells -filter "is_buffer || is_inverter"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      incr tree_cells
    }
  }
}
puts "TREE $tree_cells"

# Gate that clocks a net, through the buffers and inverters of the tree
proc gate_of {net} {
  global gate_of_net
  set key [get_full_name $net]
  if {[info exists gate_of_net($key)]} {
    return $gate_of_net($key)
  }
  set gate ungated
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      set gate [get_full_name $cell]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set gate [gate_of [get_nets -of_objects $input]]
    } else {
      set gate "driver:[get_property $cell ref_name]"
    }
  }
  set gate_of_net($key) $gate
  return $gate
}

proc report_sink {kind pin} {
  set clocks [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
  if {$clocks eq ""} {
    set clocks none
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set gate  [gate_of [get_nets -of_objects $pin]]
  puts "PIN $kind $clocks $late $early $gate [get_full_name $pin]"
}

# Registers, memories and clock gates
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    report_sink memory $pin
  } else {
    report_sink register $pin
  }
}
foreach cell [get_cells -filter is_clock_gate] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      report_sink gate $pin
    }
  }
}
puts "DONE"
