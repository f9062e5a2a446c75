SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci test-model cases cases-check bench early model clean signoff views

all: ci

include flow/fse_engine/engine.mk
include flow/fse_top/top.mk
include model/murphi/models.mk
include scripts/checks.mk

# reference model and generated cases
test-model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# benches on the rtl, with coverage and mutants
bench:
	$(SIGNOFF) run signoff/fse_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine
	$(SIGNOFF) run signoff/fse_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

# What ci runs. The benches and the engine's checks run beside the flows, with their output kept
# in build/ci and printed at the end. ORFS is not safe under make -j, so the jobs are started by the
# shell, and the engine is placed before the top's flow reads it. Two threads for each flow leave
# the rest of CI's four cores to the benches.
CI_FLOW = ENGINE_CORES=2 TOP_CORES=2

ci: test-model cases-check
	@mkdir -p build/ci
	$(MAKE) bench > build/ci/bench.log 2>&1 & bench=$$!; \
	$(MAKE) $(CI_FLOW) engine-place; status=$$?; \
	if [ $$status = 0 ]; then \
		$(MAKE) $(CI_FLOW) engine-check engine-early > build/ci/engine.log 2>&1 & engine=$$!; \
		$(MAKE) $(CI_FLOW) top-check top-early scan-sim xcheck || status=1; \
		wait $$engine || status=1; \
		cat build/ci/engine.log; \
	fi; \
	wait $$bench || status=1; \
	cat build/ci/bench.log; \
	exit $$status

# Both levels to GDS, each level's whole sign-off, then the project's own checks. Every step runs,
# and the target fails if any of them failed. The top is built once the engine is, so it takes
# more threads here; the detailed router gave the same result at 4 and 12.
SIGNOFF_TOP_CORES = TOP_CORES=8 TOP_ECO_CORES=12

signoff:
	$(MAKE) engine-final
	$(MAKE) top-final TOP_ENGINE_STAGE=6_final $(SIGNOFF_TOP_CORES)
	status=0; \
	$(MAKE) engine-signoff || status=1; \
	$(MAKE) top-signoff TOP_ENGINE_STAGE=6_final || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-slew || status=1; \
	$(MAKE) area-checks LEVEL=engine || status=1; \
	$(MAKE) area-checks LEVEL=top || status=1; \
	$(MAKE) ir-cells || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# Hand-off views of both levels, written from the final layouts and their sign-off runs and read
# back as the chip will read them. A final layout is built only when it is missing.
VIEWS ?= build/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_THREADS ?= 1
VIEWS_ENGINE_ECO ?= $(ENGINE_ECO)
VIEWS_TOP_ECO ?= $(TOP_ECO)
VIEWS_ENGINE_SIGNOFF ?= build/signoff/fse_engine
VIEWS_TOP_SIGNOFF ?= build/signoff/fse_top
VIEWS_FLAT ?= $(FLAT)
VIEWS_CORNERS := slow typical fast
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_init -exit
view_code = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# sign-off reports name the layouts by these paths
VIEWS_ENGINE_KEY := $(patsubst $(CURDIR)/%,%,$(ENGINE_ECO))
VIEWS_TOP_KEY := $(patsubst $(CURDIR)/%,%,$(TOP_ECO))

$(TOP_ECO)/6_final.odb:
	$(MAKE) top-final TOP_ENGINE_STAGE=6_final

VIEWS_ENGINE_SPEF := $(foreach code,SS TT FF,$(VIEWS_ENGINE_SIGNOFF)/parasitics/$(code).spef)
VIEWS_TOP_SPEF := $(foreach code,SS TT FF,$(VIEWS_TOP_SIGNOFF)/parasitics/$(code).spef)
VIEWS_FILES = $(foreach level,fse_engine fse_top,$(addprefix $(VIEWS)/$(level)/, \
	NOTE $(level).gds $(level).lef $(level).v $(level)_func.sdc $(level)_shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef))) \
	$(VIEWS)/fse_top/fse_top_clock_arrival.csv \
	$(addprefix $(VIEWS)/flat/,NOTE clock_budget.csv $(foreach session,SS_func SS_shift FF_func FF_shift, \
	$(foreach report,setup hold setup_path hold_path,$(session).tsv.$(report).rpt)))

# sign-off state, and a stop when a sign-off run judged another layout
$(VIEWS)/fse_engine/NOTE: $(VIEWS_ENGINE_SIGNOFF)/report.json $(VIEWS_ENGINE_ECO)/6_final.odb scripts/views_note.py
	mkdir -p $(@D) $(VIEWS_WORK)
	$(PYTHON) scripts/views_note.py --level fse_engine --report $< --out $@ \
		--input $(VIEWS_ENGINE_KEY)/6_final.odb=$(VIEWS_ENGINE_ECO)/6_final.odb \
		--input $(VIEWS_ENGINE_KEY)/6_final.gds=$(VIEWS_ENGINE_ECO)/6_final.gds

$(VIEWS)/fse_top/NOTE: $(VIEWS_TOP_SIGNOFF)/report.json $(VIEWS_TOP_ECO)/6_final.odb scripts/views_note.py
	mkdir -p $(@D) $(VIEWS_WORK)
	$(PYTHON) scripts/views_note.py --level fse_top --report $< --out $@ \
		--input $(VIEWS_TOP_KEY)/6_final.odb=$(VIEWS_TOP_ECO)/6_final.odb \
		--input $(VIEWS_TOP_KEY)/6_final.gds=$(VIEWS_TOP_ECO)/6_final.gds

# layout, netlist and parasitics as built and extracted
$(VIEWS)/fse_engine/fse_engine.gds: $(VIEWS_ENGINE_ECO)/6_final.odb | $(VIEWS)/fse_engine/NOTE
	cp $(VIEWS_ENGINE_ECO)/6_final.gds $@

$(VIEWS)/fse_top/fse_top.gds: $(VIEWS_TOP_ECO)/6_final.odb | $(VIEWS)/fse_top/NOTE
	cp $(VIEWS_TOP_ECO)/6_final.gds $@

$(VIEWS)/fse_engine/fse_engine.v: $(VIEWS_ENGINE_SIGNOFF)/layout/final.v | $(VIEWS)/fse_engine/NOTE
	cp $< $@

$(VIEWS)/fse_top/fse_top.v: $(VIEWS_TOP_SIGNOFF)/layout/final.v | $(VIEWS)/fse_top/NOTE
	cp $< $@

$(VIEWS)/fse_engine/fse_engine_%.spef: $(VIEWS_ENGINE_SPEF) | $(VIEWS)/fse_engine/NOTE
	cp $(VIEWS_ENGINE_SIGNOFF)/parasitics/$(call view_code,$*).spef $@

$(VIEWS)/fse_top/fse_top_%.spef: $(VIEWS_TOP_SPEF) | $(VIEWS)/fse_top/NOTE
	cp $(VIEWS_TOP_SIGNOFF)/parasitics/$(call view_code,$*).spef $@

# Timing models are written without port drivers: write_timing_model counts a port's driving cell
# into each of its arcs, and the clock port's into every arc.
$(VIEWS_WORK)/%_model.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# engine models and abstract, by the script that writes them for the top's flow
$(VIEWS)/fse_engine/fse_engine_%.lib: $(VIEWS_ENGINE_ECO)/6_final.odb $(VIEWS_ENGINE_SPEF) \
		$(VIEWS_WORK)/fse_engine_model.sdc flow/fse_top/engine_view.tcl | $(VIEWS)/fse_engine/NOTE
	ENGINE_ODB=$(VIEWS_ENGINE_ECO)/6_final.odb ENGINE_SPEF=$(VIEWS_ENGINE_SIGNOFF)/parasitics/$(call view_code,$*).spef \
		ENGINE_SDC=$(VIEWS_WORK)/fse_engine_model.sdc VIEW_CORNER=$* VIEW_DIR=$(@D) \
		$(VIEWS_OPENROAD) flow/fse_top/engine_view.tcl > $(VIEWS_WORK)/fse_engine_$*.log 2>&1 \
		|| { rm -f $@; tail -3 $(VIEWS_WORK)/fse_engine_$*.log; exit 1; }

$(VIEWS)/fse_engine/fse_engine.lef: $(VIEWS)/fse_engine/fse_engine_slow.lib
	@test -f $@ || { rm -f $<; echo "views: FAIL $@ was not written with $<"; exit 1; }

# top models, each corner over the engine's model of that corner
$(VIEWS)/fse_top/fse_top_%.lib: $(VIEWS_TOP_ECO)/6_final.odb $(VIEWS_TOP_SPEF) $(VIEWS)/fse_engine/fse_engine_%.lib \
		$(VIEWS_WORK)/fse_top_model.sdc scripts/views_liberty.tcl | $(VIEWS)/fse_top/NOTE
	VIEW_CORNER=$* VIEW_ODB=$(VIEWS_TOP_ECO)/6_final.odb VIEW_SPEF=$(VIEWS_TOP_SIGNOFF)/parasitics/$(call view_code,$*).spef \
		VIEW_SDC=$(VIEWS_WORK)/fse_top_model.sdc VIEW_ENGINE_LIB=$(VIEWS)/fse_engine/fse_engine_$*.lib \
		VIEW_LIBERTY_DIR=$(VIEWS_WORK)/liberty VIEW_LIB=$@ VIEW_ARRIVAL=$(VIEWS_WORK)/fse_top_$*.arrival \
		$(VIEWS_OPENROAD) scripts/views_liberty.tcl > $(VIEWS_WORK)/fse_top_$*.log 2>&1 \
		|| { rm -f $@; tail -3 $(VIEWS_WORK)/fse_top_$*.log; exit 1; }

$(VIEWS)/fse_top/fse_top_clock_arrival.csv: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/fse_top/fse_top_$(corner).lib)
	(echo corner,mean_register_arrival_ps; cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/fse_top_$(corner).arrival)) > $@

$(VIEWS)/fse_top/fse_top.lef: $(VIEWS_TOP_ECO)/6_final.odb scripts/views_lef.tcl | $(VIEWS)/fse_top/NOTE
	VIEW_ODB=$(VIEWS_TOP_ECO)/6_final.odb VIEW_LEF=$@ \
		$(VIEWS_OPENROAD) scripts/views_lef.tcl > $(VIEWS_WORK)/fse_top_lef.log 2>&1 \
		|| { rm -f $@; tail -3 $(VIEWS_WORK)/fse_top_lef.log; exit 1; }

# constraints of each mode as read on the final layout, with the reference register named
$(VIEWS)/fse_engine/fse_engine_%.sdc: constraints/fse_engine_%.sdc constraints/fse_engine.sdc \
		$(VIEWS_ENGINE_ECO)/6_final.odb $(VIEWS_ENGINE_SPEF) scripts/views_sdc.tcl | $(VIEWS)/fse_engine/NOTE
	VIEW_ODB=$(VIEWS_ENGINE_ECO)/6_final.odb VIEW_SDC=$< VIEW_SPEF=$(VIEWS_ENGINE_SIGNOFF)/parasitics/@.spef \
		VIEW_LIBERTY_DIR=$(VIEWS_WORK)/liberty VIEW_OUT=$@ \
		$(VIEWS_OPENROAD) scripts/views_sdc.tcl > $(VIEWS_WORK)/fse_engine_$*_sdc.log 2>&1 \
		|| { rm -f $@; tail -3 $(VIEWS_WORK)/fse_engine_$*_sdc.log; exit 1; }

$(VIEWS)/fse_top/fse_top_%.sdc: constraints/fse_top_%.sdc constraints/fse_top.sdc $(VIEWS_TOP_ECO)/6_final.odb \
		$(VIEWS_TOP_SPEF) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/fse_engine/fse_engine_$(corner).lib) \
		scripts/views_sdc.tcl | $(VIEWS)/fse_top/NOTE
	VIEW_ODB=$(VIEWS_TOP_ECO)/6_final.odb VIEW_SDC=$< VIEW_SPEF=$(VIEWS_TOP_SIGNOFF)/parasitics/@.spef \
		VIEW_ENGINE_LIB=$(VIEWS)/fse_engine/fse_engine_@.lib VIEW_LIBERTY_DIR=$(VIEWS_WORK)/liberty VIEW_OUT=$@ \
		$(VIEWS_OPENROAD) scripts/views_sdc.tcl > $(VIEWS_WORK)/fse_top_$*_sdc.log 2>&1 \
		|| { rm -f $@; tail -3 $(VIEWS_WORK)/fse_top_$*_sdc.log; exit 1; }

# flat timing reports, which must be newer than both layouts
$(VIEWS)/flat/%: $(VIEWS_FLAT)/% $(VIEWS_ENGINE_ECO)/6_final.odb $(VIEWS_TOP_ECO)/6_final.odb
	@mkdir -p $(@D)
	@for layout in $(VIEWS_ENGINE_ECO)/6_final.odb $(VIEWS_TOP_ECO)/6_final.odb; do \
		[ $< -nt $$layout ] || { echo "views: FAIL $< is older than $$layout, run make flat-timing"; exit 1; }; \
	done
	cp $< $@

$(VIEWS)/flat/NOTE: $(VIEWS)/fse_engine/NOTE $(VIEWS)/fse_top/NOTE
	mkdir -p $(@D)
	(echo "The flat reports time fse_top with its four fse_engine instances, on these layouts."; \
		echo; cat $^) > $@

# abstracts against their layouts, and the pin tables of the integration notes against the abstracts
VIEWS_LEF_CHECK = $(PYTHON) scripts/views_check_lef.py --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_LEVELS = --level fse_engine $(VIEWS)/fse_engine/fse_engine.lef $(VIEWS_ENGINE_ECO)/6_final.def \
	--level fse_top $(VIEWS)/fse_top/fse_top.lef $(VIEWS_TOP_ECO)/6_final.def

$(VIEWS_WORK)/lef_check.log: $(VIEWS)/fse_engine/fse_engine.lef $(VIEWS)/fse_top/fse_top.lef \
		$(VIEWS_ENGINE_ECO)/6_final.def $(VIEWS_TOP_ECO)/6_final.def scripts/views_check_lef.py
	{ $(VIEWS_LEF_CHECK) --lef $(VIEWS)/fse_engine/fse_engine.lef --def $(VIEWS_ENGINE_ECO)/6_final.def \
		--macro fse_engine --shape rectangle --supply-layers M6 && \
	$(VIEWS_LEF_CHECK) --lef $(VIEWS)/fse_top/fse_top.lef --def $(VIEWS_TOP_ECO)/6_final.def \
		--macro fse_top --shape L --supply-layers M8 M9; } > $@.tmp \
		|| { grep -v PASS $@.tmp; exit 1; }
	grep '^views_check_lef' $@.tmp
	mv $@.tmp $@

$(VIEWS_WORK)/pins.log: $(VIEWS_WORK)/lef_check.log doc/integration.rst scripts/views_pins.py
	$(PYTHON) scripts/views_pins.py --check --doc doc/integration.rst $(VIEWS_LEVELS) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# The integrator's read test: the top by its netlist over the engine's abstract and models in both
# modes, and the top's own models in a parent at every corner.
VIEWS_READS := netlist:slow:func netlist:slow:shift netlist:fast:func netlist:fast:shift \
	block:slow: block:typical: block:fast:

$(VIEWS_WORK)/read.log: $(VIEWS_FILES) scripts/read_views.tcl
	@rm -f $@
	@for session in $(VIEWS_READS); do \
		IFS=: read case corner mode <<< "$$session"; \
		log=$(VIEWS_WORK)/read_$${case}_$${corner}$${mode:+_$$mode}.log; \
		READ_VIEWS=$(VIEWS) READ_CASE=$$case READ_CORNER=$$corner READ_MODE=$$mode READ_WORK=$(VIEWS_WORK) \
			READ_LIBERTY_DIR=$(VIEWS_WORK)/liberty $(VIEWS_OPENROAD) scripts/read_views.tcl > $$log 2>&1 \
			|| { grep -m5 -E 'Error|read_views' $$log >&2; echo "views: FAIL read test $$session, see $$log" >&2; exit 1; }; \
		grep -h '^read_views: PASS' $$log; \
	done > $@.tmp
	@cat $@.tmp
	@mv $@.tmp $@

views: $(VIEWS_FILES) $(VIEWS_WORK)/lef_check.log $(VIEWS_WORK)/pins.log $(VIEWS_WORK)/read.log

clean:
	rm -rf build/*
