SHELL := /bin/bash
NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci cases model-test bench function signoff-early signoff clean

all: place

include flow/flow.mk

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run signoff/demod.toml --only lock,design,bench --out build/signoff_bench

function:
	$(SIGNOFF) run signoff/demod.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

signoff-early: $(GPLACE_DB)
	$(SIGNOFF) run signoff/demod.toml --early $(GPLACE_DB) --out build/signoff_early

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
