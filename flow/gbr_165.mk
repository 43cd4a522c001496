# ----------------------------------------------------------------------------
# gbr_165.mk    Layout settings of the 165 MHz grade
# ----------------------------------------------------------------------------

# The grade takes the release's settings and replaces those below. The
# release's own file stays as it is.
FLOW_BUILD ?= build/gbr_165/flow

include flow/config.mk

# ============================================================================
# Constraints
# ============================================================================

export SDC_FILE = constraints/gbr_165.sdc
export GBR_SDC  = constraints/gbr_165.sdc

# ============================================================================
# Floorplan
# ============================================================================

# Every signal pin stands where release 1.1 has it, so the pin placer is not
# run and the stock flow skips its placement without pins.
export FOOTPRINT_TCL  = flow/gbr_165_pins.tcl
export IO_CONSTRAINTS =

# ============================================================================
# Placement
# ============================================================================

# The chains are stitched by the places of that skipped step, so the grade
# runs it in its own hook.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/gbr_165_skip_io.tcl

# ============================================================================
# Hand-off views
# ============================================================================

# Period of clk in the top that checks the grade's timing models
export CLK_PERIOD_NS = 6.06

# ============================================================================
# Routing
# ============================================================================

# The detailed router takes one thread, so that no order of threads can
# move a wire between builds. It costs about 35 s against eight threads.
ROUTE_THREADS = 1
