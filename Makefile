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

# Layout settings of the level being built: the release's, or a speed
# grade's own file, which includes them
FLOW_CONFIG ?= flow/config.mk

include $(FLOW_CONFIG)
include tools/flow.mk
include tools/sim.mk

.PHONY: all check model-tests bench dose-max-bench dose-max-early dose-max-picture synth floorplan place cts grt route finish eco signoff picture early equivalence check-floorplan clean-flow \
        final-equivalence \
        own-checks scan-shift four-state
.DELETE_ON_ERROR:
.SECONDARY:

all: place

# ============================================================================
# Checks of every landing
# ============================================================================

check: prerequisites
	$(MAKE) model-tests bench dose-max-bench place equivalence early dose-max-early check-floorplan \
	  grade-bench grade-early grade-check-floorplan \
	  spare-bench metal-bench spare-early spare-check-floorplan spare-check-placed \
	  mbist-bench mbist-early mbist-check-floorplan mbist-reset-decisions

# Commands, Python packages and kit files that the build needs, checked
# before the first stage so that a long build does not stop halfway
REQUIRED_COMMANDS = make patch taskset $(PYTHON) $(OPENROAD) signoff $(SYNTH_EXE) $(PNR_EXE) $(EQCHECK_EXE) $(SIM_EXE)
REQUIRED_MODULES  = pytest klayout.db
REQUIRED_FILES    = $(FLOW_HOME)/Makefile $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: prerequisites

prerequisites:
	@missing=""; \
	for command in $(REQUIRED_COMMANDS); do \
	  command -v $$command > /dev/null || missing="$$missing command $$command,"; \
	done; \
	for module in $(REQUIRED_MODULES); do \
	  $(PYTHON) -c "import $$module" 2> /dev/null || missing="$$missing Python package $$module,"; \
	done; \
	for file in $(REQUIRED_FILES); do \
	  [ -f $$file ] || missing="$$missing file $$file,"; \
	done; \
	if [ -n "$$missing" ]; then echo "prerequisites: missing$${missing%,}"; exit 1; fi; \
	echo "prerequisites: $(words $(REQUIRED_COMMANDS)) commands, $(words $(REQUIRED_MODULES)) Python packages and $(words $(REQUIRED_FILES)) kit files found"

model-tests:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	signoff run signoff/gbr.toml --only lock,design,bench,mutants,coverage

# Own proofs of surviving mutants, each against a draw of its level and seed
# made by the sign-off command in a folder of its own. A proof that is not
# complete fails the target.
PROOF_LIST    = tests/mutant_proofs.txt
PROOF_SECONDS ?= 1800
PROOF_ROWS    = $(shell awk '!/^\#/ && NF {print $$2 "_s" $$3 "_" $$4 ":" $$2 ":" $$3 ":" $$4 ":" $$5}' $(PROOF_LIST))
PROOF_DRAWS   = $(sort $(foreach row,$(PROOF_ROWS),$(word 2,$(subst :, ,$(row)))_s$(word 3,$(subst :, ,$(row)))))

.PHONY: mutant-proofs

mutant-proofs: $(foreach row,$(PROOF_ROWS),build/proofs/$(firstword $(subst :, ,$(row)))/verdict.txt)
	@cat $^ | tee build/proofs/summary.txt
	@! grep -q "PROOF FAIL" build/proofs/summary.txt

# $(1) draw folder name, $(2) level, $(3) seed
define draw-rule
build/draws/$(1)/mutants/mutated.v:
	mkdir -p build/draws
	signoff run signoff/$(2).toml --only mutants --seed $(3) --out build/draws/$(1) \
	  > build/draws/$(1).log 2>&1 || true
	test -f $$@
endef

# $(1) proof name, $(2) level, $(3) seed, $(4) number, $(5) count bits
define proof-rule
build/proofs/$(1)/verdict.txt: scripts/mutant_proof.py build/draws/$(2)_s$(3)/mutants/mutated.v
	@mkdir -p $$(@D)
	-$(PYTHON) scripts/mutant_proof.py --number $(4) --seconds $(PROOF_SECONDS) \
	  --mutated build/draws/$(2)_s$(3)/mutants/mutated.v --out $$(@D) \
	  $(if $(filter counts,$(subst +, ,$(5))),--counts) $(if $(filter reset,$(subst +, ,$(5))),--reset-rule) > $$(@D)/run.log 2>&1
	echo "$(1): $$$$(tail -1 $$(@D)/run.log)" > $$@
endef

$(foreach draw,$(PROOF_DRAWS),$(eval $(call draw-rule,$(draw),$(shell echo $(draw) | sed 's/_s[0-9]*$$//'),$(lastword $(subst _s, ,$(draw))))))
proof-field = $(word $(1),$(subst :, ,$(2)))
$(foreach row,$(PROOF_ROWS),$(eval $(call proof-rule,$(call proof-field,1,$(row)),$(call proof-field,2,$(row)),$(call proof-field,3,$(row)),$(call proof-field,4,$(row)),$(call proof-field,5,$(row)))))

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_NETLIST = $(FLOW_BUILD)/synth/gbr.v

synth: $(RESULTS)/1_synth.odb

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(SDC_FILE)
	$(call run-synth,$(FLOW_BUILD)/synth,$(LANES),$(RTL_FILES),$(SDC_FILE))

# Every mode must match all its names and leave no endpoint open
define check-modes
	for mode in func shift flow; do \
	  $(call run-pnr,flow/check_constraints.tcl,SDC_MODE=$$mode DESIGN_FILE=$(1) \
	    REPORT_FILE=$(REPORTS)/check_$(2)_$$mode.txt) > $(REPORTS)/check_$(2)_$$mode.log 2>&1 \
	    || { tail -20 $(REPORTS)/check_$(2)_$$mode.log; exit 1; }; \
	done
endef

# The SRAM views state A_DOUT's capacitance limit in farads under a unit of
# pF, which allows no load at all, so the flow times with copies in pF.
$(SRAM_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

$(RESULTS)/1_synth.v: $(SYNTH_NETLIST) $(SRAM_VIEWS)
	mkdir -p $(RESULTS) $(REPORTS)
	$(call check-modes,$<,synth)
	cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_synth.v flow/config.mk $(FLOW_CONFIG) $(SRAM_VIEWS)
	cp $< $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(call run-stage,do-1_synth)

# ============================================================================
# Floorplan
# ============================================================================

FLOORPLAN_HOOKS = flow/make_tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl flow/pins.tcl \
                  flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl $(FOOTPRINT_TCL)

floorplan: $(RESULTS)/2_floorplan.def

# Utilization of the netlist in the frozen core
$(REPORTS)/floorplan.txt: $(SYNTH_NETLIST) flow/floorplan.py flow/config.mk $(FLOW_CONFIG)
	mkdir -p $(REPORTS)
	$(PYTHON) flow/floorplan.py --config $(FLOW_CONFIG) --netlist $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) > $@ || { cat $@; exit 1; }
	cat $@

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(REPORTS)/floorplan.txt $(FLOORPLAN_HOOKS) flow/config.mk $(FLOW_CONFIG)
	$(call run-stage,do-floorplan)

# ============================================================================
# Placement
# ============================================================================

PLACE_HOOKS = flow/channel_registers.tcl flow/scan_stitch.tcl flow/channel_limit.tcl flow/channel_release.tcl $(PRE_GLOBAL_PLACE_TCL) \
              flow/port_diodes.tcl $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(PLACE_SOURCED_TCL)

place: $(RESULTS)/3_place.def $(REPORTS)/timing/func.summary.txt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(call run-stage,do-place)
	$(call check-modes,$@,place)

# Timing reports of a stage in every mode
# $(1) database, $(2) report folder, $(3) NAME=value words for the script
define stage-reports
	for mode in flow func shift; do \
	  $(call run-pnr,flow/report_timing.tcl,SDC_MODE=$$mode DESIGN_FILE=$(1) REPORT_DIR=$(2) $(3)) \
	    > $(2)_$$mode.log 2>&1 || { tail -20 $(2)_$$mode.log; exit 1; }; \
	done
endef

$(REPORTS)/timing/func.summary.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl
	$(call stage-reports,$<,$(REPORTS)/timing)

# ============================================================================
# Clock tree
# ============================================================================

CTS_HOOKS = flow/clock_tree.tcl flow/cts_repair.tcl $(filter-out flow/clock_tree.tcl,$(PRE_CTS_TCL)) $(REPAIR_SETTINGS_TCL)

cts: $(RESULTS)/4_cts.def $(REPORTS)/timing_cts/func.summary.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS) flow/config.mk $(FLOW_CONFIG) $(SRAM_VIEWS)
	$(call run-stage,do-cts)

$(REPORTS)/timing_cts/func.summary.txt: $(RESULTS)/4_cts.odb flow/report_timing.tcl
	$(call stage-reports,$<,$(REPORTS)/timing_cts,CLOCK_TREE=1)

# ============================================================================
# Routing
# ============================================================================

# The global route is judged before the detailed route starts: make grt.
grt: $(RESULTS)/5_1_grt.def $(REPORTS)/timing_grt/func.summary.txt

route: grt $(RESULTS)/5_route.def $(REPORTS)/timing_route/func.summary.txt

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl $(REPAIR_SETTINGS_TCL) $(SRAM_VIEWS)
	$(call run-stage,do-5_1_grt)

$(REPORTS)/timing_grt/func.summary.txt: $(RESULTS)/5_1_grt.odb flow/report_timing.tcl
	$(call stage-reports,$<,$(REPORTS)/timing_grt,CLOCK_TREE=1 PARASITICS=global_routing)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(SRAM_VIEWS)
	$(call run-route-stage,do-5_2_route)
	$(call run-stage,do-5_3_fillcell do-5_route do-5_route.sdc)

$(REPORTS)/timing_route/func.summary.txt: $(RESULTS)/5_route.odb flow/report_timing.tcl
	$(call stage-reports,$<,$(REPORTS)/timing_route,CLOCK_TREE=1 PARASITICS=corners)

# ============================================================================
# Final layout
# ============================================================================

# The final DEF, netlist and parasitics come from the router's session, and
# the GDS merges the SRAM layouts into the streamed DEF.
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(SRAM_VIEWS)
	$(call run-stage,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# Written with the DEF; the empty recipe has make look at their dates again
$(RESULTS)/6_final.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef: $(RESULTS)/6_final.def ;

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(call run-stage,do-gds)

# ============================================================================
# ECO
# ============================================================================

# Repairs of the misses on the final layout, timed against the corners' own
# extraction. The variant is finished like the main layout.
ECO_BUILD    = $(FLOW_BUILD)/eco
ECO_RESULTS  = $(ECO_BUILD)/results

eco: $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/reports/timing/func.summary.txt

# A level may start the ECO from a layout that an earlier stage mended
ECO_START ?= $(RESULTS)/6_final.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) flow/eco.tcl flow/corner_parasitics.tcl $(REPAIR_SETTINGS_TCL) $(SRAM_VIEWS)
	mkdir -p $(ECO_RESULTS)
	$(call run-pnr-wide,flow/eco.tcl,ROUTED_DB=$< ECO_RESULTS=$(ECO_RESULTS)) \
	  > $(ECO_RESULTS)/eco.log 2>&1 || { tail -20 $(ECO_RESULTS)/eco.log; exit 1; }
	grep '^eco:' $(ECO_RESULTS)/eco.log

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(call run-eco-stage,do-6_report)

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.def ;

# The merge stamps the date into the GDS, which is rewritten without it so
# that a rebuild gives the same bytes
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/rewrite_gds.py
	$(call run-eco-stage,do-gds)
	$(PYTHON) flow/rewrite_gds.py $@

$(ECO_BUILD)/reports/timing/func.summary.txt: $(ECO_RESULTS)/6_final.odb flow/report_timing.tcl
	mkdir -p $(@D)
	$(call stage-reports,$<,$(ECO_BUILD)/reports/timing,CLOCK_TREE=1 PARASITICS=corners)

# ============================================================================
# Hand-off views
# ============================================================================

# Each timing view is written in a session of its own, since with both
# corners loaded the fast view takes the slow clock-to-output. The views'
# constraints leave out the driving cell, which would enter every arc.
VIEW_KINDS     = slow fast shift_slow shift_fast func shift lef
RELEASED_VIEWS = gbr.lef gbr_slow.lib gbr_fast.lib gbr_shift_slow.lib gbr_shift_fast.lib

# The timing check's tolerance is the spread that the models' lumped pins
# and tables leave when their parasitics equal sign-off's.
VIEW_TOLERANCE_PS ?= 10

# Functional clk period of the level, for the top that reads its models
CLK_PERIOD_NS ?= 7.27

# Views of one level, with its hand-off set, committed copies and timing
# check. $(1) prefix of the level's targets, $(2) variable of its views
# folder, which $(2)_LAYOUT (final layout without extension), $(2)_SIGNOFF
# (sign-off folder), $(2)_SUMMARY (printed lines of that run),
# $(2)_COMMITTED (committed copies) and $(2)_SETTINGS (timer settings of
# the models, if any) extend
define level-views
.PHONY: $(1)views $(1)handoff $(1)release-views $(1)view-timing

$(1)views: $(foreach kind,$(VIEW_KINDS),$($(2))/$(kind).done) $($(2))/gbr.gds $($(2))/gbr.v

$($(2))/gbr_views.sdc: $(GBR_SDC)
	mkdir -p $$(@D)
	sed '/^set_driving_cell /d' $$< > $$@
	! grep -q set_driving_cell $$@

# Parasitics of each corner, extracted from the final DEF
$($(2))/gbr_slow.spef: $($(2)_LAYOUT).def flow/extract.tcl flow/corner_parasitics.tcl
	mkdir -p $$(@D)
	LAYOUT_LEFS="$$(LAYOUT_LEFS)" DEF_FILE=$$< SPEF_PREFIX=$$(@D)/gbr \
	  $$(TIMER) flow/extract.tcl > $$(@D)/extract.log 2>&1 || { tail -20 $$(@D)/extract.log; exit 1; }

$($(2))/gbr_fast.spef: $($(2))/gbr_slow.spef ;

$($(2))/slow.done $($(2))/fast.done: $($(2))/%.done: $($(2))/gbr_%.spef
$($(2))/shift_slow.done $($(2))/shift_fast.done: $($(2))/shift_%.done: $($(2))/gbr_%.spef

$($(2))/%.done: $($(2)_LAYOUT).odb $($(2))/gbr_views.sdc flow/views.tcl $($(2)_SETTINGS)
	$$(call run-pnr,flow/views.tcl,VIEW=$$* VIEW_TARGET=$(1)views DESIGN_FILE=$$< VIEW_DIR=$$(@D) \
	  VIEW_SDC=$$(@D)/gbr_views.sdc VIEW_SETTINGS=$($(2)_SETTINGS)) > $$(@D)/$$*.log 2>&1 \
	  || { tail -20 $$(@D)/$$*.log; exit 1; }
	touch $$@

$($(2))/gbr.gds: $($(2)_LAYOUT).gds
	mkdir -p $$(@D)
	cp $$< $$@

$($(2))/gbr.v: $($(2)_LAYOUT).v
	mkdir -p $$(@D)
	cp $$< $$@

# The hand-off set: the views, the report of the sign-off run that judged
# their layout with its printed lines, and a manifest of checksums
$(1)handoff: $(1)views
	$$(PYTHON) scripts/manifest.py --views $$($(2)) --report $$($(2)_SIGNOFF)/report.json \
	  --summary $$($(2)_SUMMARY) --layout $$($(2)_LAYOUT).def $$($(2)_LAYOUT).gds

# The released LEF and timing models are committed, and sign-off compares
# them with each new build
$(1)release-views: $(1)views
	mkdir -p $$($(2)_COMMITTED)
	cp $$(addprefix $$($(2))/,$$(RELEASED_VIEWS)) $$($(2)_COMMITTED)/

# The timing models read at a top, against the block's own sign-off of
# both modes
$(1)view-timing: $$(SRAM_VIEWS)
	$$(PYTHON) scripts/view_timing.py --views $$($(2)) --lef $$(LAYOUT_LEFS) \
	  --cell-libs $$(PLATFORM_DIR)/lib --reach-libs $$(SLOW_LIB_FILES) --signoff $$($(2)_SIGNOFF)/timing \
	  --tolerance-ps $$(VIEW_TOLERANCE_PS) --clk-period-ns $$(CLK_PERIOD_NS) --timer '$$(TIMER)' \
	  --work $$(dir $$($(2)))view_timing
endef

# Release 1.0, from the ECO of the frozen layout
VIEWS           = build/views
VIEWS_LAYOUT    = $(ECO_RESULTS)/6_final
VIEWS_SIGNOFF   = build/signoff/gbr
VIEWS_SUMMARY   = $(SIGNOFF_SUMMARY)
VIEWS_COMMITTED = views

$(eval $(call level-views,,VIEWS))

# ============================================================================
# Sign-off
# ============================================================================

# Every level from a clean build: release 1.0 to its GDS and views, the
# dose ceiling ECO on it to its own, the 165 MHz grade to its own, and its
# base with spare cells with the metal-only change on it to theirs. Each
# level then gets the whole sign-off run, the project's own checks and its
# hand-off set. Every part runs, and any fails the target.
# SIGNOFF_FLAGS=--record writes the figures of every level to
# runs/signoff.csv.
SIGNOFF_FLAGS   ?=
SIGNOFF_SUMMARY  = build/signoff_summary.txt

# $(1) configuration, $(2) file of its printed lines
define signoff-level
	{ taskset -c $(ROUTE_CPUS) signoff run signoff/$(1).toml -j $(ROUTE_THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(2).status; } | tee $(2); \
	[ "$$(cat $(2).status)" = 0 ]
endef

signoff: prerequisites
	$(MAKE) clean-flow
	$(MAKE) eco views dose-max-synth dose-max-eco dose-max-views
	$(MAKE) grade-eco grade-views
	$(MAKE) spare-eco metal-synth metal-eco metal-views
	$(MAKE) mbist-eco mbist-views
	status=0; \
	$(call signoff-level,gbr,$(SIGNOFF_SUMMARY)) || status=1; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(call signoff-level,gbr_dose_max,$(DOSE_MAX_VIEWS_SUMMARY)) || status=1; \
	$(MAKE) dose-max-own-checks || status=1; \
	$(MAKE) dose-max-handoff || status=1; \
	$(call signoff-level,gbr_165,$(GRADE_VIEWS_SUMMARY)) || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) grade-pins || status=1; \
	$(MAKE) grade-handoff || status=1; \
	$(call signoff-level,gbr_165_spare,$(SPARE_BUILD)/signoff_summary.txt) || status=1; \
	$(MAKE) spare-own-checks || status=1; \
	$(call signoff-level,gbr_165_metal,$(METAL_VIEWS_SUMMARY)) || status=1; \
	$(MAKE) metal-own-checks || status=1; \
	$(MAKE) metal-handoff || status=1; \
	$(call signoff-level,gbr_165_mbist,$(MBIST_BUILD)/signoff_summary.txt) || status=1; \
	$(MAKE) mbist-own-checks || status=1; \
	$(MAKE) mbist-view-timing || status=1; \
	$(MAKE) mbist-handoff || status=1; \
	exit $$status

# ============================================================================
# Dose ceiling ECO, release 1.1
# ============================================================================

# The frozen sources stay as they are. The patches in eco/ are applied to a
# copy, whose test cases are generated again from its model.
DOSE_MAX_BUILD   = build/dose_max
DOSE_MAX_SOURCE  = $(DOSE_MAX_BUILD)/source
DOSE_MAX_PATCHES = $(sort $(wildcard eco/*.patch))
DOSE_MAX_INPUTS  = $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/cases/*)

.PHONY: dose-max-source source-lists

dose-max-source: $(DOSE_MAX_SOURCE)/patches.txt

# Names of a copy's patches and inputs. Each list is rewritten only when it
# changes, so that a patch or input taken away also rebuilds the copy.
DOSE_MAX_LIST = $(DOSE_MAX_BUILD)/inputs.txt
METAL_LIST    = build/gbr_165_metal/inputs.txt
MBIST_LIST    = build/gbr_165_mbist/inputs.txt

source-lists:

$(DOSE_MAX_LIST) $(METAL_LIST) $(MBIST_LIST): source-lists
	@mkdir -p $(@D)
	@printf '%s\n' $(if $(filter $(MBIST_LIST),$@),$(MBIST_PATCHES),$(if $(filter $(METAL_LIST),$@),$(METAL_PATCHES),$(DOSE_MAX_PATCHES))) $(DOSE_MAX_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DOSE_MAX_SOURCE)/patches.txt: $(DOSE_MAX_LIST) $(DOSE_MAX_PATCHES) $(DOSE_MAX_INPUTS)
	rm -rf $(DOSE_MAX_SOURCE) && mkdir -p $(DOSE_MAX_SOURCE)
	cp -r rtl tb model tests $(DOSE_MAX_SOURCE)/
	for patch in $(DOSE_MAX_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(DOSE_MAX_SOURCE) < $$patch || exit 1; \
	done
	cd $(DOSE_MAX_SOURCE) && $(PYTHON) tests/cases/gen_cases.py
	$(PYTHON) -m pytest -q -p no:cacheprovider $(DOSE_MAX_SOURCE)/tests/test_model.py
	printf '%s\n' $(DOSE_MAX_PATCHES) > $@

# The patched RTL is synthesized with the settings of the release. Its
# netlist is the reference of the ECO's equivalence, not the source of its
# cells.
DOSE_MAX_RTL   = $(addprefix $(DOSE_MAX_SOURCE)/,$(RTL_FILES))
DOSE_MAX_SYNTH = $(DOSE_MAX_BUILD)/synth/gbr.v

.PHONY: dose-max-synth

dose-max-synth: $(DOSE_MAX_SYNTH)

$(DOSE_MAX_SYNTH): $(DOSE_MAX_SOURCE)/patches.txt tools/synth.tcl constraints/gbr.sdc
	$(call run-synth,$(DOSE_MAX_BUILD)/synth,$(LANES),$(DOSE_MAX_RTL))

# The ECO level's bench, mutants and coverage run on the patched copy. Its
# constraints are judged early on the patched RTL taken through the
# release's flow to a placed and stitched DEF, since the synthesized
# netlist has no scan paths for the scan ports' exceptions.
DOSE_MAX_PLACED = $(DOSE_MAX_BUILD)/flow/results/3_place.def

dose-max-bench: dose-max-source
	signoff run signoff/gbr_dose_max.toml --only lock,design,bench,mutants,coverage

dose-max-early: dose-max-source
	$(MAKE) $(DOSE_MAX_PLACED) FLOW_BUILD=$(DOSE_MAX_BUILD)/flow RTL_FILES="$(DOSE_MAX_RTL)"
	signoff run signoff/gbr_dose_max.toml --early $(DOSE_MAX_PLACED)

# The ECO opens the released layout, adds the ceiling's cells in front of
# the logic that stands, and routes the nets that it touched. The release's
# repair stage then mends only what misses, and the stock flow's last stages
# finish the layout.
DOSE_MAX_ECO     = $(DOSE_MAX_BUILD)/eco
DOSE_MAX_RESULTS = $(DOSE_MAX_ECO)/results

.PHONY: dose-max-eco

dose-max-eco: $(DOSE_MAX_RESULTS)/6_final.gds $(DOSE_MAX_ECO)/reports/timing/func.summary.txt

$(DOSE_MAX_RESULTS)/dose_max_2_route.odb: $(ECO_RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt flow/dose_max_eco.tcl $(SRAM_VIEWS)
	mkdir -p $(DOSE_MAX_RESULTS)
	$(call run-pnr-wide,flow/dose_max_eco.tcl,START_DB=$< SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
	  ECO_RESULTS=$(DOSE_MAX_RESULTS)) > $(DOSE_MAX_RESULTS)/dose_max_eco.log 2>&1 \
	  || { tail -20 $(DOSE_MAX_RESULTS)/dose_max_eco.log; exit 1; }
	grep '^dose_max_eco:' $(DOSE_MAX_RESULTS)/dose_max_eco.log

$(DOSE_MAX_RESULTS)/scan_chains.txt: $(DOSE_MAX_RESULTS)/dose_max_2_route.odb ;

$(DOSE_MAX_RESULTS)/6_1_fill.odb: $(DOSE_MAX_RESULTS)/dose_max_2_route.odb flow/eco.tcl flow/corner_parasitics.tcl $(REPAIR_SETTINGS_TCL) $(SRAM_VIEWS)
	$(call run-pnr-wide,flow/eco.tcl,ROUTED_DB=$< ECO_RESULTS=$(DOSE_MAX_RESULTS)) \
	  > $(DOSE_MAX_RESULTS)/eco.log 2>&1 || { tail -20 $(DOSE_MAX_RESULTS)/eco.log; exit 1; }
	grep '^eco:' $(DOSE_MAX_RESULTS)/eco.log

$(DOSE_MAX_RESULTS)/6_final.def: $(DOSE_MAX_RESULTS)/6_1_fill.odb
	$(call run-eco-stage,do-6_report,$(DOSE_MAX_ECO),$(DOSE_MAX_RESULTS))

$(DOSE_MAX_RESULTS)/6_final.v $(DOSE_MAX_RESULTS)/6_final.odb $(DOSE_MAX_RESULTS)/6_final.spef: $(DOSE_MAX_RESULTS)/6_final.def ;

$(DOSE_MAX_RESULTS)/6_final.gds: $(DOSE_MAX_RESULTS)/6_final.def flow/rewrite_gds.py
	$(call run-eco-stage,do-gds,$(DOSE_MAX_ECO),$(DOSE_MAX_RESULTS))
	$(PYTHON) flow/rewrite_gds.py $@

$(DOSE_MAX_ECO)/reports/timing/func.summary.txt: $(DOSE_MAX_RESULTS)/6_final.odb flow/report_timing.tcl
	mkdir -p $(@D)
	$(call stage-reports,$<,$(DOSE_MAX_ECO)/reports/timing,CLOCK_TREE=1 PARASITICS=corners)

# The own checks of the release, run on the ECO's layout, netlist, chains
# and patched sources
DOSE_MAX_CHECKS = FINAL_RESULTS=$(DOSE_MAX_RESULTS) SCAN_CHAIN_FILE=$(DOSE_MAX_RESULTS)/scan_chains.txt \
  LEVEL_DESIGN=designs/gbr_dose_max.json FINAL_RTL_FILES="$(DOSE_MAX_RTL)" \
  FINAL_SYNTH_STAGES=$(DOSE_MAX_BUILD)/synth/stages FINAL_EQUIVALENCE=$(DOSE_MAX_BUILD)/equivalence_final \
  DFT_BUILD=$(DOSE_MAX_BUILD)/dft POWER_BUILD=$(DOSE_MAX_BUILD)/power FLOORPLAN_DEF=$(DOSE_MAX_RESULTS)/6_final.def

.PHONY: dose-max-own-checks

dose-max-own-checks: dose-max-source
	$(MAKE) -k $(filter-out view-timing,$(SIGNOFF_SCRIPTS)) dose-max-view-timing check-floorplan $(DOSE_MAX_CHECKS)

# Views of release 1.1, from the final layout of its ECO
DOSE_MAX_VIEWS           = $(DOSE_MAX_BUILD)/views
DOSE_MAX_VIEWS_LAYOUT    = $(DOSE_MAX_BUILD)/eco/results/6_final
DOSE_MAX_VIEWS_SIGNOFF   = build/signoff/gbr_dose_max
DOSE_MAX_VIEWS_SUMMARY   = $(DOSE_MAX_BUILD)/signoff_summary.txt
DOSE_MAX_VIEWS_COMMITTED = views/dose_max

$(eval $(call level-views,dose-max-,DOSE_MAX_VIEWS))

# ============================================================================
# Views, pictures and checks
# ============================================================================

$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(call run-pnr,$(FLOW_HOME)/scripts/write_def.tcl,ODB_FILE=$< DEF_FILE=$@) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

picture: $(FLOW_BUILD)/gbr_place.png $(FLOW_BUILD)/gbr_final.png

$(FLOW_BUILD)/gbr_place.png: $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# The layout of the dose ceiling ECO
dose-max-picture: $(DOSE_MAX_BUILD)/gbr_dose_max.png

$(DOSE_MAX_BUILD)/gbr_dose_max.png: $(DOSE_MAX_RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# The ECO's cells highlighted on release 1.1, routing hidden
.PHONY: dose-max-eco-picture

dose-max-eco-picture: $(DOSE_MAX_BUILD)/gbr_dose_max_eco.png

$(DOSE_MAX_BUILD)/gbr_dose_max_eco.png: $(DOSE_MAX_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def flow/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< START_DEF_FILE=$(word 2,$^) IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture_eco.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep '^picture_eco:' $@.log

$(FLOW_BUILD)/gbr_final.png: $(ECO_RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

early: $(RESULTS)/3_place.def
	signoff run signoff/gbr.toml --early $<

FLOORPLAN_DEF ?= $(RESULTS)/3_place.def

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) $(if $(FOOTPRINT_TCL),--pins $(FOOTPRINT_TCL)) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# The scan outputs leave the copy of the netlist that is proved, and the
# check holds scan_en low.
equivalence: $(RESULTS)/3_place.odb
	$(call run-pnr,flow/write_netlist.tcl,DESIGN_FILE=$< NETLIST_FILE=$(RESULTS)/3_place_noscan.v \
	  REMOVE_PORTS=scan_out*) > $(RESULTS)/3_place_noscan.log 2>&1 \
	  || { tail -20 $(RESULTS)/3_place_noscan.log; exit 1; }
	$(call run-equivalence,$(FLOW_BUILD)/equivalence,$(RTL_FILES),$(RESULTS)/3_place_noscan.v)

# The final netlist after the ECO, proved the same way. The own checks take
# the final layout from FINAL_RESULTS, and a later ECO names its own, with
# its RTL and synthesis.
FINAL_RESULTS       ?= $(ECO_RESULTS)
FINAL_RTL_FILES     ?= $(RTL_FILES)
FINAL_SYNTH_STAGES  ?= $(FLOW_BUILD)/synth/stages
FINAL_EQUIVALENCE   ?= $(FLOW_BUILD)/equivalence_final
FINAL_NETLIST_NOSCAN = $(FINAL_RESULTS)/6_final_noscan.v

final-equivalence: $(FINAL_RESULTS)/6_final.odb
	$(call run-pnr,flow/write_netlist.tcl,DESIGN_FILE=$< NETLIST_FILE=$(FINAL_NETLIST_NOSCAN) \
	  REMOVE_PORTS=scan_out*) > $(FINAL_NETLIST_NOSCAN).log 2>&1 \
	  || { tail -20 $(FINAL_NETLIST_NOSCAN).log; exit 1; }
	$(call run-equivalence,$(FINAL_EQUIVALENCE),$(FINAL_RTL_FILES),$(FINAL_NETLIST_NOSCAN),$(FINAL_SYNTH_STAGES))

# ============================================================================
# Own sign-off scripts
# ============================================================================

DFT_BUILD        ?= build/dft
POWER_BUILD      ?= build/power
SIGNOFF_SCRIPTS   = scan-shift four-state insertion-delay idle-power ir-bumps final-equivalence view-timing
SCAN_NETLIST     ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.v $(RESULTS)/6_final.v) $(DFT_BUILD)/3_place_scan.v)
SCAN_CHAIN_FILE  ?= $(RESULTS)/scan_chains.txt
LEVEL_DESIGN     ?= design.json
FOUR_STATE_DESIGN ?= $(LEVEL_DESIGN)

own-checks: $(SIGNOFF_SCRIPTS)

# Until the final netlist exists, the chains are simulated on the placed one
$(DFT_BUILD)/3_place_scan.v: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call run-pnr,flow/write_netlist.tcl,DESIGN_FILE=$< NETLIST_FILE=$@) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --clocks clk=$(SCAN_CHAINS_CLK) cfg_clk=$(SCAN_CHAINS_CFG_CLK) \
	  --work $(DFT_BUILD)/scan_shift --simulator '$(SIM_RUN)'

four-state:
	$(PYTHON) scripts/four_state.py --design $(FOUR_STATE_DESIGN) \
	  --work $(DFT_BUILD)/four_state --simulator '$(SIM_RUN)'

# Layout of the clock and power checks: the ECO's final layout when it exists,
# else the latest stage of the flow. Without a SPEF, parasitics are estimated
# from placement.
LAYOUT_STAGES      = $(foreach stage,3_place 4_cts 5_route 6_final,$(RESULTS)/$(stage).def) $(FINAL_RESULTS)/6_final.def
LAYOUT_DEF        ?= $(lastword $(foreach file,$(LAYOUT_STAGES),$(wildcard $(file))))
LAYOUT_SPEF       ?= $(wildcard $(LAYOUT_DEF:.def=.spef))
LAYOUT_NETLIST    ?= $(firstword $(wildcard $(LAYOUT_DEF:.def=.v)) $(POWER_BUILD)/netlists/$(notdir $(LAYOUT_DEF:.def=.v)))
LAYOUT_LEFS        = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
LAYOUT_RC          = $(PLATFORM_DIR)/setRC.tcl
FUNC_SDC           = constraints/gbr_func.sdc
POWER_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
TIMER              = $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit
INSERTION_LIMIT_NS   ?= 2.7
IDLE_POWER_LIMIT_PCT ?= 15
IDLE_POWER_FULL      ?= full
IDLE_POWER_IDLE      ?= idle

# The idle ratio is judged at the slow corner, where every target stands:
# slow libraries and the slow corner's extraction of the layout, as its
# views take it. A layout without a SPEF is estimated from placement.
IDLE_POWER_CORNER     = slow
IDLE_POWER_LIB_FILES  = $(SLOW_LIB_FILES)
IDLE_POWER_SPEF       = $(if $(LAYOUT_SPEF),$(POWER_BUILD)/parasitics/gbr_slow.spef)

.PHONY: insertion-delay idle-power

insertion-delay: $(SRAM_VIEWS)
	$(PYTHON) scripts/insertion_delay.py --def $(LAYOUT_DEF) --spef '$(LAYOUT_SPEF)' --lef $(LAYOUT_LEFS) \
	  --lib $(SLOW_LIB_FILES) --sdc $(FUNC_SDC) --rc $(LAYOUT_RC) --limit-ns $(INSERTION_LIMIT_NS) \
	  --timer '$(TIMER)' --work $(POWER_BUILD)/insertion_delay

# Stages before the final one leave no netlist. The workload then runs on one
# written from the stage's database at every call, so that it matches the DEF,
# and the flow's results are never prerequisites that make could remake.
$(POWER_BUILD)/netlists/%.v: $(POWER_BUILD)/always
	mkdir -p $(@D)
	$(call run-pnr,flow/write_netlist.tcl,DESIGN_FILE=$(dir $(LAYOUT_DEF))$*.odb NETLIST_FILE=$@) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: $(POWER_BUILD)/always

$(POWER_BUILD)/parasitics/gbr_slow.spef: $(POWER_BUILD)/always flow/extract.tcl flow/corner_parasitics.tcl
	mkdir -p $(@D)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" DEF_FILE=$(LAYOUT_DEF) SPEF_PREFIX=$(@D)/gbr \
	  $(TIMER) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

idle-power: $(filter $(POWER_BUILD)/netlists/%,$(LAYOUT_NETLIST)) $(IDLE_POWER_SPEF) $(SRAM_VIEWS)
	$(PYTHON) scripts/idle_power.py --netlist $(LAYOUT_NETLIST) --def $(LAYOUT_DEF) --spef '$(IDLE_POWER_SPEF)' \
	  --lef $(LAYOUT_LEFS) --lib $(IDLE_POWER_LIB_FILES) --corner $(IDLE_POWER_CORNER) --sdc $(FUNC_SDC) \
	  --rc $(LAYOUT_RC) --design $(LEVEL_DESIGN) --full-window $(IDLE_POWER_FULL) --idle-window $(IDLE_POWER_IDLE) \
	  --limit-pct $(IDLE_POWER_LIMIT_PCT) \
	  --simulator '$(SIM_RUN)' --timer '$(TIMER)' --work $(POWER_BUILD)/idle_power

# The block's own static drop when the chip feeds it from a bump grid, on
# the power of the workload's full-load window
IR_BUMP_PITCH_UM ?= 150
IR_BUMP_SIZE_UM  ?= 20
IR_LIMIT_PCT     ?= 3

.PHONY: ir-bumps

ir-bumps: $(SRAM_VIEWS)
	$(PYTHON) scripts/ir_bumps.py --def $(LAYOUT_DEF) --spef '$(LAYOUT_SPEF)' --lef $(LAYOUT_LEFS) \
	  --lib $(POWER_LIB_FILES) --sdc $(FUNC_SDC) --vcd $(POWER_BUILD)/idle_power/full.vcd \
	  --scope gbr_power_tb/bench/dut --bump-pitch-um $(IR_BUMP_PITCH_UM) --bump-size-um $(IR_BUMP_SIZE_UM) \
	  --limit-pct $(IR_LIMIT_PCT) --timer '$(TIMER)' --work $(POWER_BUILD)/ir_bumps

# Power and static drop of a run other than the workload, in its own
# windows: the memory test's run of the level that has one
TEST_POWER_RUN    ?= mbist
TEST_POWER_WINDOW ?= mbist

.PHONY: test-power test-ir

test-power: $(filter $(POWER_BUILD)/netlists/%,$(LAYOUT_NETLIST)) $(SRAM_VIEWS)
	$(PYTHON) scripts/idle_power.py --netlist $(LAYOUT_NETLIST) --def $(LAYOUT_DEF) --spef '$(LAYOUT_SPEF)' \
	  --lef $(LAYOUT_LEFS) --lib $(POWER_LIB_FILES) --corner typical --sdc $(FUNC_SDC) --rc $(LAYOUT_RC) \
	  --design $(LEVEL_DESIGN) --test $(TEST_POWER_RUN) --full-window $(TEST_POWER_WINDOW) \
	  --idle-window $(TEST_POWER_WINDOW)_idle \
	  --report-only --simulator '$(SIM_RUN)' --timer '$(TIMER)' --work $(POWER_BUILD)/test_power

test-ir: $(SRAM_VIEWS)
	$(PYTHON) scripts/ir_bumps.py --def $(LAYOUT_DEF) --spef '$(LAYOUT_SPEF)' --lef $(LAYOUT_LEFS) \
	  --lib $(POWER_LIB_FILES) --sdc $(FUNC_SDC) --vcd $(POWER_BUILD)/test_power/$(TEST_POWER_WINDOW).vcd \
	  --scope gbr_power_tb/bench/dut --bump-pitch-um $(IR_BUMP_PITCH_UM) --bump-size-um $(IR_BUMP_SIZE_UM) \
	  --limit-pct $(IR_LIMIT_PCT) --timer '$(TIMER)' --work $(POWER_BUILD)/test_ir_bumps

clean-flow:
	rm -rf $(FLOW_BUILD) $(DOSE_MAX_BUILD) $(VIEWS) $(GRADE_BUILD) $(SPARE_BUILD) $(METAL_BUILD) $(MBIST_BUILD)

# ============================================================================
# 165 MHz grade, release 1.2
# ============================================================================

# The function of release 1.1 (the patched copy) at 6.06 ns, synthesized
# again and laid out by the whole flow in a build folder of its own. Pins,
# pin order and outline are those of release 1.1. The grade's constraints
# and settings stand beside the release's, which stay as they are.
GRADE_BUILD  = build/gbr_165
GRADE_FLOW   = $(GRADE_BUILD)/flow
GRADE_CONFIG = flow/gbr_165.mk
GRADE_MAKE   = $(MAKE) --no-print-directory FLOW_CONFIG=$(GRADE_CONFIG) FLOW_BUILD=$(GRADE_FLOW) \
               RTL_FILES="$(DOSE_MAX_RTL)"

.PHONY: grade-synth grade-place grade-cts grade-grt grade-route grade-finish grade-eco grade-place-def \
        grade-bench grade-early grade-check-floorplan grade-own-checks grade-picture

# Stages of the grade's layout, from the patched copy
grade-synth grade-place grade-cts grade-grt grade-route grade-finish grade-eco: grade-%: dose-max-source
	$(GRADE_MAKE) $*

# Cells whose pins the router reaches with a wire that sign-off's rule check
# fails are mirrored in place on the routed layout, ahead of the ECO
$(GRADE_FLOW)/eco/pin_access/6_final.odb: $(GRADE_FLOW)/results/6_final.odb flow/pin_access.tcl $(GRADE_CONFIG) $(SRAM_VIEWS)
	mkdir -p $(@D)
	$(call run-pnr-wide,flow/pin_access.tcl,ROUTED_DB=$< PIN_ACCESS_DIR=$(@D) PIN_ACCESS_DB=$@) > $(@D)/pin_access.log 2>&1 \
	  || { tail -20 $(@D)/pin_access.log; exit 1; }
	grep '^pin_access:' $(@D)/pin_access.log

GRADE_PLACED         = $(GRADE_FLOW)/results/3_place.def
GRADE_RESULTS        = $(GRADE_FLOW)/eco/results
GRADE_FLOORPLAN_DEF ?= $(GRADE_PLACED)

grade-place-def: dose-max-source
	$(GRADE_MAKE) $(GRADE_PLACED)

# The grade's bench runs the patched bench at 6.06 ns. Its constraints are
# judged early, and its pins against release 1.1's, on the placed design.
grade-bench: dose-max-source
	signoff run signoff/gbr_165.toml --only lock,design,bench --out build/signoff/gbr_165_bench

grade-early: grade-place-def
	signoff run signoff/gbr_165.toml --early $(GRADE_PLACED) --out build/signoff/gbr_165_early

grade-check-floorplan: dose-max-source
	$(GRADE_MAKE) check-floorplan FLOORPLAN_DEF=$(GRADE_FLOORPLAN_DEF)

# The pin script is generated from release 1.1's final DEF and committed, so
# that the grade builds without that layout. Once it is built, the script
# is written again and must not change.
.PHONY: grade-pins

grade-pins: $(DOSE_MAX_RESULTS)/6_final.def
	$(PYTHON) scripts/frozen_pins.py --def $< --out $(GRADE_BUILD)/gbr_165_pins.tcl --source "release 1.1"
	diff -u flow/gbr_165_pins.tcl $(GRADE_BUILD)/gbr_165_pins.tcl

# The own checks of the release, on the grade's final layout at its period
GRADE_CHECKS = FINAL_RTL_FILES="$(DOSE_MAX_RTL)" LEVEL_DESIGN=designs/gbr_165.json \
  FUNC_SDC=constraints/gbr_165_func.sdc DFT_BUILD=$(GRADE_BUILD)/dft POWER_BUILD=$(GRADE_BUILD)/power

# The floorplan check runs in a make of its own, since the stock flow reads
# FLOORPLAN_DEF too and would take it for a floorplan to start from.
grade-own-checks: dose-max-source
	status=0; \
	$(GRADE_MAKE) -k $(filter-out view-timing,$(SIGNOFF_SCRIPTS)) grade-view-timing $(GRADE_CHECKS) || status=1; \
	$(GRADE_MAKE) check-floorplan FLOORPLAN_DEF=$(GRADE_RESULTS)/6_final.def || status=1; \
	exit $$status

# Views of release 1.2, from the grade's final layout. Its targets run in a
# make that reads the grade's settings.
GRADE_VIEWS           = $(GRADE_BUILD)/views
GRADE_VIEWS_LAYOUT    = $(GRADE_RESULTS)/6_final
GRADE_VIEWS_SIGNOFF   = build/signoff/gbr_165
GRADE_VIEWS_SUMMARY   = $(GRADE_BUILD)/signoff_summary.txt
GRADE_VIEWS_COMMITTED = views/gbr_165

ifeq ($(FLOW_CONFIG),$(GRADE_CONFIG))
$(eval $(call level-views,grade-,GRADE_VIEWS))
else
.PHONY: grade-views grade-handoff grade-release-views grade-view-timing

grade-views grade-handoff grade-release-views grade-view-timing: dose-max-source
	$(GRADE_MAKE) $@
endif

# Placement coloured by unit and the routed layout of the grade
grade-picture: $(GRADE_BUILD)/gbr_165_place.png $(GRADE_BUILD)/gbr_165_final.png

$(GRADE_BUILD)/gbr_165_place.png: $(GRADE_PLACED) flow/picture_units.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture_units.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep '^picture_units:' $@.log

$(GRADE_BUILD)/gbr_165_final.png: $(GRADE_RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# ============================================================================
# Spare cells and the metal-only change, release 1.3
# ============================================================================

# The flag's sources are the patched copy of release 1.1 with a third set of
# patches from eco/clamped/ on top. Its test cases are generated again from
# its model.
METAL_BUILD   = build/gbr_165_metal
METAL_SOURCE  = $(METAL_BUILD)/source
METAL_PATCHES = $(DOSE_MAX_PATCHES) $(sort $(wildcard eco/clamped/*.patch))
METAL_RTL     = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))

.PHONY: metal-source metal-bench

metal-source: $(METAL_SOURCE)/patches.txt

$(METAL_SOURCE)/patches.txt: $(METAL_LIST) $(METAL_PATCHES) $(DOSE_MAX_INPUTS)
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model tests $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(METAL_SOURCE) < $$patch || exit 1; \
	done
	cd $(METAL_SOURCE) && $(PYTHON) tests/cases/gen_cases.py
	$(PYTHON) -m pytest -q -p no:cacheprovider $(METAL_SOURCE)/tests/test_model.py
	printf '%s\n' $(METAL_PATCHES) > $@

metal-bench: metal-source
	signoff run signoff/gbr_165_metal.toml --only lock,design,bench --out build/signoff/gbr_165_metal_bench

# The grade of release 1.2 laid out again with spare cells, the base of the
# metal-only change, in a build folder of its own from the same sources
SPARE_BUILD  = build/gbr_165_spare
SPARE_FLOW   = $(SPARE_BUILD)/flow
SPARE_CONFIG = flow/gbr_165_spare.mk
SPARE_MAKE   = $(MAKE) --no-print-directory FLOW_CONFIG=$(SPARE_CONFIG) FLOW_BUILD=$(SPARE_FLOW) \
               RTL_FILES="$(DOSE_MAX_RTL)"

.PHONY: spare-synth spare-place spare-cts spare-grt spare-route spare-finish spare-eco spare-place-def

spare-synth spare-place spare-cts spare-grt spare-route spare-finish spare-eco: spare-%: dose-max-source
	$(SPARE_MAKE) $*

SPARE_PLACED  = $(SPARE_FLOW)/results/3_place.def
SPARE_RESULTS = $(SPARE_FLOW)/eco/results

spare-place-def: dose-max-source
	$(SPARE_MAKE) $(SPARE_PLACED)

# The metal-only change on the base's final layout. Its stages run in a make
# that reads the base's settings.
METAL_ECO      = $(METAL_BUILD)/eco
METAL_RESULTS  = $(METAL_ECO)/results
METAL_START    = $(SPARE_RESULTS)/6_final
METAL_ECO_MAP  = flow/metal_eco_map.txt
METAL_TOP_LAYER ?= Metal4
METAL_MAKE     = $(SPARE_MAKE)

.PHONY: metal-eco metal-synth

metal-eco: metal-source
	$(METAL_MAKE) $(METAL_RESULTS)/6_final.gds $(METAL_ECO)/reports/timing/func.summary.txt

# The patched RTL, synthesized with the grade's settings, is the reference
# of the change's equivalence
METAL_SYNTH = $(METAL_BUILD)/synth/gbr.v

metal-synth: $(METAL_SYNTH)

$(METAL_SYNTH): $(METAL_SOURCE)/patches.txt tools/synth.tcl constraints/gbr_165.sdc
	$(call run-synth,$(METAL_BUILD)/synth,$(LANES),$(METAL_RTL),constraints/gbr_165.sdc)

# Spare pins connected by the map, the changed nets left without wires
$(METAL_RESULTS)/metal_1_patched.def: $(METAL_START).odb $(METAL_ECO_MAP) flow/metal_eco.tcl
	mkdir -p $(@D)
	$(call run-pnr,flow/metal_eco.tcl,START_DB=$< METAL_ECO_MAP=$(METAL_ECO_MAP) METAL_ECO_DEF=$@ \
	  METAL_ECO_FANOUT=8 METAL_ECO_HELD_LAYERS="Metal5 TopMetal1 TopMetal2" \
	  METAL_ECO_NETS=$(@D)/metal_nets.txt METAL_ECO_USED=$(@D)/spares_used.txt) > $(@D)/metal_eco.log 2>&1 \
	  || { tail -20 $(@D)/metal_eco.log; exit 1; }
	grep '^metal_eco:' $(@D)/metal_eco.log

# The changed nets routed with every other wire held, and spliced back
$(METAL_RESULTS)/metal_2_routed.def: $(METAL_RESULTS)/metal_1_patched.def flow/metal_route.tcl
	$(call run-pnr-wide,flow/metal_route.tcl,LAYOUT_LEFS="$(LAYOUT_LEFS)" METAL_ECO_DEF=$< \
	  METAL_ECO_NETS=$(@D)/metal_nets.txt METAL_ECO_TOP_LAYER=$(METAL_TOP_LAYER) \
	  METAL_ECO_DRC=$(@D)/metal_route_drc.rpt METAL_ROUTED_DEF=$@) > $(@D)/metal_route.log 2>&1 \
	  || { tail -20 $(@D)/metal_route.log; exit 1; }
	grep '^metal_route:' $(@D)/metal_route.log

$(METAL_RESULTS)/metal_3_spliced.def: $(METAL_RESULTS)/metal_1_patched.def $(METAL_RESULTS)/metal_2_routed.def flow/splice_def.py
	$(PYTHON) flow/splice_def.py --layout $< --routed $(METAL_RESULTS)/metal_2_routed.def \
	  --nets $(@D)/metal_nets.txt --out $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/metal_3_spliced.def flow/metal_load.tcl
	$(call run-pnr,flow/metal_load.tcl,LAYOUT_LEFS="$(LAYOUT_LEFS)" METAL_SPLICED_DEF=$< METAL_FILL_DB=$@) \
	  > $(@D)/metal_load.log 2>&1 || { tail -20 $(@D)/metal_load.log; exit 1; }
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb
	$(call run-eco-stage,do-6_report,$(METAL_ECO),$(METAL_RESULTS))

$(METAL_RESULTS)/6_final.v $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.spef: $(METAL_RESULTS)/6_final.def ;

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def flow/rewrite_gds.py
	$(call run-eco-stage,do-gds,$(METAL_ECO),$(METAL_RESULTS))
	$(PYTHON) flow/rewrite_gds.py $@

$(METAL_ECO)/reports/timing/func.summary.txt: $(METAL_RESULTS)/6_final.odb flow/report_timing.tcl
	mkdir -p $(@D)
	$(call stage-reports,$<,$(METAL_ECO)/reports/timing,CLOCK_TREE=1 PARASITICS=corners)

# ----------------------------------------------------------------------------
# Spare check, own checks and views of the two levels
# ----------------------------------------------------------------------------

# The spare check compares the islands with the insertion list and measures
# their reach round the SRAMs. Spares that the change uses keep their kind
# and place, and their wiring is the change's.
SPARE_DISTANCE_UM ?= 145
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef $(LAYOUT_LEFS) --list $(SPARE_FLOW)/results/spare_cells.txt \
  --chains $(SPARE_FLOW)/results/scan_chains.txt --distance-um $(SPARE_DISTANCE_UM)
SPARE_CHECK_DEF ?= $(SPARE_RESULTS)/6_final.def

.PHONY: spare-check spare-check-placed spare-bench spare-early spare-check-floorplan spare-own-checks \
        metal-spare-check metal-own-checks

spare-check:
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF)

spare-check-placed: spare-place-def
	$(SPARE_CHECK) --def $(SPARE_PLACED)

metal-spare-check:
	$(SPARE_CHECK) --def $(METAL_RESULTS)/6_final.def --used-file $(METAL_RESULTS)/spares_used.txt

# Bench, early sign-off and floorplan check of the base on its placement
SPARE_FLOORPLAN_DEF ?= $(SPARE_PLACED)

spare-bench: dose-max-source
	signoff run signoff/gbr_165_spare.toml --only lock,design,bench --out build/signoff/gbr_165_spare_bench

spare-early: spare-place-def
	signoff run signoff/gbr_165_spare.toml --early $(SPARE_PLACED) --out build/signoff/gbr_165_spare_early

spare-check-floorplan: dose-max-source
	$(SPARE_MAKE) check-floorplan FLOORPLAN_DEF=$(SPARE_FLOORPLAN_DEF)

# The own checks of the release on each level's final layout and sources
SPARE_CHECKS = FINAL_RTL_FILES="$(DOSE_MAX_RTL)" LEVEL_DESIGN=designs/gbr_165_spare.json \
  FUNC_SDC=constraints/gbr_165_func.sdc DFT_BUILD=$(SPARE_BUILD)/dft POWER_BUILD=$(SPARE_BUILD)/power
METAL_CHECKS = FINAL_RESULTS=$(METAL_RESULTS) SCAN_CHAIN_FILE=$(SPARE_FLOW)/results/scan_chains.txt \
  LEVEL_DESIGN=designs/gbr_165_metal.json FINAL_RTL_FILES="$(METAL_RTL)" \
  FINAL_SYNTH_STAGES=$(METAL_BUILD)/synth/stages FINAL_EQUIVALENCE=$(METAL_BUILD)/equivalence_final \
  FUNC_SDC=constraints/gbr_165_func.sdc DFT_BUILD=$(METAL_BUILD)/dft POWER_BUILD=$(METAL_BUILD)/power

spare-own-checks: dose-max-source
	status=0; \
	$(SPARE_MAKE) -k $(filter-out view-timing,$(SIGNOFF_SCRIPTS)) $(SPARE_CHECKS) || status=1; \
	$(SPARE_MAKE) check-floorplan FLOORPLAN_DEF=$(SPARE_RESULTS)/6_final.def || status=1; \
	$(MAKE) spare-check || status=1; \
	exit $$status

metal-own-checks: metal-source
	status=0; \
	$(METAL_MAKE) -k $(filter-out view-timing,$(SIGNOFF_SCRIPTS)) metal-view-timing $(METAL_CHECKS) || status=1; \
	$(SPARE_MAKE) check-floorplan FLOORPLAN_DEF=$(METAL_RESULTS)/6_final.def || status=1; \
	$(MAKE) metal-spare-check || status=1; \
	exit $$status

# Views of release 1.3, from the final layout of the change. Its targets run
# in a make that reads the base's settings.
METAL_VIEWS           = $(METAL_BUILD)/views
METAL_VIEWS_LAYOUT    = $(METAL_RESULTS)/6_final
METAL_VIEWS_SIGNOFF   = build/signoff/gbr_165_metal
METAL_VIEWS_SUMMARY   = $(METAL_BUILD)/signoff_summary.txt
METAL_VIEWS_COMMITTED = views/gbr_165_metal

# The models time the inputs of a gate one by one, as sign-off does, since
# the router's timer read an early edge on the s_axis_tvalid hold path
# 11 ps fast where two inputs follow that signal (run K1)
METAL_VIEWS_SETTINGS  = $(VIEW_SETTINGS_TCL)

ifeq ($(FLOW_CONFIG),$(SPARE_CONFIG))
$(eval $(call level-views,metal-,METAL_VIEWS))
else
.PHONY: metal-views metal-handoff metal-release-views metal-view-timing

metal-views metal-handoff metal-release-views metal-view-timing: metal-source
	$(METAL_MAKE) $@
endif

# Pictures: the base with its spare islands, and the change with its used
# spares, their islands by number, the untouched islands and the routed nets
.PHONY: spare-picture metal-picture

spare-picture: $(SPARE_BUILD)/gbr_165_spare.png

metal-picture: $(METAL_BUILD)/gbr_165_metal.png

$(SPARE_BUILD)/gbr_165_spare.png: $(SPARE_RESULTS)/6_final.def flow/picture_spares.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture_spares.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep '^picture_spares:' $@.log

$(METAL_BUILD)/gbr_165_metal.png: $(METAL_RESULTS)/6_final.def flow/picture_change.py
	$(PYTHON) flow/picture_change.py --def $< --lef $(LAYOUT_LEFS) --used $(METAL_RESULTS)/spares_used.txt \
	  --nets $(METAL_RESULTS)/metal_nets.txt --image $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^picture_change:' $@.log

# ============================================================================
# Memory test, release 1.5
# ============================================================================

# Release 1.3's sources with the memory test's patches from eco/mbist/ on
# top, in a copy whose test cases are generated again from its model
MBIST_BUILD   = build/gbr_165_mbist
MBIST_SOURCE  = $(MBIST_BUILD)/source
MBIST_PATCHES = $(METAL_PATCHES) $(sort $(wildcard eco/mbist/*.patch))
MBIST_RTL     = $(addprefix $(MBIST_SOURCE)/,$(RTL_FILES) rtl/gbr_mbist_collar.sv rtl/gbr_mbist.sv)

.PHONY: mbist-source mbist-bench

mbist-source: $(MBIST_SOURCE)/patches.txt

$(MBIST_SOURCE)/patches.txt: $(MBIST_LIST) $(MBIST_PATCHES) $(DOSE_MAX_INPUTS)
	rm -rf $(MBIST_SOURCE) && mkdir -p $(MBIST_SOURCE)
	cp -r rtl tb model tests $(MBIST_SOURCE)/
	for patch in $(MBIST_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(MBIST_SOURCE) < $$patch || exit 1; \
	done
	cd $(MBIST_SOURCE) && $(PYTHON) tests/cases/gen_cases.py
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MBIST_SOURCE)/tests/test_model.py
	printf '%s\n' $(MBIST_PATCHES) > $@

mbist-bench: mbist-source
	signoff run signoff/gbr_165_mbist.toml --only lock,design,bench --out build/signoff/gbr_165_mbist_bench

# The level is synthesized afresh and laid out by the spare base's flow in a
# build folder of its own, with settings that include the base's
MBIST_FLOW   = $(MBIST_BUILD)/flow
MBIST_CONFIG = flow/gbr_165_mbist.mk
MBIST_MAKE   = $(MAKE) --no-print-directory FLOW_CONFIG=$(MBIST_CONFIG) FLOW_BUILD=$(MBIST_FLOW) \
               RTL_FILES="$(MBIST_RTL)"

.PHONY: mbist-synth mbist-floorplan mbist-place mbist-cts mbist-grt mbist-route mbist-finish mbist-eco \
        mbist-place-def mbist-early mbist-check-floorplan

mbist-synth mbist-floorplan mbist-place mbist-cts mbist-grt mbist-route mbist-finish mbist-eco: mbist-%: mbist-source
	$(MBIST_MAKE) $*

MBIST_PLACED         = $(MBIST_FLOW)/results/3_place.def
MBIST_RESULTS        = $(MBIST_FLOW)/eco/results
MBIST_FLOORPLAN_DEF ?= $(MBIST_PLACED)

mbist-place-def: mbist-source
	$(MBIST_MAKE) $(MBIST_PLACED)

mbist-early: mbist-place-def
	signoff run signoff/gbr_165_mbist.toml --early $(MBIST_PLACED) --out build/signoff/gbr_165_mbist_early

mbist-check-floorplan: mbist-source
	$(MBIST_MAKE) check-floorplan FLOORPLAN_DEF=$(MBIST_FLOORPLAN_DEF)

# The own checks of the release on the level's final layout and sources,
# with the memory test's power and static drop beside the workload's. The
# test's drop needs the test's activity, so it follows its power. The
# simulations take the level's SRAM models, as sign-off does.
MBIST_CHECKS = FINAL_RTL_FILES="$(MBIST_RTL)" LEVEL_DESIGN=designs/gbr_165_mbist.json \
  FUNC_SDC=constraints/gbr_165_func.sdc DFT_BUILD=$(MBIST_BUILD)/dft POWER_BUILD=$(MBIST_BUILD)/power \
  SRAM_MODELS="$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  SIM_MODELS="$(addprefix $(MBIST_SOURCE)/tb/,gbr_sram_fault_pkg.sv gbr_sram_fault.sv $(addsuffix .sv,$(SRAMS)))"
MBIST_SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef $(LAYOUT_LEFS) --list $(MBIST_FLOW)/results/spare_cells.txt \
  --chains $(MBIST_FLOW)/results/scan_chains.txt --distance-um $(SPARE_DISTANCE_UM)

# Every signal that an asynchronous reset clears and that the other clock's
# flops use must decide one flop at a time, in any state of the design
RESET_DECISION_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

.PHONY: mbist-reset-decisions

mbist-reset-decisions: mbist-source
	$(PYTHON) scripts/check_reset_decisions.py --top gbr --files $(MBIST_RTL) \
	  --clock clk:rst_n --clock cfg_clk:cfg_rst_n $(addprefix --liberty ,$(RESET_DECISION_LIBS)) \
	  --work $(MBIST_BUILD)/reset_decisions

.PHONY: mbist-own-checks mbist-spare-check

mbist-spare-check:
	$(MBIST_SPARE_CHECK) --def $(MBIST_RESULTS)/6_final.def

mbist-own-checks: mbist-source
	status=0; \
	$(MBIST_MAKE) -k $(filter-out view-timing,$(SIGNOFF_SCRIPTS)) $(MBIST_CHECKS) || status=1; \
	$(MBIST_MAKE) test-power $(MBIST_CHECKS) && $(MBIST_MAKE) test-ir $(MBIST_CHECKS) || status=1; \
	$(MBIST_MAKE) check-floorplan FLOORPLAN_DEF=$(MBIST_RESULTS)/6_final.def || status=1; \
	$(MBIST_MAKE) mbist-spare-check || status=1; \
	$(MAKE) mbist-reset-decisions || status=1; \
	exit $$status


# The level's final layout with the memory test's sequencer and collars
# highlighted
.PHONY: mbist-picture

mbist-picture: $(MBIST_BUILD)/gbr_165_mbist.png

$(MBIST_BUILD)/gbr_165_mbist.png: $(MBIST_RESULTS)/6_final.def flow/picture_mbist.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PINNED) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture_mbist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep '^picture_mbist:' $@.log

# Views of the memory test level, from its final layout. Its targets run in
# a make that reads the level's settings. The models time the inputs of a
# gate one by one, as sign-off does, like release 1.3's.
MBIST_VIEWS           = $(MBIST_BUILD)/views
MBIST_VIEWS_LAYOUT    = $(MBIST_RESULTS)/6_final
MBIST_VIEWS_SIGNOFF   = build/signoff/gbr_165_mbist
MBIST_VIEWS_SUMMARY   = $(MBIST_BUILD)/signoff_summary.txt
MBIST_VIEWS_COMMITTED = views/gbr_165_mbist
MBIST_VIEWS_SETTINGS  = $(VIEW_SETTINGS_TCL)

ifeq ($(FLOW_CONFIG),$(MBIST_CONFIG))
$(eval $(call level-views,mbist-,MBIST_VIEWS))
else
.PHONY: mbist-views mbist-handoff mbist-release-views mbist-view-timing

mbist-views mbist-handoff mbist-release-views mbist-view-timing: mbist-source
	$(MBIST_MAKE) $@
endif
