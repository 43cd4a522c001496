# ----------------------------------------------------------------------------
# pins.tcl    Pin edges by interface
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary -unique $names
}

# Source stream west, dose stream east
set_io_pin_constraint -region left:*  -pin_names [port_names s_axis_*]
set_io_pin_constraint -region right:* -pin_names [port_names m_dose_*]

# Register port, clocks, resets and test south
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {cfg_* clk rst_n test_mode scan_*}]

# Data buses stay in bit order
foreach bus {s_axis_tdata m_dose_data cfg_addr cfg_wdata cfg_rdata} {
  set_io_pin_constraint -group -order -pin_names [port_names $bus*]
}
