# Release 1.3: the estimate clipping flag, a functional ECO on the base's final database

CLIP_BUILD ?= build/clipping
CLIP       := $(abspath $(CLIP_BUILD))
CLIP_SRC   := $(CLIP)/src

.PHONY: clipping-source clipping-synth clipping clipping-views clipping-checks clipping-picture

# patched copy
CLIP_COPIED = design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.sh tests/*.py tests/models/*.sv)

$(CLIP)/.source.stamp: FORCE
	$(call stamp,eco/clipping.patch eco/patched_design.py $(CLIP_COPIED),)

clipping-source: $(CLIP)/design.json

# The cases are written again by the patched generator, so the copy never runs the base's.
$(CLIP)/design.json: $(CLIP)/.source.stamp
	rm -rf $(CLIP_SRC)
	mkdir -p $(CLIP_SRC)/tests
	cp -r rtl model tb design.json $(CLIP_SRC)/
	cp -r tests/cases tests/models tests/test_model.py $(CLIP_SRC)/tests/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(CLIP_SRC) < eco/clipping.patch
	cd $(CLIP_SRC) && $(PYTHON) model/generate_cases.py
	$(PYTHON) eco/patched_design.py $(CLIP_SRC)/design.json $(CLIP_BUILD)/src $@

# synthesis of the copy, by the base's own rules in a build folder of its own
# The netlist is copied out of that folder, so that this rule never names the base's own target.
clipping-synth: $(CLIP)/synth.v

$(CLIP)/synth.v: $(CLIP)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(CLIP_BUILD)/synth DESIGN_JSON=$(CLIP)/design.json
	cmp -s $(CLIP)/synth/synth.v $@ || cp $(CLIP)/synth/synth.v $@

# cones of the change
# The released block's netlist names its registers, and its synthesis netlist pairs the
# registers that Yosys numbers.
$(CLIP)/.cones.stamp: $(CLIP)/synth.v $(OUT)/final.gds FORCE
	$(call stamp,eco/netlist_cones.py $(CLIP)/synth.v $(OUT)/final.v $(OUT)/synth.v,)

$(CLIP)/cones.tcl: $(CLIP)/.cones.stamp
	$(PYTHON) eco/netlist_cones.py $(CLIP)/synth.v $(OUT)/final.v $(OUT)/synth.v $@

# the change, routed, then the base's hold and setup repair on the same database
# Fill stays out from the change to the last routing, because the repair needs the free sites.
clipping: $(CLIP)/final.gds

CLIP_ECO_INPUTS = eco/clipping.tcl $(ECO_INPUTS) constraints/func.sdc
CLIP_HOLD_MARGIN  = 8
CLIP_SETUP_MARGIN = 5

$(CLIP)/.eco.stamp: $(CLIP)/cones.tcl $(OUT)/views/ftm_engine.lef FORCE
	$(call stamp,$(COMMON_INPUTS) $(CLIP_ECO_INPUTS) $(CLIP)/cones.tcl $(OUT)/final.odb $(OUT)/views/ftm_engine_ss_ff.spef,$(DONT_USE) $(CLIP_HOLD_MARGIN) $(CLIP_SETUP_MARGIN))

$(CLIP)/eco.odb: $(CLIP)/.eco.stamp
	rm -f $@ $(CLIP)/change.odb $(CLIP)/change_routed.odb $(CLIP)/eco_placed.odb $(CLIP)/eco.rpt $(CLIP)/eco_timing.log
	printf 'Worst slack of each mode and corner, each timed alone, ps\n%-8s %-8s %-10s %10s %10s\n' \
	  mode corner database setup hold > $(CLIP)/eco.rpt
	$(call eco_timing,before,$(OUT)/final.odb,$(OUT)/views/ftm_engine_ss_ff.spef,release12,$(CLIP))
	printf '\nThe functional change\n' >> $(CLIP)/eco.rpt
	FTM_ODB_IN=$(OUT)/final.odb FTM_ODB_OUT=$(CLIP)/change.odb FTM_CONES=$(CLIP)/cones.tcl FTM_REPORT=$(CLIP)/eco.rpt \
	  $(OPENROAD) eco/clipping.tcl > $(CLIP)/change.log 2>&1 || { tail -20 $(CLIP)/change.log; exit 1; }
	$(ECO_ENV) FTM_REPORT=$(CLIP)/eco.rpt FTM_STEP=route FTM_ODB_IN=$(CLIP)/change.odb FTM_ODB_OUT=$(CLIP)/change_routed.odb \
	  FTM_DRC_REPORT=$(CLIP)/change_drc.rpt \
	  $(OPENROAD) flow/eco.tcl > $(CLIP)/change_route.log 2>&1 || { tail -20 $(CLIP)/change_route.log; exit 1; }
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(CLIP)/change_routed.odb FTM_SPEF=$(CLIP)/change.spef \
	  $(OPENROAD) flow/extract.tcl > $(CLIP)/extract.log 2>&1 || { tail -20 $(CLIP)/extract.log; exit 1; }
	printf '\nAfter the functional change, routed and extracted\n' >> $(CLIP)/eco.rpt
	$(call eco_timing,before,$(CLIP)/change_routed.odb,$(CLIP)/change.spef,change,$(CLIP))
	$(ECO_ENV) FTM_REPORT=$(CLIP)/eco.rpt FTM_STEP=repair FTM_ODB_IN=$(CLIP)/change_routed.odb FTM_SPEF=$(CLIP)/change.spef \
	  FTM_ODB_OUT=$(CLIP)/eco_placed.odb FTM_ECO_HOLD_MARGIN=$(CLIP_HOLD_MARGIN) FTM_ECO_SETUP_MARGIN=$(CLIP_SETUP_MARGIN) \
	  $(OPENROAD) flow/eco.tcl > $(CLIP)/eco.log 2>&1 || { tail -20 $(CLIP)/eco.log; exit 1; }
	$(ECO_ENV) FTM_REPORT=$(CLIP)/eco.rpt FTM_STEP=route FTM_ODB_IN=$(CLIP)/eco_placed.odb FTM_ODB_OUT=$@.new \
	  FTM_DRC_REPORT=$(CLIP)/eco_drc.rpt \
	  $(OPENROAD) flow/eco.tcl > $(CLIP)/eco_route.log 2>&1 || { rm -f $@.new; tail -20 $(CLIP)/eco_route.log; exit 1; }
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$@.new FTM_SPEF=$(CLIP)/eco.spef \
	  $(OPENROAD) flow/extract.tcl >> $(CLIP)/extract.log 2>&1 || { rm -f $@.new; tail -20 $(CLIP)/extract.log; exit 1; }
	printf '\nAfter the hold and setup repair, routed and extracted\n' >> $(CLIP)/eco.rpt
	$(call eco_timing,check,$@.new,$(CLIP)/eco.spef,repaired,$(CLIP))
	mv $@.new $@
	cat $(CLIP)/eco.rpt

# fill, final database and GDS, by the flow's own steps in a work folder of the ECO's
CLIP_ORFS    = $(subst WORK_HOME=$(WORK),WORK_HOME=$(CLIP)/orfs,$(ORFS))
CLIP_RESULTS = $(CLIP)/orfs/results/asap7/ftm_engine/base

$(CLIP)/.final.stamp: $(CLIP)/eco.odb FORCE
	$(call stamp,$(COMMON_INPUTS) flow/route.mk flow/final_pre.tcl $(CLIP)/eco.odb $(OUT)/route.sdc,$(DONT_USE))

$(CLIP)/final.gds: $(CLIP)/.final.stamp
	mkdir -p $(CLIP_RESULTS)
	cp $(CLIP)/eco.odb $(CLIP_RESULTS)/5_2_route.odb
	cp $(OUT)/route.sdc $(CLIP_RESULTS)/5_1_grt.sdc
	$(CLIP_ORFS) do-5_3_fillcell
	cp $(CLIP_RESULTS)/5_3_fillcell.odb $(CLIP_RESULTS)/5_route.odb
	cp $(OUT)/route.sdc $(CLIP_RESULTS)/5_route.sdc
	$(CLIP_ORFS) do-finish do-gds
	cp $(CLIP_RESULTS)/6_final.odb $(CLIP)/final.odb
	cp $(CLIP_RESULTS)/6_final.v $(CLIP)/final.v
	cp $(CLIP_RESULTS)/6_final.gds $@

# hand-off views of release 1.3, each corner in its own session, under the macro name ftm_engine
clipping-views: $(CLIP)/views/ftm_engine.lef

CLIP_VIEW_SPEF = $(CLIP)/views/ftm_engine_ss_ff.spef
CLIP_VIEW_ENV  = FTM_VIEWS=1 FTM_ODB=$(CLIP)/final.odb FTM_SPEF=$(CLIP_VIEW_SPEF) FTM_SDC=$(ROOT)/constraints/func.sdc \
  FTM_OUT=$(CLIP)/views

$(CLIP)/.views.stamp: $(CLIP)/final.gds FORCE
	$(call stamp,$(COMMON_INPUTS) flow/extract.tcl flow/views.tcl $(CLIP)/final.odb $(CLIP)/final.v $(CLIP)/final.gds,)

$(CLIP)/views/ftm_engine.lef: $(CLIP)/.views.stamp
	mkdir -p $(CLIP)/views
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(CLIP)/final.odb FTM_SPEF=$(CLIP_VIEW_SPEF) \
	  $(OPENROAD) flow/extract.tcl > $(CLIP)/views/extract.log 2>&1 || { tail -20 $(CLIP)/views/extract.log; exit 1; }
	$(CLIP_VIEW_ENV) FTM_CORNER=ff FTM_LIBS="$(call ORFS_VAR,FAST_LIB_FILES)" $(OPENROAD) flow/views.tcl
	$(CLIP_VIEW_ENV) FTM_CORNER=ss FTM_LIBS="$(call ORFS_VAR,SLOW_LIB_FILES)" $(OPENROAD) flow/views.tcl
	cp $(CLIP)/final.v $(CLIP)/views/ftm_engine.v
	cp $(CLIP)/final.gds $(CLIP)/views/ftm_engine.gds
	cp constraints/func.sdc constraints/shift.sdc $(CLIP)/views/

# the project's own checks on release 1.3: scan through the ECO's chains, four states on the
# patched RTL, Vt shares and floorplan rules of the ECO's database
clipping-checks: $(CLIP)/final.gds
	status=0; \
	FTM_CHECK_OUT=$(CLIP_BUILD)/scan scripts/scan_shift.sh $(CLIP)/final.v || status=1; \
	FTM_CHECK_OUT=$(CLIP_BUILD)/four_state FTM_DESIGN_JSON=$(CLIP)/design.json scripts/four_state.sh || status=1; \
	$(PYTHON) scripts/vt_share.py $(CLIP)/final.v $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) || status=1; \
	$(CHECK_ENV) FTM_ODB=$(CLIP)/final.odb FTM_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	FTM_ODB=$(CLIP)/final.odb $(OPENROAD) scripts/cell_classes.tcl || status=1; \
	FTM_ODB=$(CLIP)/final.odb $(OPENROAD) scripts/hold_buffers.tcl || status=1; \
	exit $$status

# The picture of the ECO's cells in the floorplan document and the run record
clipping-picture: $(CLIP)/final.gds
	$(PYTHON_EXE) scripts/eco_picture.py $(CLIP)/final.odb $(CLIP)/cones.tcl $(CLIP)/eco.rpt doc/pictures/clipping_eco.png 900
