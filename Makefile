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

# what ci runs
ci: test-model cases-check bench engine-place engine-check top-place scan-sim early xcheck

# Both levels to GDS, each level's whole sign-off, then the project's own checks. Every step runs,
# and the target fails if any of them failed.
signoff:
	$(MAKE) engine-final
	$(MAKE) top-final TOP_ENGINE_STAGE=6_final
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

# hand-off views of both levels
VIEWS := build/views
views:
	$(MAKE) engine-final
	$(MAKE) top-final TOP_ENGINE_STAGE=6_final
	mkdir -p $(VIEWS)/fse_engine $(VIEWS)/fse_top
	for file in gds v spef sdc; do \
		cp $(ENGINE_ECO)/6_final.$$file $(VIEWS)/fse_engine/fse_engine.$$file; \
		cp $(TOP_ECO)/6_final.$$file $(VIEWS)/fse_top/fse_top.$$file; \
	done
	cp $(TOP_VIEWS)/fse_engine.lef $(TOP_VIEWS)/fse_engine_*.lib $(VIEWS)/fse_engine/
	cp constraints/fse_engine*.sdc $(VIEWS)/fse_engine/
	cp constraints/fse_top*.sdc $(VIEWS)/fse_top/

clean:
	rm -rf build/*
