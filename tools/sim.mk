# ----------------------------------------------------------------------------
# sim.mk    Simulator invocation of the own checks
# ----------------------------------------------------------------------------

SIM_EXE = poppy

# ============================================================================
# Models
# ============================================================================

KIT_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS ?= $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v) \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# A level with SRAM models of its own names them here, compiled as sources
SIM_MODELS ?=

# ============================================================================
# Runs
# ============================================================================

# Four states from X, kit models as libraries, zero delay. FUNCTIONAL takes
# the SRAM models' plain view, whose pins need no delayed copies from a
# specify block. The scripts fill in {top} and {list}, a file of sources.
SIM_RUN = $(PINNED) $(SIM_EXE) sim --threads $(THREADS) -nospecify +define+FUNCTIONAL \
  $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),-v $(model)) $(SIM_MODELS) --top {top} -f {list}
