TOP_WORK := $(CURDIR)/build/fse_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/fse_top/base
TOP_VIEWS := $(TOP_WORK)/engine
TOP_CORES ?= 4
# the ECO's detailed route passes over the whole die, and by then the engine is built
TOP_ECO_CORES ?= 8

# The engine as the top sees it: an abstract of its placed database through placement, which is
# what ci builds, and of its routed one with its extracted parasitics from the clock tree on.
TOP_ENGINE_STAGE ?= 3_place
TOP_ENGINE_VARIANT = $(if $(filter 6_final,$(TOP_ENGINE_STAGE)),eco,base)
TOP_ENGINE_RESULTS ?= $(CURDIR)/build/fse_engine/results/asap7/fse_engine/$(TOP_ENGINE_VARIANT)
TOP_ENGINE_ODB ?= $(TOP_ENGINE_RESULTS)/$(TOP_ENGINE_STAGE).odb
TOP_ENGINE_SPEF = $(if $(filter 6_final,$(TOP_ENGINE_STAGE)),ENGINE_SPEF=$(TOP_ENGINE_RESULTS)/6_final.spef)

# The platform overwrites DONT_USE_CELLS, so the flow gets it here. DFFHQx4 has no scan twin.
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fse_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: top-views top-synth top-floorplan top-place top-report top-picture top-early \
	top-cts top-route top-final top-final-report top-routed-picture top-signoff

$(CURDIR)/build/fse_engine/results/asap7/fse_engine/base/3_place.odb:
	$(MAKE) engine-place

$(CURDIR)/build/fse_engine/results/asap7/fse_engine/eco/6_final.odb:
	$(MAKE) engine-final

$(TOP_VIEWS)/fse_engine.sdc: constraints/fse_engine.sdc
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/fse_engine_%.lib: $(TOP_ENGINE_ODB) $(TOP_VIEWS)/fse_engine.sdc flow/fse_top/engine_view.tcl flow/fse_top/view_tables.tcl
	ENGINE_ODB=$(TOP_ENGINE_ODB) $(TOP_ENGINE_SPEF) ENGINE_SDC=$(TOP_VIEWS)/fse_engine.sdc VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) \
		VIEW_OPEN_LAYERS=M6 openroad -no_init -exit flow/fse_top/engine_view.tcl > $(TOP_VIEWS)/fse_engine_$*.log 2>&1

$(TOP_VIEWS)/fse_engine.lef: $(TOP_VIEWS)/fse_engine_slow.lib

$(TOP_WORK)/outline.mk: $(TOP_VIEWS)/fse_engine.lef flow/fse_top/outline.tcl
	tclsh flow/fse_top/outline.tcl $< $@

TOP_VIEW_FILES = $(foreach corner,slow typical fast,$(TOP_VIEWS)/fse_engine_$(corner).lib) $(TOP_WORK)/outline.mk

# The flow does not follow the views, so new ones restart the top from synthesis.
$(TOP_WORK)/views.stamp: $(TOP_VIEW_FILES)
	$(TOP_ORFS) clean_all
	touch $@

top-views: $(TOP_WORK)/views.stamp

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-views
	$(TOP_ORFS) floorplan

top-place: top-views
	$(TOP_ORFS) place

# floorplan and scan targets of the placed top
.PHONY: top-check
top-check: top-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG="flow/fse_top/config.mk $(TOP_WORK)/outline.mk" \
		CHECK_LIMITS=signoff/fse_top.limits.toml openroad -no_init -exit flow/scripts/check_top_floorplan.tcl

top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fse_top/report_interfaces.tcl RUN_LOG_NAME_STEM=report_placed

top-picture: top-place
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(TOP_WORK)/placed.png \
		openroad -no_init -exit flow/fse_top/picture.tcl

top-early: top-synth
	$(SIGNOFF) run signoff/fse_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff_early_top

early: top-early

# From the clock tree on, the top needs the routed engine: make top-final TOP_ENGINE_STAGE=6_final
top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

# final report of the routed top, then the timing ECO: cell swaps, then clock pads and hold buffers
# in two rounds, each extracted. The second round repairs hold to 10 ps, since a net that the ECO
# splits keeps its old extracted wire, and its timing was 7 ps off after routing (fse_top 12).
TOP_ECO := $(TOP_WORK)/results/asap7/fse_top/eco

top-final: top-route
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(TOP_ECO)
	cp $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef 5_route.sdc) $(TOP_ECO)/
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_SWAP_OUTPUT=6_0_swap
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/fse_top/eco_balance.tcl RUN_LOG_NAME_STEM=6_0_balance \
		ECO_INPUT=6_0_swap ECO_ROUTE_DRC=$(TOP_WORK)/reports/asap7/fse_top/base/5_route_drc.rpt \
		NUM_CORES=$(TOP_ECO_CORES)
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/fse_top/eco_balance.tcl RUN_LOG_NAME_STEM=6_0_balance_again \
		ECO_INPUT=6_final ECO_HOLD_MARGIN=10 ECO_ROUTE_DRC=$(TOP_WORK)/reports/asap7/fse_top/eco/6_0_eco_drc.rpt \
		ECO_LAST_ROUND=1 NUM_CORES=$(TOP_ECO_CORES)
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

top-final-report: $(TOP_ECO)/6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/fse_top/report_interfaces.tcl RUN_LOG_NAME_STEM=report_final \
		REPORT_STAGE=6_final

top-routed-picture: $(TOP_ECO)/6_final.odb
	PICTURE_ODB=$(TOP_ECO)/6_final.odb PICTURE_PNG=runs/fse_top_routed.png \
		openroad -no_init -exit flow/fse_top/picture.tcl

top-signoff: $(TOP_ECO)/6_final.odb
	$(SIGNOFF) run signoff/fse_top.toml --record --out build/signoff/fse_top
