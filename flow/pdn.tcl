# ----------------------------------------------------------------------------
# pdn.tcl    Power grid of the block and its SRAMs
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

# The SRAM array supply VDDARRAY! runs at the core supply.
add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD         -pin_pattern {^VDD!$}
add_global_connection -net VDD         -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS         -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps are the block's supply pins. TopMetal2 stays free for the
# chip. The Metal5 straps run midway between two rails, and their pitch is a
# whole number of rows, so the via stacks from the rails to TopMetal1 pass
# beside them. Wider straps leave rails that pdngen cannot connect.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.20 -pitch 52.92 -offset 23.97
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 75.60 -offset 37.80
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supply pins run upright on Metal4 over the whole macro, so
# horizontal Metal5 straps cross them and carry the supply up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 14.40 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
