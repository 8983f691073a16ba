# Release 1.4: spare cell groups in release 1.3's final database, routed with every other wire held

SPARE_BUILD ?= build/spares
SPARE       := $(abspath $(SPARE_BUILD))

.PHONY: spares spares-views spares-checks spares-picture spares-wires-probe spares-trial

SPARE_PITCH       = 20
SPARE_REACH       = 15
SPARE_HOLD_MARGIN  = 8
SPARE_SETUP_MARGIN = 5
SPARE_INPUTS = eco/spares.py eco/held_route.py eco/wire_shapes.py eco/spare_group.txt eco/spares.mk

# The scratch session of the held route reads the same LEFs as the flow.
HELD_ENV = FTM_TECH_LEF=$(call ORFS_VAR,TECH_LEF) FTM_LEFS="$(call ORFS_VAR,SC_LEF) $(call ORFS_VAR,ADDITIONAL_LEFS)" \
  FTM_THREADS=8

# $(1) database in, $(2) database out, $(3) work folder, $(4) report
define held_route
	$(HELD_ENV) FTM_ODB_IN=$(1) FTM_ODB_OUT=$(2) FTM_WORK=$(3) FTM_REPORT=$(4) \
	  openroad -python -no_init -no_splash eco/held_route.py > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

spares: $(SPARE)/final.gds

$(SPARE)/.eco.stamp: $(CLIP)/final.gds $(CLIP)/views/ftm_engine.lef FORCE
	$(call stamp,$(COMMON_INPUTS) $(ECO_INPUTS) $(SPARE_INPUTS) $(CLIP)/final.odb $(CLIP)/views/ftm_engine_ss_ff.spef,$(DONT_USE) $(SPARE_PITCH) $(SPARE_REACH) $(SPARE_HOLD_MARGIN) $(SPARE_SETUP_MARGIN))

# groups, held route, timing, then the repair and the held route of its changes
# Fill stays out from the groups to the last routing.
$(SPARE)/eco.odb: $(SPARE)/.eco.stamp
	rm -rf $@ $@.new $(SPARE)/*.odb $(SPARE)/*.spef $(SPARE)/eco.rpt $(SPARE)/eco_timing.log $(SPARE)/route_*
	printf 'Worst slack of each mode and corner, each timed alone, ps\n%-8s %-8s %-10s %10s %10s\n' \
	  mode corner database setup hold > $(SPARE)/eco.rpt
	$(call eco_timing,before,$(CLIP)/final.odb,$(CLIP)/views/ftm_engine_ss_ff.spef,release13,$(SPARE))
	printf '\nSpare groups\n' >> $(SPARE)/eco.rpt
	FTM_ODB_IN=$(CLIP)/final.odb FTM_ODB_OUT=$(SPARE)/groups.odb FTM_GROUP=eco/spare_group.txt \
	  FTM_REPORT=$(SPARE)/eco.rpt FTM_PITCH=$(SPARE_PITCH) FTM_REACH=$(SPARE_REACH) \
	  openroad -python -no_init -no_splash eco/spares.py > $(SPARE)/groups.log 2>&1 || { tail -20 $(SPARE)/groups.log; exit 1; }
	printf '\nHeld route of the groups\n' >> $(SPARE)/eco.rpt
	$(call held_route,$(SPARE)/groups.odb,$(SPARE)/groups_routed.odb,$(SPARE)/route_groups,$(SPARE)/eco.rpt)
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(SPARE)/groups_routed.odb FTM_SPEF=$(SPARE)/groups.spef \
	  $(OPENROAD) flow/extract.tcl > $(SPARE)/extract.log 2>&1 || { tail -20 $(SPARE)/extract.log; exit 1; }
	printf '\nAfter the groups, routed and extracted\n' >> $(SPARE)/eco.rpt
	$(call eco_timing,before,$(SPARE)/groups_routed.odb,$(SPARE)/groups.spef,spares,$(SPARE))
	$(ECO_ENV) FTM_REPORT=$(SPARE)/eco.rpt FTM_STEP=repair FTM_ODB_IN=$(SPARE)/groups_routed.odb FTM_SPEF=$(SPARE)/groups.spef \
	  FTM_ODB_OUT=$(SPARE)/repair_placed.odb FTM_ECO_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) FTM_ECO_SETUP_MARGIN=$(SPARE_SETUP_MARGIN) \
	  $(OPENROAD) flow/eco.tcl > $(SPARE)/repair.log 2>&1 || { tail -20 $(SPARE)/repair.log; exit 1; }
	printf '\nHeld route of the repair\n' >> $(SPARE)/eco.rpt
	$(call held_route,$(SPARE)/repair_placed.odb,$@.new,$(SPARE)/route_repair,$(SPARE)/eco.rpt)
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$@.new FTM_SPEF=$(SPARE)/eco.spef \
	  $(OPENROAD) flow/extract.tcl >> $(SPARE)/extract.log 2>&1 || { rm -f $@.new; tail -20 $(SPARE)/extract.log; exit 1; }
	printf '\nAfter the repair, routed and extracted\n' >> $(SPARE)/eco.rpt
	$(call eco_timing,check,$@.new,$(SPARE)/eco.spef,repaired,$(SPARE))
	printf '\nWires against release 1.3, fill aside\n' >> $(SPARE)/eco.rpt
	openroad -python -no_init -no_splash scripts/held_wires.py $(CLIP)/final.odb $@.new >> $(SPARE)/eco.rpt 2>&1 || \
	  { rm -f $@.new; tail -20 $(SPARE)/eco.rpt; exit 1; }
	mv $@.new $@
	cat $(SPARE)/eco.rpt

# fill, final database and GDS, by the flow's own steps in a work folder of the ECO's
SPARE_ORFS    = $(subst WORK_HOME=$(WORK),WORK_HOME=$(SPARE)/orfs,$(ORFS))
SPARE_RESULTS = $(SPARE)/orfs/results/asap7/ftm_engine/base

$(SPARE)/.final.stamp: $(SPARE)/eco.odb FORCE
	$(call stamp,$(COMMON_INPUTS) flow/route.mk flow/final_pre.tcl $(SPARE)/eco.odb $(OUT)/route.sdc,$(DONT_USE))

$(SPARE)/final.gds: $(SPARE)/.final.stamp
	mkdir -p $(SPARE_RESULTS)
	cp $(SPARE)/eco.odb $(SPARE_RESULTS)/5_2_route.odb
	cp $(OUT)/route.sdc $(SPARE_RESULTS)/5_1_grt.sdc
	$(SPARE_ORFS) do-5_3_fillcell
	cp $(SPARE_RESULTS)/5_3_fillcell.odb $(SPARE_RESULTS)/5_route.odb
	cp $(OUT)/route.sdc $(SPARE_RESULTS)/5_route.sdc
	$(SPARE_ORFS) do-finish do-gds
	openroad -python -no_init -no_splash scripts/held_wires.py $(CLIP)/final.odb $(SPARE_RESULTS)/6_final.odb
	cp $(SPARE_RESULTS)/6_final.odb $(SPARE)/final.odb
	cp $(SPARE_RESULTS)/6_final.v $(SPARE)/final.v
	cp $(SPARE_RESULTS)/6_final.gds $@

# hand-off views of release 1.4, each corner in its own session, with the spare map
spares-views: $(SPARE)/views/ftm_engine.lef

SPARE_VIEW_SPEF = $(SPARE)/views/ftm_engine_ss_ff.spef
SPARE_VIEW_ENV  = FTM_VIEWS=1 FTM_ODB=$(SPARE)/final.odb FTM_SPEF=$(SPARE_VIEW_SPEF) FTM_SDC=$(ROOT)/constraints/func.sdc \
  FTM_OUT=$(SPARE)/views

$(SPARE)/.views.stamp: $(SPARE)/final.gds FORCE
	$(call stamp,$(COMMON_INPUTS) flow/extract.tcl flow/views.tcl scripts/spare_map.py eco/spare_group.txt $(SPARE)/final.odb $(SPARE)/final.v $(SPARE)/final.gds,)

$(SPARE)/views/ftm_engine.lef: $(SPARE)/.views.stamp
	mkdir -p $(SPARE)/views
	FTM_PLATFORM_DIR=$(call ORFS_VAR,PLATFORM_DIR) FTM_ODB_IN=$(SPARE)/final.odb FTM_SPEF=$(SPARE_VIEW_SPEF) \
	  $(OPENROAD) flow/extract.tcl > $(SPARE)/views/extract.log 2>&1 || { tail -20 $(SPARE)/views/extract.log; exit 1; }
	$(SPARE_VIEW_ENV) FTM_CORNER=ff FTM_LIBS="$(call ORFS_VAR,FAST_LIB_FILES)" $(OPENROAD) flow/views.tcl
	$(SPARE_VIEW_ENV) FTM_CORNER=ss FTM_LIBS="$(call ORFS_VAR,SLOW_LIB_FILES)" $(OPENROAD) flow/views.tcl
	openroad -python -no_init -no_splash scripts/spare_map.py $(SPARE)/final.odb $(SPARE)/views/spare_map.csv
	cp $(SPARE)/final.v $(SPARE)/views/ftm_engine.v
	cp $(SPARE)/final.gds $(SPARE)/views/ftm_engine.gds
	cp constraints/func.sdc constraints/shift.sdc $(SPARE)/views/

# the project's own checks on release 1.4
spares-checks: $(SPARE)/final.gds
	status=0; \
	FTM_CHECK_OUT=$(SPARE_BUILD)/scan scripts/scan_shift.sh $(SPARE)/final.v || status=1; \
	FTM_CHECK_OUT=$(SPARE_BUILD)/four_state FTM_DESIGN_JSON=$(CLIP)/design.json scripts/four_state.sh || status=1; \
	$(PYTHON) scripts/vt_share.py $(SPARE)/final.v $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) || status=1; \
	$(CHECK_ENV) FTM_ODB=$(SPARE)/final.odb FTM_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	FTM_ODB=$(SPARE)/final.odb $(OPENROAD) scripts/cell_classes.tcl || status=1; \
	FTM_ODB=$(SPARE)/final.odb $(OPENROAD) scripts/hold_buffers.tcl || status=1; \
	FTM_ODB=$(SPARE)/final.odb FTM_GROUP=eco/spare_group.txt $(OPENROAD) scripts/spare_reach.tcl || status=1; \
	openroad -python -no_init -no_splash scripts/held_wires.py $(CLIP)/final.odb $(SPARE)/final.odb || status=1; \
	exit $$status

spares-picture: $(SPARE)/views/ftm_engine.lef
	$(PYTHON_EXE) scripts/spare_picture.py $(SPARE)/final.odb doc/pictures/spares.png 900

# Metal-only trial on a copy of the final database: a spare buffer into a control register's D
# net with fill kept, routed on M2 to M4 with every other wire held, and judged by the scratch
# configuration eco/spare_trial.toml. It is not released.
spares-trial: $(SPARE)/final.gds
	rm -rf $(SPARE)/trial
	mkdir -p $(SPARE)/trial
	FTM_ODB_IN=$(SPARE)/final.odb FTM_ODB_OUT=$(SPARE)/trial/change.odb FTM_REPORT=$(SPARE)/trial/trial.rpt \
	  FTM_PREFIX=u_measurement_control openroad -python -no_init -no_splash eco/spare_trial.py
	FTM_FILL_KEPT=1 FTM_TOP_LAYER=M4 \
	  $(call held_route,$(SPARE)/trial/change.odb,$(SPARE)/trial/final.odb,$(SPARE)/trial/route,$(SPARE)/trial/trial.rpt)
	signoff run eco/spare_trial.toml -D build=$(SPARE_BUILD) -j 4 --out $(SIGNOFF_OUT)/spare_trial --only frozen
