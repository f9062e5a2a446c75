ENGINE_WORK := $(CURDIR)/build/fse_engine
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/fse_engine/base
ENGINE_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
ENGINE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fse_engine/config.mk \
	WORK_HOME=$(ENGINE_WORK) \
	NUM_CORES=$(ENGINE_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

.PHONY: engine-synth engine-floorplan engine-place engine-check engine-early engine-paths engine-picture \
	engine-cts engine-route engine-route-final engine-final engine-signoff engine-clock engine-routed-picture

engine-synth:
	$(ENGINE_ORFS) synth

engine-floorplan:
	$(ENGINE_ORFS) floorplan

engine-place:
	$(ENGINE_ORFS) place

engine-cts: engine-place
	$(ENGINE_ORFS) cts

engine-route: engine-cts
	$(ENGINE_ORFS) route

engine-route-final: engine-route
	$(ENGINE_ORFS) finish

# timing ECO by cell swaps on the routed database, the flow's last stage
ENGINE_ROUTED := $(ENGINE_WORK)/results/asap7/fse_engine/base
ENGINE_ECO := $(ENGINE_WORK)/results/asap7/fse_engine/eco

engine-final: engine-route-final
	mkdir -p $(ENGINE_ECO)
	cp $(addprefix $(ENGINE_ROUTED)/,6_final.odb 6_final.sdc 6_final.spef 5_route.sdc) $(ENGINE_ECO)/
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# floorplan and scan targets, then constraints, placement and supplies
engine-check: engine-place
	CHECK_ODB=$(ENGINE_RESULTS)/3_place.odb CHECK_CONFIG=flow/fse_engine/config.mk \
		openroad -no_init -exit flow/scripts/check_floorplan.tcl
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_SDC=$(CURDIR)/constraints/fse_engine.sdc

engine-early: engine-place
	$(SIGNOFF) run signoff/fse_engine.toml --early $(ENGINE_RESULTS)/3_place.odb --out build/signoff_early_engine

early: engine-early

# worst placed path of each stage that sets the clock, and the placement picture
engine-paths: engine-place
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fse_engine/report_stages.tcl RUN_LOG_NAME_STEM=report_stages

engine-picture: engine-place
	PICTURE_ODB=$(ENGINE_RESULTS)/3_place.odb PICTURE_PNG=runs/fse_engine_placed.png \
		openroad -no_init -exit flow/fse_engine/picture.tcl

# clock arrival by kind of sink and corner, from the extracted final layout
engine-clock: $(ENGINE_ECO)/6_final.odb
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/fse_engine/report_clock.tcl RUN_LOG_NAME_STEM=report_clock \
		REPORT_STAGE=6_final REPORT_SDC=$(CURDIR)/constraints/fse_engine.sdc

engine-routed-picture: $(ENGINE_ECO)/6_final.odb
	PICTURE_ODB=$(ENGINE_ECO)/6_final.odb PICTURE_PNG=runs/fse_engine_routed.png \
		openroad -no_init -exit flow/fse_engine/picture.tcl

# Whole sign-off of the routed engine. Like the other readers of the final layout, it builds the
# layout only when it is missing: the final steps always run again, and a new engine layout makes
# the top's views stale, which restarts the top from synthesis.
engine-signoff: $(ENGINE_ECO)/6_final.odb
	$(SIGNOFF) run signoff/fse_engine.toml --record --out build/signoff/fse_engine
