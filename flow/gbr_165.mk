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

# ============================================================================
# ECO
# ============================================================================

# The router reaches the Q pin of u_band_writer.row[1] along the row from
# the inverter that abuts it and patches the corner, which leaves a Metal1
# notch that sign-off's rule check counts as a spacing fault and the
# router's own check passes (run G1). The inverter is mirrored in place on
# the routed layout, so that its input faces the pin and the wire runs
# straight; the ECO then starts from that layout.
export MIRRORED_CELLS = rebuffer9270:u_band_writer.row\[1\]
ECO_START = $(FLOW_BUILD)/eco/pin_access/6_final.odb
