# ----------------------------------------------------------------------------
# flow.mk    Tool invocations of the block flow
# ----------------------------------------------------------------------------

# Every run is pinned to its own cores with a fixed thread count, so that
# runs repeat exactly.
FLOW_CPUS ?= 8-11
THREADS   ?= 4
PINNED     = taskset -c $(FLOW_CPUS)

SYNTH_EXE   = gatesyn
PNR_EXE     = /usr/local/bin/laypnr
EQCHECK_EXE = eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# $(1) output folder, $(2) LANES, $(3) RTL files
define run-synth
	mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(THREADS) \
	  $(PINNED) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# ============================================================================
# Layout
# ============================================================================

# The stock flow runs its stages with the placer; gatesyn's netlist stands
# in for its synthesis, which -o keeps from running.
ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports OBJECTS_DIR=$(FLOW_BUILD)/objects \
  -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

# $(1) stage target of the stock flow
define run-stage
	$(ORFS) $(1)
endef

# $(1) script, then NAME=value words for its environment
define run-pnr
	$(2) $(PINNED) $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1)
endef

# ============================================================================
# Equivalence
# ============================================================================

# The check refuses inputs in its own folder and paths through links, so it
# runs in the real folder with reference and netlist one level below.
# $(1) folder, $(2) RTL files, $(3) scan-free netlist
define run-equivalence
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/revised
	cp $(3) $(1)/revised/gbr.v
	cp -r $(FLOW_BUILD)/synth/stages $(1)/golden/hints
	$(PINNED) $(SYNTH_EXE) ref --top gbr -G LANES=$(LANES) \
	  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/golden/findings.txt \
	  -o $(1)/golden/gbr.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIB_FILES),"$(lib)",)|; s|,\]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(PINNED) $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -25 eqcheck.log; exit $$status
endef
