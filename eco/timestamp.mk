# Release 1.4: the timestamp mend, a functional ECO on release 1.3's final database

TS_BUILD ?= build/timestamp
TS       := $(abspath $(TS_BUILD))
TS_SRC   := $(TS)/src

.PHONY: timestamp-source timestamp-synth timestamp timestamp-views timestamp-checks timestamp-picture

# patched copy, release 1.3's patch first
$(TS)/.source.stamp: FORCE
	$(call stamp,eco/clipping.patch eco/timestamp.patch eco/patched_design.py $(CLIP_COPIED),)

timestamp-source: $(TS)/design.json

$(TS)/design.json: $(TS)/.source.stamp
	rm -rf $(TS_SRC)
	mkdir -p $(TS_SRC)/tests
	cp -r rtl model tb design.json $(TS_SRC)/
	cp -r tests/cases tests/models tests/test_model.py $(TS_SRC)/tests/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(TS_SRC) < eco/clipping.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(TS_SRC) < eco/timestamp.patch
	cd $(TS_SRC) && $(PYTHON) model/generate_cases.py
	$(PYTHON) eco/patched_design.py $(TS_SRC)/design.json $(TS_BUILD)/src $@

# synthesis of the copy, by the base's own rules
timestamp-synth: $(TS)/synth.v

$(TS)/synth.v: $(TS)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(TS_BUILD)/synth DESIGN_JSON=$(TS)/design.json
	cmp -s $(TS)/synth/synth.v $@ || cp $(TS)/synth/synth.v $@

# cones of the change
# Release 1.3's netlist carries the base's numbered registers, so the base's synthesis pairs them.
$(TS)/.cones.stamp: $(TS)/synth.v $(CLIP)/final.gds FORCE
	$(call stamp,eco/netlist_cones.py $(TS)/synth.v $(CLIP)/final.v $(OUT)/synth.v,)

$(TS)/cones.tcl: $(TS)/.cones.stamp
	$(PYTHON) eco/netlist_cones.py $(TS)/synth.v $(CLIP)/final.v $(OUT)/synth.v $@ timestamp

# the change, routed, then the hold and setup repair, as for release 1.3
timestamp: $(TS)/final.gds

TS_ECO_INPUTS    = eco/clipping.tcl $(ECO_INPUTS) constraints/func.sdc
TS_HOLD_MARGIN   = 8
TS_SETUP_MARGIN  = 5
TS_ECO_ENV       = FTM_ECO_NAME=timestamp FTM_ECO_BASE=release_1_3

$(TS)/.eco.stamp: $(TS)/cones.tcl $(CLIP)/views/ftm_engine.lef FORCE
	$(call stamp,$(COMMON_INPUTS) $(TS_ECO_INPUTS) $(TS)/cones.tcl $(CLIP)/final.odb $(CLIP_VIEW_SPEF),$(DONT_USE) $(TS_HOLD_MARGIN) $(TS_SETUP_MARGIN))

$(TS)/eco.odb: $(TS)/.eco.stamp
	rm -f $@ $(TS)/change.odb $(TS)/change_routed.odb $(TS)/eco_placed.odb $(TS)/eco.rpt $(TS)/eco_timing.log
	printf 'Worst slack of each mode and corner, each timed alone, ps\n%-8s %-8s %-10s %10s %10s\n' \
	  mode corner database setup hold > $(TS)/eco.rpt
	$(call eco_timing,before,$(CLIP)/final.odb,$(CLIP_VIEW_SPEF),release13,$(TS))
	printf '\nThe functional change\n' >> $(TS)/eco.rpt
	$(TS_ECO_ENV) FTM_ODB_IN=$(CLIP)/final.odb FTM_ODB_OUT=$(TS)/change.odb FTM_CONES=$(TS)/cones.tcl FTM_REPORT=$(TS)/eco.rpt \
	  $(OPENROAD) eco/clipping.tcl > $(TS)/change.log 2>&1 || { tail -20 $(TS)/change.log; exit 1; }
	$(ECO_ENV) FTM_REPORT=$(TS)/eco.rpt FTM_STEP=route FTM_ODB_IN=$(TS)/change.odb FTM_ODB_OUT=$(TS)/change_routed.odb \
	  FTM_DRC_REPORT=$(TS)/change_drc.rpt \
	  $(OPENROAD) flow/eco.tcl > $(TS)/change_route.log 2>&1 || { tail -20 $(TS)/change_route.log; exit 1; }
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(TS)/change_routed.odb FTM_SPEF=$(TS)/change.spef \
	  $(OPENROAD) flow/extract.tcl > $(TS)/extract.log 2>&1 || { tail -20 $(TS)/extract.log; exit 1; }
	printf '\nAfter the functional change, routed and extracted\n' >> $(TS)/eco.rpt
	$(call eco_timing,before,$(TS)/change_routed.odb,$(TS)/change.spef,change,$(TS))
	$(ECO_ENV) FTM_REPORT=$(TS)/eco.rpt FTM_STEP=repair FTM_ODB_IN=$(TS)/change_routed.odb FTM_SPEF=$(TS)/change.spef \
	  FTM_ODB_OUT=$(TS)/eco_placed.odb FTM_ECO_HOLD_MARGIN=$(TS_HOLD_MARGIN) FTM_ECO_SETUP_MARGIN=$(TS_SETUP_MARGIN) \
	  $(OPENROAD) flow/eco.tcl > $(TS)/eco.log 2>&1 || { tail -20 $(TS)/eco.log; exit 1; }
	$(ECO_ENV) FTM_REPORT=$(TS)/eco.rpt FTM_STEP=route FTM_ODB_IN=$(TS)/eco_placed.odb FTM_ODB_OUT=$@.new \
	  FTM_DRC_REPORT=$(TS)/eco_drc.rpt \
	  $(OPENROAD) flow/eco.tcl > $(TS)/eco_route.log 2>&1 || { rm -f $@.new; tail -20 $(TS)/eco_route.log; exit 1; }
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$@.new FTM_SPEF=$(TS)/eco.spef \
	  $(OPENROAD) flow/extract.tcl >> $(TS)/extract.log 2>&1 || { rm -f $@.new; tail -20 $(TS)/extract.log; exit 1; }
	printf '\nAfter the hold and setup repair, routed and extracted\n' >> $(TS)/eco.rpt
	$(call eco_timing,check,$@.new,$(TS)/eco.spef,repaired,$(TS))
	mv $@.new $@
	cat $(TS)/eco.rpt

# fill, final database and GDS, by the flow's own steps in a work folder of the ECO's
TS_ORFS    = $(subst WORK_HOME=$(WORK),WORK_HOME=$(TS)/orfs,$(ORFS))
TS_RESULTS = $(TS)/orfs/results/asap7/ftm_engine/base

$(TS)/.final.stamp: $(TS)/eco.odb FORCE
	$(call stamp,$(COMMON_INPUTS) flow/route.mk flow/final_pre.tcl $(TS)/eco.odb $(OUT)/route.sdc,$(DONT_USE))

$(TS)/final.gds: $(TS)/.final.stamp
	mkdir -p $(TS_RESULTS)
	cp $(TS)/eco.odb $(TS_RESULTS)/5_2_route.odb
	cp $(OUT)/route.sdc $(TS_RESULTS)/5_1_grt.sdc
	$(TS_ORFS) do-5_3_fillcell
	cp $(TS_RESULTS)/5_3_fillcell.odb $(TS_RESULTS)/5_route.odb
	cp $(OUT)/route.sdc $(TS_RESULTS)/5_route.sdc
	$(TS_ORFS) do-finish do-gds
	cp $(TS_RESULTS)/6_final.odb $(TS)/final.odb
	cp $(TS_RESULTS)/6_final.v $(TS)/final.v
	cp $(TS_RESULTS)/6_final.gds $@

# hand-off views of release 1.4, each corner in its own session, under the macro name ftm_engine
timestamp-views: $(TS)/views/ftm_engine.lef

TS_VIEW_SPEF = $(TS)/views/ftm_engine_ss_ff.spef
TS_VIEW_ENV  = FTM_VIEWS=1 FTM_ODB=$(TS)/final.odb FTM_SPEF=$(TS_VIEW_SPEF) FTM_SDC=$(ROOT)/constraints/func.sdc \
  FTM_OUT=$(TS)/views

$(TS)/.views.stamp: $(TS)/final.gds FORCE
	$(call stamp,$(COMMON_INPUTS) flow/extract.tcl flow/views.tcl $(TS)/final.odb $(TS)/final.v $(TS)/final.gds,)

$(TS)/views/ftm_engine.lef: $(TS)/.views.stamp
	mkdir -p $(TS)/views
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(TS)/final.odb FTM_SPEF=$(TS_VIEW_SPEF) \
	  $(OPENROAD) flow/extract.tcl > $(TS)/views/extract.log 2>&1 || { tail -20 $(TS)/views/extract.log; exit 1; }
	$(TS_VIEW_ENV) FTM_CORNER=ff FTM_LIBS="$(call ORFS_VAR,FAST_LIB_FILES)" $(OPENROAD) flow/views.tcl
	$(TS_VIEW_ENV) FTM_CORNER=ss FTM_LIBS="$(call ORFS_VAR,SLOW_LIB_FILES)" $(OPENROAD) flow/views.tcl
	cp $(TS)/final.v $(TS)/views/ftm_engine.v
	cp $(TS)/final.gds $(TS)/views/ftm_engine.gds
	cp constraints/func.sdc constraints/shift.sdc $(TS)/views/

# the project's own checks on release 1.4, as on release 1.3
timestamp-checks: $(TS)/final.gds
	status=0; \
	FTM_CHECK_OUT=$(TS_BUILD)/scan scripts/scan_shift.sh $(TS)/final.v || status=1; \
	FTM_CHECK_OUT=$(TS_BUILD)/four_state FTM_DESIGN_JSON=$(TS)/design.json scripts/four_state.sh || status=1; \
	$(PYTHON) scripts/vt_share.py $(TS)/final.v $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) || status=1; \
	$(CHECK_ENV) FTM_ODB=$(TS)/final.odb FTM_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	FTM_ODB=$(TS)/final.odb $(OPENROAD) scripts/cell_classes.tcl || status=1; \
	FTM_ODB=$(TS)/final.odb $(OPENROAD) scripts/hold_buffers.tcl || status=1; \
	exit $$status

# The picture of the ECO's cells in the floorplan document and the run record
timestamp-picture: $(TS)/final.gds
	$(PYTHON_EXE) scripts/eco_picture.py $(TS)/final.odb $(TS)/cones.tcl $(TS)/eco.rpt doc/pictures/timestamp_eco.png 900
