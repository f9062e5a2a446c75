SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci test-model cases cases-check bench early model clean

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

# benches on the rtl, with mutants
bench:
	$(SIGNOFF) run signoff/fse_engine.toml --only lock,design,bench,mutants --out build/signoff/ci_engine
	$(SIGNOFF) run signoff/fse_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top

# what ci runs
ci: test-model cases-check bench engine-place engine-check top-place scan-sim early xcheck

clean:
	rm -rf build/*
