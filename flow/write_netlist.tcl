# ----------------------------------------------------------------------------
# write_netlist.tcl    Netlist of a stage, optionally without some ports
# ----------------------------------------------------------------------------

# REMOVE_PORTS names ports whose pins are dropped from the copy, as the
# equivalence check of the scan netlist needs for scan_out.
read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
foreach pattern [expr {[info exists ::env(REMOVE_PORTS)] ? $::env(REMOVE_PORTS) : {}}] {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(NETLIST_FILE)
