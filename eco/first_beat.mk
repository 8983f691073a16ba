# Release 1.5: timestamps taken at a first beat, a functional ECO on release 1.4's final database

FB_BUILD ?= build/first_beat
FB       := $(abspath $(FB_BUILD))
FB_SRC   := $(FB)/src

.PHONY: first-beat-source first-beat-synth first-beat first-beat-views first-beat-checks first-beat-picture

# patched copy, the patches of releases 1.3 and 1.4 first
$(FB)/.source.stamp: FORCE
	$(call stamp,eco/clipping.patch eco/timestamp.patch eco/first_beat.patch eco/patched_design.py $(CLIP_COPIED),)

first-beat-source: $(FB)/design.json

$(FB)/design.json: $(FB)/.source.stamp
	rm -rf $(FB_SRC)
	mkdir -p $(FB_SRC)/tests
	cp -r rtl model tb design.json $(FB_SRC)/
	cp -r tests/cases tests/models tests/test_model.py $(FB_SRC)/tests/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FB_SRC) < eco/clipping.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FB_SRC) < eco/timestamp.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FB_SRC) < eco/first_beat.patch
	cd $(FB_SRC) && $(PYTHON) model/generate_cases.py
	$(PYTHON) eco/patched_design.py $(FB_SRC)/design.json $(FB_BUILD)/src $@

# synthesis of the copy, by the base's own rules
first-beat-synth: $(FB)/synth.v

$(FB)/synth.v: $(FB)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(FB_BUILD)/synth DESIGN_JSON=$(FB)/design.json
	cmp -s $(FB)/synth/synth.v $@ || cp $(FB)/synth/synth.v $@

# cones of the change
# Release 1.4's netlist carries the base's numbered registers, so the base's synthesis pairs them.
$(FB)/.cones.stamp: $(FB)/synth.v $(TS)/final.gds FORCE
	$(call stamp,eco/netlist_cones.py $(FB)/synth.v $(TS)/final.v $(OUT)/synth.v,)

$(FB)/cones.tcl: $(FB)/.cones.stamp
	$(PYTHON) eco/netlist_cones.py $(FB)/synth.v $(TS)/final.v $(OUT)/synth.v $@ first_beat

# the change, routed, then the hold and setup repair, as for releases 1.3 and 1.4
first-beat: $(FB)/final.gds

FB_ECO_INPUTS    = eco/clipping.tcl $(ECO_INPUTS) constraints/func.sdc
FB_HOLD_MARGIN   = 8
FB_SETUP_MARGIN  = 5
FB_ECO_ENV       = FTM_ECO_NAME=first_beat FTM_ECO_BASE=release_1_4

$(FB)/.eco.stamp: $(FB)/cones.tcl $(TS)/views/ftm_engine.lef FORCE
	$(call stamp,$(COMMON_INPUTS) $(FB_ECO_INPUTS) $(FB)/cones.tcl $(TS)/final.odb $(TS_VIEW_SPEF),$(DONT_USE) $(FB_HOLD_MARGIN) $(FB_SETUP_MARGIN))

$(FB)/eco.odb: $(FB)/.eco.stamp
	rm -f $@ $(FB)/change.odb $(FB)/change_routed.odb $(FB)/eco_placed.odb $(FB)/eco.rpt $(FB)/eco_timing.log
	printf 'Worst slack of each mode and corner, each timed alone, ps\n%-8s %-8s %-10s %10s %10s\n' \
	  mode corner database setup hold > $(FB)/eco.rpt
	$(call eco_timing,before,$(TS)/final.odb,$(TS_VIEW_SPEF),release14,$(FB))
	printf '\nThe functional change\n' >> $(FB)/eco.rpt
	$(FB_ECO_ENV) FTM_ODB_IN=$(TS)/final.odb FTM_ODB_OUT=$(FB)/change.odb FTM_CONES=$(FB)/cones.tcl FTM_REPORT=$(FB)/eco.rpt \
	  $(OPENROAD) eco/clipping.tcl > $(FB)/change.log 2>&1 || { tail -20 $(FB)/change.log; exit 1; }
	$(ECO_ENV) FTM_REPORT=$(FB)/eco.rpt FTM_STEP=route FTM_ODB_IN=$(FB)/change.odb FTM_ODB_OUT=$(FB)/change_routed.odb \
	  FTM_DRC_REPORT=$(FB)/change_drc.rpt \
	  $(OPENROAD) flow/eco.tcl > $(FB)/change_route.log 2>&1 || { tail -20 $(FB)/change_route.log; exit 1; }
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(FB)/change_routed.odb FTM_SPEF=$(FB)/change.spef \
	  $(OPENROAD) flow/extract.tcl > $(FB)/extract.log 2>&1 || { tail -20 $(FB)/extract.log; exit 1; }
	printf '\nAfter the functional change, routed and extracted\n' >> $(FB)/eco.rpt
	$(call eco_timing,before,$(FB)/change_routed.odb,$(FB)/change.spef,change,$(FB))
	$(ECO_ENV) FTM_REPORT=$(FB)/eco.rpt FTM_STEP=repair FTM_ODB_IN=$(FB)/change_routed.odb FTM_SPEF=$(FB)/change.spef \
	  FTM_ODB_OUT=$(FB)/eco_placed.odb FTM_ECO_HOLD_MARGIN=$(FB_HOLD_MARGIN) FTM_ECO_SETUP_MARGIN=$(FB_SETUP_MARGIN) \
	  $(OPENROAD) flow/eco.tcl > $(FB)/eco.log 2>&1 || { tail -20 $(FB)/eco.log; exit 1; }
	$(ECO_ENV) FTM_REPORT=$(FB)/eco.rpt FTM_STEP=route FTM_ODB_IN=$(FB)/eco_placed.odb FTM_ODB_OUT=$@.new \
	  FTM_DRC_REPORT=$(FB)/eco_drc.rpt \
	  $(OPENROAD) flow/eco.tcl > $(FB)/eco_route.log 2>&1 || { rm -f $@.new; tail -20 $(FB)/eco_route.log; exit 1; }
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$@.new FTM_SPEF=$(FB)/eco.spef \
	  $(OPENROAD) flow/extract.tcl >> $(FB)/extract.log 2>&1 || { rm -f $@.new; tail -20 $(FB)/extract.log; exit 1; }
	printf '\nAfter the hold and setup repair, routed and extracted\n' >> $(FB)/eco.rpt
	$(call eco_timing,check,$@.new,$(FB)/eco.spef,repaired,$(FB))
	mv $@.new $@
	cat $(FB)/eco.rpt

# fill, final database and GDS, by the flow's own steps in a work folder of the ECO's
FB_ORFS    = $(subst WORK_HOME=$(WORK),WORK_HOME=$(FB)/orfs,$(ORFS))
FB_RESULTS = $(FB)/orfs/results/asap7/ftm_engine/base

$(FB)/.final.stamp: $(FB)/eco.odb FORCE
	$(call stamp,$(COMMON_INPUTS) flow/route.mk flow/final_pre.tcl $(FB)/eco.odb $(OUT)/route.sdc,$(DONT_USE))

$(FB)/final.gds: $(FB)/.final.stamp
	mkdir -p $(FB_RESULTS)
	cp $(FB)/eco.odb $(FB_RESULTS)/5_2_route.odb
	cp $(OUT)/route.sdc $(FB_RESULTS)/5_1_grt.sdc
	$(FB_ORFS) do-5_3_fillcell
	cp $(FB_RESULTS)/5_3_fillcell.odb $(FB_RESULTS)/5_route.odb
	cp $(OUT)/route.sdc $(FB_RESULTS)/5_route.sdc
	$(FB_ORFS) do-finish do-gds
	cp $(FB_RESULTS)/6_final.odb $(FB)/final.odb
	cp $(FB_RESULTS)/6_final.v $(FB)/final.v
	cp $(FB_RESULTS)/6_final.gds $@

# hand-off views of release 1.5, each corner in its own session, under the macro name ftm_engine
first-beat-views: $(FB)/views/ftm_engine.lef

FB_VIEW_SPEF = $(FB)/views/ftm_engine_ss_ff.spef
FB_VIEW_ENV  = FTM_VIEWS=1 FTM_ODB=$(FB)/final.odb FTM_SPEF=$(FB_VIEW_SPEF) FTM_SDC=$(ROOT)/constraints/func.sdc \
  FTM_OUT=$(FB)/views

$(FB)/.views.stamp: $(FB)/final.gds FORCE
	$(call stamp,$(COMMON_INPUTS) flow/extract.tcl flow/views.tcl $(FB)/final.odb $(FB)/final.v $(FB)/final.gds,)

$(FB)/views/ftm_engine.lef: $(FB)/.views.stamp
	mkdir -p $(FB)/views
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(FB)/final.odb FTM_SPEF=$(FB_VIEW_SPEF) \
	  $(OPENROAD) flow/extract.tcl > $(FB)/views/extract.log 2>&1 || { tail -20 $(FB)/views/extract.log; exit 1; }
	$(FB_VIEW_ENV) FTM_CORNER=ff FTM_LIBS="$(call ORFS_VAR,FAST_LIB_FILES)" $(OPENROAD) flow/views.tcl
	$(FB_VIEW_ENV) FTM_CORNER=ss FTM_LIBS="$(call ORFS_VAR,SLOW_LIB_FILES)" $(OPENROAD) flow/views.tcl
	cp $(FB)/final.v $(FB)/views/ftm_engine.v
	cp $(FB)/final.gds $(FB)/views/ftm_engine.gds
	cp constraints/func.sdc constraints/shift.sdc $(FB)/views/

# the project's own checks on release 1.5, as on releases 1.3 and 1.4
first-beat-checks: $(FB)/final.gds
	status=0; \
	FTM_CHECK_OUT=$(FB_BUILD)/scan scripts/scan_shift.sh $(FB)/final.v || status=1; \
	FTM_CHECK_OUT=$(FB_BUILD)/four_state FTM_DESIGN_JSON=$(FB)/design.json scripts/four_state.sh || status=1; \
	$(PYTHON) scripts/vt_share.py $(FB)/final.v $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) || status=1; \
	$(CHECK_ENV) FTM_ODB=$(FB)/final.odb FTM_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	FTM_ODB=$(FB)/final.odb $(OPENROAD) scripts/cell_classes.tcl || status=1; \
	FTM_ODB=$(FB)/final.odb $(OPENROAD) scripts/hold_buffers.tcl || status=1; \
	exit $$status

# The picture of the ECO's cells in the floorplan document and the run record
first-beat-picture: $(FB)/final.gds
	$(PYTHON_EXE) scripts/eco_picture.py $(FB)/final.odb $(FB)/cones.tcl $(FB)/eco.rpt doc/pictures/first_beat_eco.png 900
