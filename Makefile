# ----------------------------------------------------------------------------
# Makefile    Build of the resampler block
# ----------------------------------------------------------------------------

LANES      ?= 5
FLOW_BUILD  = build/flow
RESULTS     = $(FLOW_BUILD)/results
REPORTS     = $(FLOW_BUILD)/reports
RTL_FILES   = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
PYTHON     ?= python3
OPENROAD   ?= openroad

include flow/config.mk
include tools/flow.mk

.PHONY: all check model-tests bench synth floorplan place cts route finish picture early equivalence check-floorplan clean-flow
.DELETE_ON_ERROR:
.SECONDARY:

all: place

# ============================================================================
# Checks of every landing
# ============================================================================

check: model-tests bench place equivalence early check-floorplan

model-tests:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	signoff run signoff/gbr.toml --only lock,design,bench,mutants

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_NETLIST = $(FLOW_BUILD)/synth/gbr.v

synth: $(RESULTS)/1_synth.odb

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl constraints/gbr.sdc
	$(call run-synth,$(FLOW_BUILD)/synth,$(LANES),$(RTL_FILES))

# Every mode must match all its names and leave no endpoint open
define check-modes
	for mode in func shift flow; do \
	  $(call run-pnr,flow/check_constraints.tcl,SDC_MODE=$$mode DESIGN_FILE=$(1) \
	    REPORT_FILE=$(REPORTS)/check_$(2)_$$mode.txt) > $(REPORTS)/check_$(2)_$$mode.log 2>&1 \
	    || { tail -20 $(REPORTS)/check_$(2)_$$mode.log; exit 1; }; \
	done
endef

$(RESULTS)/1_synth.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS) $(REPORTS)
	$(call check-modes,$<,synth)
	cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_synth.v flow/config.mk
	cp $< $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(call run-stage,do-1_synth)

# ============================================================================
# Floorplan
# ============================================================================

FLOORPLAN_HOOKS = flow/make_tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl flow/pins.tcl \
                  flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl

floorplan: $(RESULTS)/2_floorplan.def

$(FLOORPLAN_MK): $(SYNTH_NETLIST) flow/floorplan.py flow/config.mk
	mkdir -p $(REPORTS)
	$(PYTHON) flow/floorplan.py --netlist $< --out $@ \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) | tee $(REPORTS)/floorplan.txt

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_MK) $(FLOORPLAN_HOOKS) flow/config.mk
	$(call run-stage,do-floorplan)

# ============================================================================
# Placement
# ============================================================================

PLACE_HOOKS = flow/scan_stitch.tcl flow/channel_limit.tcl flow/channel_release.tcl

place: $(RESULTS)/3_place.def $(REPORTS)/timing/func.summary.txt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(call run-stage,do-place)
	$(call check-modes,$@,place)

$(REPORTS)/timing/func.summary.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl
	for mode in flow func shift; do \
	  $(call run-pnr,flow/report_timing.tcl,SDC_MODE=$$mode DESIGN_FILE=$< \
	    REPORT_DIR=$(REPORTS)/timing) > $(REPORTS)/timing_$$mode.log 2>&1 \
	    || { tail -20 $(REPORTS)/timing_$$mode.log; exit 1; }; \
	done

# ============================================================================
# Later stages
# ============================================================================

cts route finish:
	@echo "$@: stage not set up yet"; exit 1

# ============================================================================
# Views, pictures and checks
# ============================================================================

$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(call run-pnr,$(FLOW_HOME)/scripts/write_def.tcl,ODB_FILE=$< DEF_FILE=$@) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

picture: $(FLOW_BUILD)/gbr_place.png

$(FLOW_BUILD)/gbr_place.png: $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

early: $(RESULTS)/3_place.def
	signoff run signoff/gbr.toml --early $<

check-floorplan: $(RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk --floorplan $(FLOORPLAN_MK) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# The scan outputs leave the copy of the netlist that is proved, and the
# check holds scan_en low.
equivalence: $(RESULTS)/3_place.odb
	$(call run-pnr,flow/write_netlist.tcl,DESIGN_FILE=$< NETLIST_FILE=$(RESULTS)/3_place_noscan.v \
	  REMOVE_PORTS=scan_out*) > $(RESULTS)/3_place_noscan.log 2>&1 \
	  || { tail -20 $(RESULTS)/3_place_noscan.log; exit 1; }
	$(call run-equivalence,$(FLOW_BUILD)/equivalence,$(RTL_FILES),$(RESULTS)/3_place_noscan.v)

clean-flow:
	rm -rf $(FLOW_BUILD)
