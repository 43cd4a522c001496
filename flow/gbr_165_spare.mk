# ----------------------------------------------------------------------------
# gbr_165_spare.mk    Layout settings of the grade with spare cells
# ----------------------------------------------------------------------------

# The base of the metal-only change is the grade laid out again with spare
# cells. It takes the grade's settings and replaces those below.
FLOW_BUILD ?= build/gbr_165_spare/flow

include flow/gbr_165.mk

# ============================================================================
# Spare cells
# ============================================================================

# Islands of one row each, on a grid of about SPARE_PITCH um outside the
# SRAM stack and in a row along each channel. Each tie cell feeds the
# inputs to its right, up to the fanout limit. The grids beside the stack
# take whole islands, and every third of them a flop, since the clock tree
# is dense there already: a flop alone in a strip or channel drew the latest
# leaf of the tree past the insertion limit (run B1). The strips, the sides
# of the count memories and the channels take gate islands only, which
# keeps the base inside the placement window (run B2).
export SPARE_PITCH        = 200
export SPARE_ISLAND       = sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
                            sg13g2_tielo sg13g2_inv_2 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                            sg13g2_tielo sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 \
                            sg13g2_sdfrbp_1 sg13g2_antennanp
export SPARE_ISLAND_SMALL = sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
                            sg13g2_tielo sg13g2_inv_2 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                            sg13g2_antennanp
export SPARE_FULL_AREAS   = grid
export SPARE_TIE         = sg13g2_tielo
export SPARE_TIE_FANOUT  = 8
export SPARE_FLOP        = sg13g2_sdfrbp_1
export SPARE_FLOP_EVERY  = 3
export SPARE_FLOP_LIKE   = u_regs.done_q*
export SPARE_LIST        = $(FLOW_BUILD)/results/spare_cells.txt

# The islands go in after the registers at the SRAM pins have their sites
# and before the placement that the chains are stitched by
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/gbr_165_spare_skip_io.tcl
PLACE_SOURCED_TCL = flow/spare_cells.tcl

# ============================================================================
# ECO
# ============================================================================

export MIRRORED_CELLS =
ECO_START = $(FLOW_BUILD)/results/6_final.odb
