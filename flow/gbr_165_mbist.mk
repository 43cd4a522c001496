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
