# ----------------------------------------------------------------------------
# gbr_165_mbist_clock_tree.tcl    Early branch with the SRAM test clocks
# ----------------------------------------------------------------------------

source flow/clock_tree.tcl

# ============================================================================
# SRAM test clocks
# ============================================================================

# Each wrapper ties A_BIST_CLK to the net of A_CLK. The kit times the test
# port's inputs from A_BIST_CLK, so both pins of a macro take the same lead,
# and the early branch ends at twelve pins.
set test_clocks {}
foreach inst [$block getInsts] {
  set test_clock [$inst findITerm A_BIST_CLK]
  if {![[$inst getMaster] isBlock] || $test_clock eq "NULL"} {
    continue
  }
  if {[$test_clock getNet] ne [[$inst findITerm A_CLK] getNet]} {
    error "gbr_165_mbist_clock_tree: A_BIST_CLK of [$inst getName] is not on the net of its A_CLK"
  }
  lappend test_clocks "[$inst getName]/A_BIST_CLK"
}
if {[llength $test_clocks] != 6} {
  error "gbr_165_mbist_clock_tree: [llength $test_clocks] SRAM test clocks, six expected"
}
set_clock_latency -$lead [get_pins $test_clocks]

puts "gbr_165_mbist_clock_tree: [expr {[llength $early] + [llength $test_clocks]}] pins lead the leaf registers by $lead ns"
