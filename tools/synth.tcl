# ----------------------------------------------------------------------------
# synth.tcl    gatesyn script for the resampler at the slow corner
# ----------------------------------------------------------------------------

# Usage: gatesyn tools/synth.tcl OUT_DIR LANES RTL_FILES..
lassign $argv out_dir lanes
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The first Liberty file sets the units, so the SRAM views come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Without the LEF the library's wire load model is taken, which overstates
# the wires of a block this size several times over.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl

# Scan flops stay out of the netlist until they replace the plain flops after
# the floorplan, and the kit's clock gates come only from the RTL.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ============================================================================
# Design rules
# ============================================================================

# Every register of the RTL keeps its name and polarity for equivalence and
# scan, including constant and equal ones, and state codes stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_state_encoding keep

# Units stay as modules so that cells can be counted and traced by unit.
set_keep_hierarchy {gbr_*}

read_rtl -top gbr -parameter LANES=$lanes {*}$rtl_files

# ============================================================================
# Constraints and synthesis
# ============================================================================

# SYNTH_SDC names a speed grade's own constraints
set sdc_mode func
set sdc_file constraints/gbr.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# The instantiated clock gates are always kept; dont_touch also keeps any
# whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_cell*]

synthesize -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

write_netlist -flat -paths $out_dir/gbr.v
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_self_check > $out_dir/self_check.txt
