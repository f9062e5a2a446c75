CHECKS := $(CURDIR)/build/checks
ifeq ($(strip $(CHECKS)),)
$(error CHECKS names no folder)
endif
PYTHON ?= python3
CHECKS_THREADS ?= 3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PYTHONDONTWRITEBYTECODE := 1
CHECKS_ENGINE_RESULTS ?= $(CURDIR)/build/fse_engine/results/asap7/fse_engine/base
CHECKS_ENGINE_ECO ?= $(CURDIR)/build/fse_engine/results/asap7/fse_engine/eco
CHECKS_TOP_RESULTS ?= $(CURDIR)/build/fse_top/results/asap7/fse_top/base
CHECKS_TOP_ECO ?= $(CURDIR)/build/fse_top/results/asap7/fse_top/eco

# the level's most advanced layout, its timing ECO first
latest_layout = $(firstword $(wildcard $(if $(2),$(2)/6_final.odb) \
	$(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

.PHONY: xcheck scan-sim flat-timing flat-sessions area-checks clock-slew ir-cells

# four-state run after reset, on the RTL and on the synthesized netlists
XCHECK_RTL ?= rtl
XCHECK_ENGINE_NETLIST ?= $(CHECKS_ENGINE_RESULTS)/1_2_yosys.v
XCHECK_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/1_2_yosys.v

xcheck:
	$(PYTHON) scripts/xcheck.py --work $(CHECKS)/xcheck --rtl $(XCHECK_RTL) \
		--engine-netlist "$(XCHECK_ENGINE_NETLIST)" --top-netlist "$(XCHECK_TOP_NETLIST)"

# scan shift through every chain, the engines' netlist inside the top's
SCAN_ENGINE_ODB ?= $(call latest_layout,$(CHECKS_ENGINE_RESULTS),$(CHECKS_ENGINE_ECO))
SCAN_TOP_ODB ?= $(call latest_layout,$(CHECKS_TOP_RESULTS),$(CHECKS_TOP_ECO))

SCAN_PLUSARGS ?=

scan-sim:
	$(PYTHON) scripts/scan_sim.py --work $(CHECKS)/scan --engine-odb "$(SCAN_ENGINE_ODB)" --top-odb "$(SCAN_TOP_ODB)" \
		$(foreach plusarg,$(SCAN_PLUSARGS),--plusarg=$(plusarg))

# flat timing of the top with four engines, one corner and mode a session
FLAT := $(CHECKS)/flat
FLAT_PARASITICS ?= extracted
FLAT_ENGINE_SIGNOFF ?= $(CURDIR)/build/signoff/fse_engine
FLAT_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/fse_top
FLAT_ENGINE_ODB ?= $(call latest_layout,$(CHECKS_ENGINE_RESULTS),$(CHECKS_ENGINE_ECO))
FLAT_TOP_ODB ?= $(call latest_layout,$(CHECKS_TOP_RESULTS),$(CHECKS_TOP_ECO))
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner):$(mode):$(FLAT)/$(corner)_$(mode).tsv))

# With FLAT_PARASITICS=estimated, as before routing, each level's netlist is written from its layout with
# placement parasitics, and the report marks its figures as estimates.
flat-sessions:
	rm -rf $(CHECKS)/flat && mkdir -p $(FLAT)
ifeq ($(FLAT_PARASITICS),estimated)
	@for level in engine top; do \
		odb=$(FLAT_ENGINE_ODB); [ $$level = top ] && odb=$(FLAT_TOP_ODB); \
		echo "flat-timing: fse_$$level from $$odb, placement parasitics"; \
		NETLIST_ODB=$$odb NETLIST_OUT=$(FLAT)/fse_$$level.v NETLIST_SPEF=$(FLAT)/fse_$$level.spef \
		NETLIST_CORNER=SS NETLIST_LIBERTY_DIR=$(FLAT)/liberty \
		openroad -threads $(CHECKS_THREADS) -no_init -exit scripts/write_netlist.tcl > $(FLAT)/fse_$$level.log 2>&1 \
		|| { echo "flat-timing: FAIL writing fse_$$level from '$$odb', see $(FLAT)/fse_$$level.log"; exit 1; }; \
	done
endif
	@for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			echo "flat-timing: $$corner $$mode"; \
			if [ "$(FLAT_PARASITICS)" = estimated ]; then \
				engine_netlist=$(FLAT)/fse_engine.v; engine_spef=$(FLAT)/fse_engine.spef; \
				top_netlist=$(FLAT)/fse_top.v; top_spef=$(FLAT)/fse_top.spef; \
			else \
				engine_netlist=$(FLAT_ENGINE_SIGNOFF)/layout/final.v; engine_spef=$(FLAT_ENGINE_SIGNOFF)/parasitics/$$corner.spef; \
				top_netlist=$(FLAT_TOP_SIGNOFF)/layout/final.v; top_spef=$(FLAT_TOP_SIGNOFF)/parasitics/$$corner.spef; \
			fi; \
			FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/fse_top_$$mode.sdc \
			FLAT_ENGINE_NETLIST=$$engine_netlist FLAT_ENGINE_SPEF=$$engine_spef \
			FLAT_TOP_NETLIST=$$top_netlist FLAT_TOP_SPEF=$$top_spef \
			FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_LIBERTY_DIR=$(FLAT)/liberty FLAT_OUT=$(FLAT)/$${corner}_$$mode.tsv \
			sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/$${corner}_$$mode.log 2>&1 \
			|| { grep -m3 -i error $(FLAT)/$${corner}_$$mode.log; echo "flat-timing: FAIL $$corner $$mode, see $(FLAT)/$${corner}_$$mode.log"; exit 1; }; \
		done; \
	done

flat-timing: flat-sessions
	$(PYTHON) scripts/flat_report.py --csv $(FLAT)/clock_budget.csv $(FLAT_SESSIONS)

# hold buffers, flavours and utilization of one level's layout
LEVEL ?=
AREA_RESULTS = $(if $(filter engine,$(LEVEL)),$(CHECKS_ENGINE_RESULTS),$(CHECKS_TOP_RESULTS))
AREA_ODB ?= $(if $(filter engine,$(LEVEL)),$(CHECKS_ENGINE_ECO),$(CHECKS_TOP_ECO))/6_final.odb
AREA_SYNTH_ODB ?= $(AREA_RESULTS)/1_synth.odb

area-checks:
	@case "$(LEVEL)" in engine|top) ;; *) echo "area-checks: FAIL give LEVEL=engine or LEVEL=top"; exit 1;; esac
	@mkdir -p $(CHECKS)
	@AREA_LEVEL=$(LEVEL) AREA_ODB=$(AREA_ODB) AREA_SYNTH_ODB=$(AREA_SYNTH_ODB) \
		openroad -no_init -exit scripts/area_checks.tcl > $(CHECKS)/area_$(LEVEL).log 2>&1; \
		status=$$?; sed -n '/^check /,$$p;/^Error/p' $(CHECKS)/area_$(LEVEL).log; exit $$status

# clock-path slew, where an SDC limits it
CLOCK_SLEW_SDC ?= $(wildcard constraints/*.sdc)
CLOCK_SLEW_LIMITED := $(shell grep -l -e '-clock_path' $(CLOCK_SLEW_SDC) /dev/null 2>/dev/null)

clock-slew: $(if $(CLOCK_SLEW_LIMITED),flat-sessions)
	$(PYTHON) scripts/clock_slew.py --sdc $(CLOCK_SLEW_SDC) $(if $(CLOCK_SLEW_LIMITED),--sessions $(FLAT_SESSIONS))

# Static drop at the top's own cells and banks. signoff's IR analysis draws each engine's whole
# current from one node, tied to the middle of every M6 supply pin of the engine, so the figure at
# that node is the model's. Those nodes are left out here, and the engine's own run covers its inside.
IR_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/fse_top

ir-cells:
	$(PYTHON) scripts/ir_cells.py --signoff $(IR_TOP_SIGNOFF) --limit 2.0 --exclude u_engine_
