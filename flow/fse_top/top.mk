TOP_WORK := $(CURDIR)/build/fse_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/fse_top/base
TOP_VIEWS := $(TOP_WORK)/engine
TOP_CORES ?= 4

# the engine as the top sees it: an abstract of its placed database
TOP_ENGINE_RESULTS ?= $(CURDIR)/build/fse_engine/results/asap7/fse_engine/base
TOP_ENGINE_ODB ?= $(TOP_ENGINE_RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so the flow gets it here. DFFHQx4 has no scan twin.
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fse_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: top-views top-synth top-floorplan top-place top-report top-picture top-early

$(TOP_ENGINE_ODB):
	$(MAKE) engine-place

$(TOP_VIEWS)/fse_engine.sdc: constraints/fse_engine.sdc
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/fse_engine_%.lib: $(TOP_ENGINE_ODB) $(TOP_VIEWS)/fse_engine.sdc flow/fse_top/engine_view.tcl
	ENGINE_ODB=$(TOP_ENGINE_ODB) ENGINE_SDC=$(TOP_VIEWS)/fse_engine.sdc VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) \
		openroad -no_init -exit flow/fse_top/engine_view.tcl > $(TOP_VIEWS)/fse_engine_$*.log 2>&1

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

top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fse_top/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

top-picture: top-place
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(TOP_WORK)/placed.png \
		openroad -no_init -exit flow/fse_top/picture.tcl

top-early: top-synth
	$(SIGNOFF) run signoff/fse_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff_early_top

early: top-early
