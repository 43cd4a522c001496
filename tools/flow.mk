# ----------------------------------------------------------------------------
# flow.mk    Tool invocations of the block flow
# ----------------------------------------------------------------------------

# Every run is pinned to its own cores with a fixed thread count, so that
# runs repeat exactly. The detailed route takes eight.
FLOW_CPUS     ?= 8-11
THREADS       ?= 4
ROUTE_CPUS    ?= 4-11
ROUTE_THREADS ?= 8
PINNED         = taskset -c $(FLOW_CPUS)

SYNTH_EXE   = gatesyn
PNR_EXE     = /usr/local/bin/laypnr
EQCHECK_EXE = eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# $(1) output folder, $(2) LANES, $(3) RTL files, $(4) constraints, by
# default the release's
define run-synth
	mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(THREADS) SYNTH_SDC=$(4) \
	  $(PINNED) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# ============================================================================
# Layout
# ============================================================================

# The stock flow runs its stages with the placer; gatesyn's netlist stands
# in for its synthesis, which -o keeps from running.
# The tree builder's -latency_as_skew builds the pin latencies of the early
# branch as skew. CTS_ARGS replaces the stock flow's own options, so the
# cluster size and buffer distance are repeated.
PNR_CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -latency_as_skew

# Repairs keep the logic as synthesized, and hold repair pads only the ends
# that miss its margin, since laypnr otherwise pads every end (1 miss in the
# ECO once took 921 buffers). The hooks of the tree, the global route and
# the ECO read both.
export REPAIR_SETTINGS_TCL = tools/repair_settings.tcl
export REPAIR_TIMING_ARGS  = -hold_missed_only

# Timer settings that a level's views may name (VIEW_SETTINGS of its
# views), sourced before its timing models are written. Not exported, so
# that the views of earlier releases are written as they were.
VIEW_SETTINGS_TCL = tools/view_settings.tcl

# $(1) cores, $(2) threads, $(3) work folder, $(4) results folder. A speed
# grade names its own settings in FLOW_CONFIG.
FLOW_CONFIG ?= flow/config.mk

ORFS = taskset -c $(1) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(2) \
  CTS_ARGS="$(PNR_CTS_ARGS)" \
  WORK_HOME=$(3) RESULTS_DIR=$(4) LOG_DIR=$(3)/logs \
  REPORTS_DIR=$(3)/reports OBJECTS_DIR=$(3)/objects \
  -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

# $(1) stage targets of the stock flow
define run-stage
	$(call ORFS,$(FLOW_CPUS),$(THREADS),$(FLOW_BUILD),$(RESULTS)) $(1)
endef

define run-route-stage
	$(call ORFS,$(ROUTE_CPUS),$(ROUTE_THREADS),$(FLOW_BUILD),$(RESULTS)) $(1)
endef

# An ECO's layout is a variant of its own, finished by the stock flow's
# last stages. $(1) stage targets, $(2) and $(3) work and results folders
# of a later ECO, else the release's
define run-eco-stage
	$(call ORFS,$(FLOW_CPUS),$(THREADS),$(or $(2),$(ECO_BUILD)),$(or $(3),$(ECO_RESULTS))) $(1)
endef

# $(1) script, then NAME=value words for its environment, on eight threads
define run-pnr-wide
	$(2) taskset -c $(ROUTE_CPUS) $(PNR_EXE) -no_init -threads $(ROUTE_THREADS) -exit $(1)
endef

# $(1) script, then NAME=value words for its environment
define run-pnr
	$(2) $(PINNED) $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1)
endef

# ============================================================================
# Equivalence
# ============================================================================

# The check refuses inputs in its own folder and paths through links, so it
# runs in the real folder with reference and netlist one level below, and
# the libraries, some of them run-time copies in the build, go by their real
# paths.
# $(1) folder, $(2) RTL files, $(3) scan-free netlist, $(4) synthesis stages
# of that RTL, by default the release's
define run-equivalence
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/revised
	cp $(3) $(1)/revised/gbr.v
	cp -r $(or $(4),$(FLOW_BUILD)/synth/stages) $(1)/golden/hints
	$(PINNED) $(SYNTH_EXE) ref --top gbr -G LANES=$(LANES) \
	  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/golden/findings.txt \
	  -o $(1)/golden/gbr.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	libs=$$(for lib in $(SLOW_LIB_FILES); do printf '"%s",' "$$(realpath $$lib)"; done); \
	  sed -e "s|@LIBS@|$$libs|; s|,\\]|]|" \
	      -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(PINNED) $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -25 eqcheck.log; exit $$status
endef
