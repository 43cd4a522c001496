# ----------------------------------------------------------------------------
# gbr_165_mbist.mk    Layout settings of the memory test level
# ----------------------------------------------------------------------------

# The memory test level is laid out by the spare base's flow, with the
# settings below in place of the base's.
FLOW_BUILD ?= build/gbr_165_mbist/flow

include flow/gbr_165_spare.mk

# ============================================================================
# Floorplan
# ============================================================================

# The level keeps the frozen outline, so its utilization follows from the
# cells that the memory test adds. The window is the specification's
# decision (section 14.6): the trial synthesis placed at 55.8 + 1.5 points,
# judged within 1 point and at most 58%. The synthesized netlist reached
# 55.8% (run T2).
export CORE_UTILIZATION_TARGET    = 57.3
export CORE_UTILIZATION_TOLERANCE = 1
export CORE_UTILIZATION_CEILING   = 58
export CORE_UTILIZATION_MIN       = 55
export CORE_UTILIZATION_MAX       = 57

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL = flow/gbr_165_mbist_clock_tree.tcl

# ============================================================================
# Placement
# ============================================================================

# Each collar's registers are spread along the middle rows of its channel,
# and its logic is left to the placer.
# Channel C holds 9,750 um2 of registers at the pins and the 6,000 um2 of
# its collar, 51% of its 30,600 um2 at a height of 50 um, so it is made
# 10 um higher (43%). The channels' density limit rises from 40 to 55%:
# at 45% the collars' logic was pushed to the channels' west mouths and
# global routing found 356 gcell edges short of tracks there, at 55% 63
# (runs T2d and T2e).
export STACK_SPACE_BELOW    = 0 90.0 5.0 60.0 5.0 90.0
export CHANNEL_DENSITY      = 55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/gbr_165_mbist_skip_io.tcl
PLACE_SOURCED_TCL = flow/spare_cells.tcl flow/gbr_165_mbist_collars.tcl
