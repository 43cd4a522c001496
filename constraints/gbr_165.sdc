# ----------------------------------------------------------------------------
# gbr_165.sdc    Constraints of the 165 MHz grade in every mode
# ----------------------------------------------------------------------------

# The mode is func, shift or flow. gbr_165_func.sdc and gbr_165_shift.sdc set
# it for sign-off, and the layout flow passes SDC_MODE=flow in its environment.
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow}} {
  error "gbr_165.sdc: unknown mode '$mode'"
}
set shift [expr {$mode eq "shift"}]

# ============================================================================
# Clocks
# ============================================================================

# The functional period also bounds the crossings, resets and static
# controls below.
set core_period    6.06
set clk_period     [expr {$shift ? 40.0 : $core_period}]
set cfg_clk_period [expr {$shift ? 40.0 : 20.0}]

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Test controls
# ============================================================================

set test_controls [get_ports {test_mode scan_en}]

# Functional operation holds scan shift off, the clock gates on their own
# enables, the reset synchronizers in use and the SRAMs enabled.
if {$mode eq "func"} {
  set_case_analysis 0 $test_controls
}

# Scan shift holds scan_en and test_mode high, so every flop shifts, the clock
# gates are forced open, the resets bypass their synchronizers and the SRAMs
# are disabled.
if {$mode eq "shift"} {
  set_case_analysis 1 $test_controls
}

# The layout flow leaves both controls free, so the shift paths get hold
# repair together with the functional ones. The controls are static in both
# sign-off modes, so they get only a bound from either clock and no hold.
if {$mode eq "flow"} {
  set_input_delay 0.0 -clock clk $test_controls
  set_input_delay 0.0 -clock cfg_clk -add_delay $test_controls
  set_max_delay $core_period -ignore_clock_latency -from $test_controls
  set_false_path -hold -from $test_controls
}

# ============================================================================
# Electrical environment and derates
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets
# ============================================================================

# Budgets are taken outside the block and count from the mean clock arrival
# at the registers. Scan shift gives every port 10 ns of its 40 ns period.
source /opt/signoff/sdc.tcl
set clk_ref     [at_mean_arrival clk]
set cfg_clk_ref [at_mean_arrival cfg_clk]

proc port_budget {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0     $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0     $outputs
  }
}

# Source stream on clk
port_budget $clk_ref [expr {$shift ? 10.0 : 3.3}] \
  [get_ports -filter "direction == input" s_axis_*] \
  [get_ports -filter "direction == output" s_axis_*]

# Dose stream on clk
port_budget $clk_ref [expr {$shift ? 10.0 : 2.9}] \
  [get_ports -filter "direction == input" m_dose_*] \
  [get_ports -filter "direction == output" m_dose_*]

# Register port on cfg_clk
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
port_budget $cfg_clk_ref 10.0 $cfg_inputs [get_ports -filter "direction == output" cfg_*]

# Scan chains 0 to 7 shift on clk and chain 8 on cfg_clk. The flow times
# them as in shift, at the budgets of the source stream and the register
# port, so that repair sees the chain ends.
if {$mode ne "func"} {
  port_budget $clk_ref [expr {$shift ? 10.0 : 3.3}] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  port_budget $cfg_clk_ref 10.0 [get_ports {scan_in[8]}] [get_ports {scan_out[8]}]
}

# In functional operation the chains carry no data and have no budget. The
# bounds keep the first and the last flop of each chain within a core cycle
# of their ports.
if {$mode eq "func"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
}

# ============================================================================
# Resets
# ============================================================================

set resets [get_ports {rst_n cfg_rst_n}]

# Both resets are asserted asynchronously and released through synchronizers,
# so they have no budget. The bound keeps the release within one core cycle of
# every synchronizer and, in scan shift, of every flop.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ============================================================================
# Crossings between clk and cfg_clk
# ============================================================================

# Every level that crosses enters the first stage of a two-stage synchronizer.
# The bound keeps the crossing shorter than one core cycle, and hold does not
# apply between unrelated clocks.
set first_stages [get_pins -hierarchical *meta_q*/D]
set_max_delay $core_period -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Address, direction and write data are held in cfg_clk registers that the
# protocol keeps stable while the core reads them after its synchronized
# request, so the core only needs them within one of its cycles.
set request_hold [get_cells -hierarchical {*hold_write_q* *hold_address_q* *hold_wdata_q*}]
set_max_delay $core_period -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]

# Read data is held in a core register that stays stable until the register
# port has taken it after its synchronized acknowledge.
set response_hold [get_cells -hierarchical *read_hold_q*]
set_max_delay $core_period -ignore_clock_latency -from $response_hold -to [get_clocks cfg_clk]
set_false_path -hold -from $response_hold -to [get_clocks cfg_clk]
