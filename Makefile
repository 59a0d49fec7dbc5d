SHELL := /bin/bash
NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci cases model-test bench function signoff-early signoff pictures clean spare-report

all: place

include flow/flow.mk

# The checks and views read the final database unless told otherwise.
DB ?= $(FINAL_DB)
include flow/views.mk
include scripts/layout_checks.mk
include scripts/sim_checks.mk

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

# SIGN-OFF
# The sign-off command on every check in both modes, then our own checks.
signoff: $(FINAL_GDS)
	$(MAKE) views
	NUM_CORES=$(NUM_CORES) BUILD_DIR=$(BUILD_DIR) bash scripts/signoff.sh

# PICTURES
# The committed pictures in doc/ are written here: the routed layout from the
# final database and the placement coloured by unit from the database after
# detailed placement, each then reduced by ImageMagick.
pictures: $(FINAL_DB) $(DPLACE_DB)
	PICTURE_DB=$(FINAL_DB) PICTURE_PNG=$(BUILD_DIR)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init scripts/routed_picture.tcl > $(BUILD_DIR)/logs/picture_routed.log 2>&1
	convert $(BUILD_DIR)/routed_full.png -resize 900x -colors 64 doc/routed.png
	PICTURE_DB=$(DPLACE_DB) PICTURE_PNG=$(BUILD_DIR)/units_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init scripts/unit_picture.tcl > $(BUILD_DIR)/logs/picture_units.log 2>&1
	convert $(BUILD_DIR)/units_full.png -resize 900x -colors 64 doc/placement_units.png

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# SPARE CELLS
# The cluster table of the integration note (Spare cells).
spare-report:
	@CHECKED_DB=$(DB) $(OPENROAD) -exit -no_init -threads 1 scripts/spare_report.tcl | sed -n '/^\.\. list-table/,$$p'
