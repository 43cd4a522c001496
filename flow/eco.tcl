# ----------------------------------------------------------------------------
# eco.tcl    Timing and load repairs on the routed layout
# ----------------------------------------------------------------------------

# ============================================================================
# Design and parasitics
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(GBR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's own extraction (max RC at the slow corner, min RC at the fast
# one) is used where it is newer than the routed database. Nets that it
# lacks, such as those of an earlier round of this script, keep the flow's
# extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_RESULTS)/eco_start.spef
read_spef $::env(ECO_RESULTS)/eco_start.spef

set spef_source flow
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_SPEF_DIR)/$name.spef
  if {[file exists $spef] && [file mtime $spef] > [file mtime $::env(ROUTED_DB)]} {
    read_spef -corner $corner $spef
    set spef_source signoff
  }
}
puts "eco: parasitics from the $spef_source extraction"

proc slack_line {label} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  set figures [regexp -all -inline -- {-?[0-9]+\.[0-9]+} [sta::redirect_string_end]]
  format "eco: %-7s setup %s ns (TNS %s), hold %s ns (TNS %s)" $label {*}$figures
}
puts [slack_line before]

# ============================================================================
# Repairs
# ============================================================================

# Nets are recorded with their pins and the places of their cells, so that
# the wires of every net that a repair touched can be routed again.
proc net_prints {block} {
  set prints [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set print {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend print [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }
    dict set prints [$net getName] [lsort $print]
  }
  return $prints
}

remove_fillers
set before [net_prints $block]
global_route -start_incremental

# Cells that stand keep their places, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap
detailed_placement

foreach inst $locked {
  if {![catch {$inst getPlacementStatus}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set after   [net_prints $block]
set touched 0
dict for {name print} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $print} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"

global_route -end_incremental

# ============================================================================
# Route and fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $::env(ECO_RESULTS)/eco_drc.rpt
check_antennas

# ============================================================================
# Result
# ============================================================================

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_RESULTS)/eco_end.spef
read_spef $::env(ECO_RESULTS)/eco_end.spef
puts [slack_line after]

write_db  $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
write_def $::env(ECO_RESULTS)/6_1_fill.def
