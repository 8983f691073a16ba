# Weathervane-FTM physical design, driving OpenROAD-flow-scripts stage by stage

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
DESIGN_JSON ?= design.json
BUILD       ?= build/ftm_engine

ROOT    := $(abspath .)
OUT     := $(abspath $(BUILD))
WORK    := $(OUT)/orfs
RESULTS := $(WORK)/results/asap7/ftm_engine/base
LOGS    := $(WORK)/logs/asap7/ftm_engine/base

# sources
# The RTL list is design.json's "files". Point DESIGN_JSON elsewhere to run another netlist.
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_ABS   := $(abspath $(RTL_FILES))

# The platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# ORFS's steps must run in order, even when this Makefile runs with -j.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) \
  FTM_RTL_FILES="$(RTL_ABS)" DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=8

OPENROAD = openroad -no_init -no_splash -threads 8 -exit

COMMON_INPUTS = flow/config.mk flow/flow.sdc constraints/func.sdc

# Hash stamps. A stage reruns when the content of its inputs changes, never on their dates alone.
# $(1) is the list of input files, $(2) any settings that count too. Files of the base's build folder
# are named relative to it, and other files relative to the checkout, so that a build folder copied
# to a checkout at another path keeps its stamps.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1) | sed -e 's|  $(OUT)/|  |' -e 's|  $(ROOT)/|  |'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: all synth floorplan global-place place cts route eco recover fill final check early ci-flow ci ci-function ci-layout model-tests signoff own-checks pictures views clean FORCE
all: place

# synthesis
synth: $(OUT)/synth.v

$(OUT)/.synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) is missing or has no files"; exit 1; }
	$(call stamp,$(COMMON_INPUTS) flow/synth.mk $(RTL_FILES),$(DONT_USE))

$(OUT)/synth.v: $(OUT)/.synth.stamp
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_synth.odb $(OUT)/synth.odb
	cp $(RESULTS)/1_synth.sdc $(OUT)/synth.sdc
	cp $(RESULTS)/1_2_yosys.v $@

# floorplan: scan swap, core size, macros, taps, grid
floorplan: $(OUT)/floorplan.odb

FLOORPLAN_INPUTS = flow/floorplan.mk flow/floorplan_pre.tcl flow/macro_place.tcl flow/pdn.tcl flow/pdn_check.tcl

$(OUT)/.floorplan.stamp: $(OUT)/synth.v FORCE
	$(call stamp,$(COMMON_INPUTS) $(FLOORPLAN_INPUTS) $(OUT)/synth.odb,$(DONT_USE))

$(OUT)/floorplan.odb: $(OUT)/.floorplan.stamp
	mkdir -p $(RESULTS)
	cp $(OUT)/synth.odb $(RESULTS)/1_synth.odb
	cp $(OUT)/synth.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.sdc $(OUT)/floorplan.sdc
	cp $(RESULTS)/2_floorplan.odb $@

# global placement, scan stitch, pins
global-place: $(OUT)/global_place.odb

GLOBAL_PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/pins.tcl flow/global_place_post.tcl

# PLACEMENT=fast leaves out the timing-driven and routability passes, for CI only: its checks read
# the constraints, taps, pins and chains, never the slack or the congestion.
PLACEMENT    ?= full
GPL_SETTINGS := $(if $(filter fast,$(PLACEMENT)),GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0)

$(OUT)/.global_place.stamp: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(COMMON_INPUTS) $(GLOBAL_PLACE_INPUTS) $(OUT)/floorplan.odb,$(DONT_USE) $(GPL_SETTINGS))

$(OUT)/global_place.odb: $(OUT)/.global_place.stamp
	cp $(OUT)/floorplan.odb $(RESULTS)/2_floorplan.odb
	cp $(OUT)/floorplan.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) $(GPL_SETTINGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

# repair and detailed placement
place: $(OUT)/place.odb

$(OUT)/.place.stamp: $(OUT)/global_place.odb FORCE
	$(call stamp,$(COMMON_INPUTS) flow/place.mk flow/place_repair.tcl $(OUT)/global_place.odb,$(DONT_USE))

$(OUT)/place.odb: $(OUT)/.place.stamp
	cp $(OUT)/global_place.odb $(RESULTS)/3_3_place_gp.odb
	cp $(OUT)/floorplan.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.sdc $(OUT)/place.sdc
	cp $(RESULTS)/3_place.odb $@

# clock tree
cts: $(OUT)/cts.odb

$(OUT)/.cts.stamp: $(OUT)/place.odb FORCE
	$(call stamp,$(COMMON_INPUTS) flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl $(OUT)/place.odb,$(DONT_USE))

$(OUT)/cts.odb: $(OUT)/.cts.stamp
	cp $(OUT)/place.odb $(RESULTS)/3_place.odb
	cp $(OUT)/place.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.sdc $(OUT)/cts.sdc
	cp $(RESULTS)/4_cts.odb $@

# routing
# The route stage stops after detailed routing, so that the ECO can still place hold buffers.
# Fill and decap go in at the fill stage, after the leakage recovery.
route: $(OUT)/route.odb

ROUTE_STEPS = do-5_1_grt do-5_2_route do-5_route.sdc

$(OUT)/.route.stamp: $(OUT)/cts.odb FORCE
	$(call stamp,$(COMMON_INPUTS) flow/route.mk $(OUT)/cts.odb,$(DONT_USE) $(ROUTE_STEPS))

$(OUT)/route.odb: $(OUT)/.route.stamp
	cp $(OUT)/cts.odb $(RESULTS)/4_cts.odb
	cp $(OUT)/cts.sdc $(RESULTS)/4_cts.sdc
	$(ORFS) $(ROUTE_STEPS)
	cp $(RESULTS)/5_route.sdc $(OUT)/route.sdc
	cp $(RESULTS)/5_2_route.odb $@

# ECO on the routed database
# Each mode and corner is timed alone before and after the repair, as sign-off times them. The
# repair holds both modes in one session, the detailed router runs in the next, and the database
# is kept only if every check is met.
eco: $(OUT)/eco.odb

include flow/eco.mk
ECO_INPUTS = constraints/shift.sdc flow/eco.mk flow/extract.tcl flow/eco.tcl
# A margin given on the command line counts too.
ECO_SETTINGS = $(if $(FTM_ECO_HOLD_MARGIN),FTM_ECO_HOLD_MARGIN=$(FTM_ECO_HOLD_MARGIN)) \
  $(if $(filter-out 0,$(FTM_ECO_SETUP_MARGIN)),FTM_ECO_SETUP_MARGIN=$(FTM_ECO_SETUP_MARGIN))

$(OUT)/.eco.stamp: $(OUT)/route.odb FORCE
	$(call stamp,$(COMMON_INPUTS) $(ECO_INPUTS) $(OUT)/route.odb,$(DONT_USE) $(ECO_SETTINGS))

ECO_ENV = $(CHECK_ENV) FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_DONT_USE="$(DONT_USE)" \
  FTM_REPORT=$(OUT)/eco.rpt

# $(1) before or check (only a check fails on a miss), $(2) database, $(3) parasitics, $(4) its name in the
# report, $(5) the folder of the report and log
define eco_timing
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    libs="$(call ORFS_VAR,SLOW_LIB_FILES)"; \
	    if [ $$corner = FF ]; then libs="$(call ORFS_VAR,FAST_LIB_FILES)"; fi; \
	    $(ECO_ENV) FTM_REPORT=$(5)/eco.rpt FTM_STEP=$(1) FTM_ODB_IN=$(2) FTM_SPEF=$(3) FTM_LABEL=$(4) FTM_MODE=$$mode \
	      FTM_SDC=$(ROOT)/constraints/$$mode.sdc FTM_CORNER=$$corner FTM_LIBS="$$libs" \
	      $(OPENROAD) flow/eco.tcl >> $(5)/eco_timing.log 2>&1 || status=1; \
	  done; \
	done; \
	if [ $$status != 0 ]; then rm -f $@.new; cat $(5)/eco.rpt; tail -20 $(5)/eco_timing.log; exit 1; fi
endef

$(OUT)/eco.odb: $(OUT)/.eco.stamp
	rm -f $@ $@.new $(OUT)/eco_placed.odb $(OUT)/eco.spef $(OUT)/eco.rpt $(OUT)/eco_timing.log
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(OUT)/route.odb FTM_SPEF=$(OUT)/route.spef \
	  $(OPENROAD) flow/extract.tcl > $(OUT)/extract.log 2>&1 || { tail -20 $(OUT)/extract.log; exit 1; }
	printf 'Worst slack of each mode and corner, each timed alone, ps\n%-8s %-8s %-10s %10s %10s\n' \
	  mode corner database setup hold > $(OUT)/eco.rpt
	$(call eco_timing,before,$(OUT)/route.odb,$(OUT)/route.spef,routed,$(OUT))
	$(ECO_ENV) FTM_STEP=repair FTM_ODB_IN=$(OUT)/route.odb FTM_SPEF=$(OUT)/route.spef FTM_ODB_OUT=$(OUT)/eco_placed.odb \
	  FTM_ECO_HOLD_MARGIN=$(FTM_ECO_HOLD_MARGIN) FTM_ECO_SETUP_MARGIN=$(FTM_ECO_SETUP_MARGIN) \
	  $(OPENROAD) flow/eco.tcl > $(OUT)/eco.log 2>&1 || { tail -20 $(OUT)/eco.log; exit 1; }
	$(ECO_ENV) FTM_STEP=route FTM_ODB_IN=$(OUT)/eco_placed.odb FTM_ODB_OUT=$@.new FTM_DRC_REPORT=$(OUT)/eco_drc.rpt \
	  $(OPENROAD) flow/eco.tcl > $(OUT)/eco_route.log 2>&1 || { rm -f $@.new; tail -20 $(OUT)/eco_route.log; exit 1; }
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$@.new FTM_SPEF=$(OUT)/eco.spef \
	  $(OPENROAD) flow/extract.tcl >> $(OUT)/extract.log 2>&1 || { rm -f $@.new; tail -20 $(OUT)/extract.log; exit 1; }
	printf '\nAfter the ECO, extracted again\n' >> $(OUT)/eco.rpt
	$(call eco_timing,check,$@.new,$(OUT)/eco.spef,eco,$(OUT))
	mv $@.new $@
	cat $(OUT)/eco.rpt

# leakage recovery by Vt swaps on the closed block
# A swap keeps every wire, so the ECO's parasitics still hold.
recover: $(OUT)/recover.odb

$(OUT)/.recover.stamp: $(OUT)/eco.odb FORCE
	$(call stamp,$(COMMON_INPUTS) constraints/shift.sdc flow/recover.tcl $(OUT)/eco.odb $(OUT)/eco.spef,$(DONT_USE))

RECOVER_ENV = $(CHECK_ENV) FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_SPEF=$(OUT)/eco.spef \
  FTM_REPORT=$(OUT)/recover.rpt
TYPICAL_LIBS = $(call ORFS_VAR,TC_NLDM_LIB_FILES) $(call ORFS_VAR,FTM_RAM_LIB)

# The report is built by every session in turn, and any miss removes the database.
$(OUT)/recover.odb: $(OUT)/.recover.stamp
	rm -f $@ $(OUT)/recover.rpt
	$(RECOVER_ENV) FTM_STEP=swap FTM_ODB_IN=$(OUT)/eco.odb FTM_ODB_OUT=$@ \
	  $(OPENROAD) flow/recover.tcl > $(OUT)/recover.log 2>&1 || { tail -20 $(OUT)/recover.log; exit 1; }
	printf '\nLeakage, mW (the SRAM view is typical only, so its figures are estimates)\n%-8s %-14s %12s %18s %10s\n' \
	  corner database cells SRAMs total >> $(OUT)/recover.rpt
	for odb in eco recover; do \
	  $(RECOVER_ENV) FTM_STEP=leakage FTM_ODB_IN=$(OUT)/$$odb.odb FTM_CORNER=SS FTM_LIBS="$(call ORFS_VAR,SLOW_LIB_FILES)" \
	    $(OPENROAD) flow/recover.tcl >> $(OUT)/recover.log 2>&1 || { rm -f $@; tail -20 $(OUT)/recover.log; exit 1; }; \
	  $(RECOVER_ENV) FTM_STEP=leakage FTM_ODB_IN=$(OUT)/$$odb.odb FTM_CORNER=TT FTM_LIBS="$(TYPICAL_LIBS)" \
	    $(OPENROAD) flow/recover.tcl >> $(OUT)/recover.log 2>&1 || { rm -f $@; tail -20 $(OUT)/recover.log; exit 1; }; \
	done
	printf '\nTiming of each mode with its own SDC, worst slack in ps\n%-8s %-14s %14s %14s %12s\n' \
	  mode database "setup at SS" "hold at FF" "slew or cap" >> $(OUT)/recover.rpt
	status=0; \
	for mode in func shift; do \
	  $(RECOVER_ENV) FTM_STEP=check FTM_ODB_IN=$@ FTM_MODE=$$mode FTM_SDC=$(ROOT)/constraints/$$mode.sdc \
	    $(OPENROAD) flow/recover.tcl >> $(OUT)/recover.log 2>&1 || status=1; \
	done; \
	cat $(OUT)/recover.rpt; \
	if [ $$status != 0 ]; then rm -f $@; tail -20 $(OUT)/recover.log; exit 1; fi

# fill and decap on the recovered block
fill: $(OUT)/fill.odb

$(OUT)/.fill.stamp: $(OUT)/recover.odb FORCE
	$(call stamp,$(COMMON_INPUTS) $(OUT)/recover.odb,$(DONT_USE))

$(OUT)/fill.odb: $(OUT)/.fill.stamp
	cp $(OUT)/recover.odb $(RESULTS)/5_2_route.odb
	cp $(OUT)/route.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_3_fillcell
	cp $(RESULTS)/5_3_fillcell.odb $@

# final database, netlist and GDS
final: $(OUT)/final.gds

$(OUT)/.final.stamp: $(OUT)/fill.odb FORCE
	$(call stamp,$(COMMON_INPUTS) flow/route.mk flow/final_pre.tcl $(OUT)/fill.odb,$(DONT_USE))

$(OUT)/final.gds: $(OUT)/.final.stamp
	cp $(OUT)/fill.odb $(RESULTS)/5_route.odb
	cp $(OUT)/route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.odb $(OUT)/final.odb
	cp $(RESULTS)/6_final.v $(OUT)/final.v
	cp $(RESULTS)/6_final.gds $@

# checks
ORFS_VAR = $$($(ORFS) -s print-$(1) | sed 's/^$(1): //')
CHECK_ENV = FTM_ROOT=$(ROOT) FTM_SLOW_LIBS="$(call ORFS_VAR,SLOW_LIB_FILES)" FTM_FAST_LIBS="$(call ORFS_VAR,FAST_LIB_FILES)"

MODE_SDCS = constraints/func.sdc constraints/shift.sdc flow/flow.sdc

# Every check runs, and the target fails if any of them did.
define run_checks
	status=0; \
	$(CHECK_ENV) FTM_ODB=$(1) FTM_STAGE=$(2) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	for sdc in $(MODE_SDCS); do $(CHECK_ENV) FTM_ODB=$(1) FTM_SDC=$(ROOT)/$$sdc $(OPENROAD) flow/check_constraints.tcl || status=1; done; \
	exit $$status
endef

check: $(OUT)/place.odb
	$(call run_checks,$<,place)

ci-flow: $(OUT)/global_place.odb
	$(call run_checks,$<,global_place)

SIGNOFF_CONFIG ?= signoff/ftm_engine.toml
# SIGNOFF_FLAGS=--record writes the whole run's figures to runs/signoff.csv.
SIGNOFF_FLAGS  ?=
SIGNOFF_OUT    := build/signoff
early: $(OUT)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -D build=$(BUILD) --out $(SIGNOFF_OUT)/early

# continuous integration
model-tests:
	$(PYTHON) tests/test_model.py

# The function checks and the flow through global placement share nothing, so they run side by side.
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function: model-tests
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci_function
	scripts/four_state.sh
	$(MAKE) clipping-source
	cd build/clipping/src && $(PYTHON) tests/test_model.py
	signoff run signoff/ftm_engine_clipping.toml --only design,bench -j 4 --out $(SIGNOFF_OUT)/ci_clipping
	$(MAKE) timestamp-source
	cd build/timestamp/src && $(PYTHON) tests/test_model.py
	signoff run signoff/ftm_engine_timestamp.toml --only design,bench -j 4 --out $(SIGNOFF_OUT)/ci_timestamp
	$(MAKE) first-beat-source
	cd build/first_beat/src && $(PYTHON) tests/test_model.py
	signoff run signoff/ftm_engine_first_beat.toml --only design,bench -j 4 --out $(SIGNOFF_OUT)/ci_first_beat
	$(MAKE) response-bounds

# response bounds of the interface description, on release 1.5's patched copy
.PHONY: response-bounds
response-bounds: first-beat-source
	tests/response/run.sh

# CI's layout goes to its own folder, so that its fast placement never feeds the full flow.
CI_BUILD ?= build/ci
ci-layout:
	$(MAKE) ci-flow BUILD=$(CI_BUILD) PLACEMENT=fast
	signoff run $(SIGNOFF_CONFIG) --early $(abspath $(CI_BUILD))/global_place.odb -D build=$(CI_BUILD) -j 4 --out $(SIGNOFF_OUT)/ci_early

# hand-off views, each corner in its own session
# The kit has one set of extraction rules, so one SPEF from the final database serves both
# corners, and its name says so.
views: $(OUT)/views/ftm_engine.lef

VIEW_SPEF = $(OUT)/views/ftm_engine_ss_ff.spef
VIEW_ENV = FTM_VIEWS=1 FTM_ODB=$(OUT)/final.odb FTM_SPEF=$(VIEW_SPEF) FTM_SDC=$(ROOT)/constraints/func.sdc FTM_OUT=$(OUT)/views

$(OUT)/.views.stamp: $(OUT)/final.gds FORCE
	$(call stamp,$(COMMON_INPUTS) flow/extract.tcl flow/views.tcl $(OUT)/final.odb $(OUT)/final.v $(OUT)/final.gds,)

$(OUT)/views/ftm_engine.lef: $(OUT)/.views.stamp
	mkdir -p $(OUT)/views
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(OUT)/final.odb FTM_SPEF=$(VIEW_SPEF) \
	  $(OPENROAD) flow/extract.tcl > $(OUT)/views/extract.log 2>&1 || { tail -20 $(OUT)/views/extract.log; exit 1; }
	$(VIEW_ENV) FTM_CORNER=ff FTM_LIBS="$(call ORFS_VAR,FAST_LIB_FILES)" $(OPENROAD) flow/views.tcl
	$(VIEW_ENV) FTM_CORNER=ss FTM_LIBS="$(call ORFS_VAR,SLOW_LIB_FILES)" $(OPENROAD) flow/views.tcl
	cp $(OUT)/final.v $(OUT)/views/ftm_engine.v
	cp $(OUT)/final.gds $(OUT)/views/ftm_engine.gds
	cp constraints/func.sdc constraints/shift.sdc $(OUT)/views/

# sign-off: every stage of the base and of the ECOs of releases 1.3 to 1.5 from a clean build, then
# the whole command on the four configurations in turn, with the project's own scripts on each beside it
# The bumps feed the M9 straps of the routed block, so their points follow its outline, which the
# ECOs keep. The sets of own checks run one after the other, because every make checks the
# base's build stamps, and two of them side by side raced on one in release 1.3's clean run.
signoff: final views clipping-views timestamp-views first-beat-views
	FTM_ODB=$(OUT)/final.odb FTM_OUT=signoff/power_sources.toml $(OPENROAD) scripts/bump_sources.tcl
	( checks=0; \
	  $(MAKE) own-checks > $(OUT)/own_checks.log 2>&1 || checks=1; \
	  $(MAKE) clipping-checks > $(CLIP)/own_checks.log 2>&1 || checks=1; \
	  $(MAKE) timestamp-checks > $(TS)/own_checks.log 2>&1 || checks=1; \
	  $(MAKE) first-beat-checks > $(FB)/own_checks.log 2>&1 || checks=1; \
	  exit $$checks ) & own=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j 8 --out $(SIGNOFF_OUT)/ftm_engine $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ftm_engine_clipping.toml -D build=$(CLIP_BUILD) -D base=$(BUILD) -j 8 \
	  --out $(SIGNOFF_OUT)/ftm_engine_clipping $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ftm_engine_timestamp.toml -D build=$(TS_BUILD) -D base=$(CLIP_BUILD) -j 8 \
	  --out $(SIGNOFF_OUT)/ftm_engine_timestamp $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ftm_engine_first_beat.toml -D build=$(FB_BUILD) -D base=$(TS_BUILD) -j 8 \
	  --out $(SIGNOFF_OUT)/ftm_engine_first_beat $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat $(OUT)/own_checks.log $(CLIP)/own_checks.log $(TS)/own_checks.log $(FB)/own_checks.log; \
	exit $$status

own-checks: $(OUT)/final.gds
	status=0; \
	scripts/scan_shift.sh $(OUT)/final.v || status=1; \
	scripts/four_state.sh $(OUT)/final.v || status=1; \
	$(PYTHON) scripts/vt_share.py $(OUT)/final.v $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) || status=1; \
	$(CHECK_ENV) FTM_ODB=$(OUT)/final.odb FTM_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	FTM_ODB=$(OUT)/final.odb $(OPENROAD) scripts/cell_classes.tcl || status=1; \
	FTM_ODB=$(OUT)/final.odb $(OPENROAD) scripts/hold_buffers.tcl || status=1; \
	exit $$status

# The unit picture in the floorplan document, from the final database
pictures: $(OUT)/final.odb
	$(PYTHON_EXE) scripts/unit_picture.py $(OUT)/final.odb doc/pictures/units.png

include eco/clipping.mk
include eco/timestamp.mk
include eco/first_beat.mk

clean:
	rm -rf $(OUT)
