# ----------------------------------------------------------------------------
# config.mk    Layout flow settings of the resampler
# ----------------------------------------------------------------------------

export DESIGN_NAME     = gbr
export DESIGN_NICKNAME = gbr
export PLATFORM        = ihp-sg13g2

FLOW_BUILD ?= build/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# ============================================================================
# Design and libraries
# ============================================================================

SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export VERILOG_FILES       = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/gbr.v

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# The pad views of the platform are not needed by a block
export LOAD_ADDITIONAL_FILES = 0

# ============================================================================
# Constraints
# ============================================================================

# The flow times func with scan_en and test_mode free, so repair also sees
# the shift paths. GBR_SDC keeps the path for steps after the clock tree.
export SDC_FILE = constraints/gbr.sdc
export GBR_SDC  = constraints/gbr.sdc
export SDC_MODE = flow

# ============================================================================
# Floorplan
# ============================================================================

# Outline from flow/floorplan.py (DIE_AREA, CORE_AREA) until RTL freeze
FLOORPLAN_MK ?= $(FLOW_BUILD)/floorplan.mk
-include $(FLOORPLAN_MK)

export CORE_UTILIZATION_TARGET = 54
export CORE_ASPECT_TARGET      = 1.4
export CORE_MARGIN_X           = 9.60
export CORE_MARGIN_Y           = 11.34

# Macro stack from south to north, with the space below each macro in um
export STACK_ORDER       = u_bank3:MX u_bank2:R0 u_count_odd:MX u_count_even:R0 u_bank1:MX u_bank0:R0
export STACK_SPACE_BELOW = 0 90.0 5.0 50.0 5.0 90.0
export MACRO_HALO_X      = 4.80
export MACRO_HALO_Y      = 2.00

# Scan flops that replace each plain flop after the floorplan
export SCAN_FLOPS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
                    sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
                    sg13g2_dfrbp_2:sg13g2_sdfrbp_2

export MAKE_TRACKS          = flow/make_tracks.tcl
export FASTROUTE_TCL        = flow/fastroute.tcl
export POST_FLOORPLAN_TCL   = flow/scan_replace.tcl
export IO_CONSTRAINTS       = flow/pins.tcl
export MACRO_PLACEMENT_TCL  = flow/macro_place.tcl
export TAPCELL_TCL          = flow/tapcell.tcl
export PDN_TCL              = flow/pdn.tcl
export POST_PDN_TCL         = flow/check_grid.tcl

# The stock macro placer still runs after the stack is placed, and would
# surround the fixed macros with its own soft blockages.
export MACRO_PLACE_HALO = 0 0

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================

export SCAN_CHAINS_CLK     = 8
export SCAN_CHAINS_CFG_CLK = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = flow/channel_limit.tcl
export POST_GLOBAL_PLACE_TCL         = flow/channel_release.tcl

# Highest cell density in percent inside the channels between pin edges,
# during global placement only
export CHANNEL_DENSITY = 40

export IO_PLACER_H        = Metal3
export IO_PLACER_V        = Metal2
export PLACE_DENSITY      = 0.60
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0
