# ----------------------------------------------------------------------------
# view_timing.tcl    Port timing of the block's model in a top
# ----------------------------------------------------------------------------

# The reach step lists the register inputs behind each input port of the
# block's own netlist, which the sign-off tables need to be read per port.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)

if {$::env(STEP) eq "reach"} {
  foreach port [all_inputs] {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      puts "REACH [get_full_name $port] [get_full_name $pin]"
    }
  }
  puts "DONE"
  exit
}

# ============================================================================
# Clocks
# ============================================================================

# MODE is func or shift, whose model the session reads
set shift [expr {$::env(MODE) eq "shift"}]

create_clock -name clk     -period [expr {$shift ? 40.0 : $::env(CLK_PERIOD_NS)}] [get_ports clk]
create_clock -name cfg_clk -period [expr {$shift ? 40.0 : 20.0}] [get_ports cfg_clk]

# The top has no tree of its own, so the block's pins see the clocks through
# the port drivers only.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_case_analysis $shift [get_ports {test_mode scan_en}]

# ============================================================================
# Electrical environment and derates
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The model's delay arcs are nominal and take the derates like any cell's.
# Its setup and hold arcs hold the block's derates already, and delay
# derates leave them alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the clock edge at the block's clock pin. Scan shift
# gives every port 10 ns, the chain ports among them.
if {$shift} {
  set budgets {
    clk     10.0 {s_axis_* m_dose_*}
    clk     10.0 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    clk     10.0 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    cfg_clk 10.0 {scan_in[8] scan_out[8]}
    cfg_clk 10.0 {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
  }
} else {
  set budgets {
    clk     3.3  {s_axis_*}
    clk     2.9  {m_dose_*}
    cfg_clk 10.0 {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
  }
}

set budget_inputs  {}
set budget_outputs {}
foreach {clock budget patterns} $budgets {
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max $budget $inputs
    set_input_delay -clock $clock -min 0.0     $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max $budget $outputs
    set_output_delay -clock $clock -min 0.0     $outputs
  }
  foreach port [concat $inputs $outputs] {
    puts "PORT [get_full_name $port] [get_property $port direction] $clock"
  }
  lappend budget_inputs  {*}$inputs
  lappend budget_outputs {*}$outputs
}

# ============================================================================
# Figures at each port
# ============================================================================

# Worst path of a port, or none
proc worst_path {direction port side} {
  set path [find_timing_paths -$direction $port -path_delay $side -group_path_count 1]
  if {[llength $path] != 1} {
    return ""
  }
  return $path
}

foreach port $budget_inputs {
  set name [get_full_name $port]
  foreach {side check} {max setup min hold} {
    set path [worst_path from $port $side]
    set slack [expr {$path eq "" ? "none" : [get_property $path slack]}]
    puts "FIGURE $name $check $slack"
  }
}

# Clock-to-output counts from the launching edge at the top's clock port
foreach port $budget_outputs {
  set name [get_full_name $port]
  set path [worst_path to $port max]
  if {$path eq ""} {
    puts "FIGURE $name arrival none"
    puts "FIGURE $name setup none"
    continue
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts "FIGURE $name arrival $arrival"
  puts "FIGURE $name setup [get_property $path slack]"
}

puts "DONE"
