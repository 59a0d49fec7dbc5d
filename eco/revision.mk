# REVISION LAYOUT
# Release 1.2 is built on the base's final database (release 1.1's layout,
# from the frozen RTL), in a folder of its own. Its synthesized netlist comes
# from the patched copy of the RTL and is only the reference of the
# equivalence check: the layout changes by eco/revision.tcl alone.
R12_DIR ?= build/r12
R12_HASH_DIR := $(R12_DIR)/hashes
R12_LOG_DIR := $(R12_DIR)/logs
R12_JSON := designs/demod_r12.json
R12_VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R12_JSON)))
R12_SYNTH := $(R12_DIR)/1_synth.v
R12_ECO_DB := $(R12_DIR)/9_eco.odb
R12_FINAL_DB := $(R12_DIR)/final.odb
R12_FINAL_GDS := $(R12_DIR)/final.gds
TECH_LEF := $(firstword $(LEF_FILES))

# ECO_ROUTE for the revision. all (the default) routes the block again from
# its guides with every signal wire destroyed. On the base of run 019 the
# whole-block route that keeps finished wires (full) stopped with DRT-1231 on
# new pins in each of three tries (1, 1 and 3 pins), and the route that rips
# up no finished wire (kept) left a marker on run 016's base (run record 018).
# full changed the same 13 layers as all, since it rewires untouched nets up
# to M7.
R12_ROUTE ?= all

.PHONY: r12-synth r12-eco r12-finish r12-gds r12-views signoff-r12
r12-synth: $(R12_SYNTH)
r12-eco: $(R12_ECO_DB)
r12-finish: $(R12_FINAL_DB)
r12-gds: $(R12_FINAL_GDS)

$(R12_HASH_DIR)/synth.sha256: HASHED = flow/config.mk $(R12_JSON) $(R12_VERILOG_FILES)
$(R12_HASH_DIR)/synth.sha256: SETTINGS = $(DONT_USE_CELLS)
$(R12_HASH_DIR)/synth.sha256: $(ECO_SOURCES_DIR)/.applied
$(R12_HASH_DIR)/eco.sha256: HASHED = eco/revision.tcl eco/destroy_first.txt flow/libraries.tcl flow/routing.tcl flow/eco_route.sh \
  flow/eco_full_route.tcl flow/eco_pin_nets.tcl $(FINAL_DB)
$(R12_HASH_DIR)/eco.sha256: SETTINGS = $(R12_ROUTE)
$(R12_HASH_DIR)/eco.sha256: $(FINAL_DB)
$(R12_HASH_DIR)/finish.sha256: HASHED = flow/finish.tcl flow/routing.tcl flow/libraries.tcl $(R12_ECO_DB)
$(R12_HASH_DIR)/finish.sha256: SETTINGS =
$(R12_HASH_DIR)/finish.sha256: $(R12_ECO_DB)
$(R12_HASH_DIR)/gds.sha256: HASHED = $(R12_FINAL_DB) $(KLAYOUT_TECH) $(CELL_GDS)
$(R12_HASH_DIR)/gds.sha256: SETTINGS = $(CELL_GDS)
$(R12_HASH_DIR)/gds.sha256: $(R12_FINAL_DB)

$(R12_HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASHED) | cut -d ' ' -f 1; echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision $* inputs changed"; fi

# SYNTHESIS OF THE REVISED RTL
R12_ORFS_WORK := $(abspath $(R12_DIR))/orfs
R12_ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(R12_ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  VERILOG_FILES='$(R12_VERILOG_FILES)'

$(R12_SYNTH): $(R12_HASH_DIR)/synth.sha256
	@test "$(ECO_RTL)" = revised || { echo "the revision is synthesized from the revised RTL only (ECO_RTL=revised)"; exit 1; }
	@mkdir -p $(R12_LOG_DIR)
	@echo "ORFS synthesis of the revised RTL, log in $(R12_LOG_DIR)/1_synth.log"
	@$(R12_ORFS_MAKE) clean_synth > $(R12_LOG_DIR)/1_synth.log 2>&1
	@$(R12_ORFS_MAKE) synth >> $(R12_LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(R12_LOG_DIR)/1_synth.log; exit 1; }
	cp $(R12_ORFS_WORK)/results/asap7/demod/base/1_2_yosys.v $@

# ECO AND ROUTE
# eco/revision.tcl writes the same hand-over files as the ECO stage, and
# flow/eco_route.sh routes them into $(R12_ECO_DB).
$(R12_ECO_DB): $(R12_HASH_DIR)/eco.sha256
	@mkdir -p $(R12_LOG_DIR) $(R12_DIR)/reports
	rm -f $@
	BUILD_DIR=$(R12_DIR) BASE_DB=$(FINAL_DB) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) eco/revision.tcl \
	  > $(R12_LOG_DIR)/9_revision.log 2>&1 || { tail -20 $(R12_LOG_DIR)/9_revision.log; exit 1; }
	@grep "^revision: " $(R12_LOG_DIR)/9_revision.log
	BUILD_DIR=$(R12_DIR) ECO_ROUTE=$(R12_ROUTE) ECO_DESTROY_FIRST=eco/destroy_first.txt OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) \
	  bash flow/eco_route.sh $(R12_DIR) $(TECH_LEF)
	@test -f $@ || { echo "the ECO route wrote no $@"; exit 1; }

$(R12_FINAL_DB): $(R12_HASH_DIR)/finish.sha256
	BUILD_DIR=$(R12_DIR) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/finish.tcl \
	  > $(R12_LOG_DIR)/10_finish.log 2>&1 || { tail -20 $(R12_LOG_DIR)/10_finish.log; exit 1; }

$(R12_FINAL_GDS): $(R12_HASH_DIR)/gds.sha256
	$(call STREAM_GDS,$(R12_DIR))

r12-views: $(R12_FINAL_DB)
	$(MAKE) views BUILD_DIR=$(R12_DIR) DB=$(R12_FINAL_DB)

# WIRING AGAINST THE BASE
# The nets whose routed wiring differs from the base's, layer by layer, split
# into the nets that the change touched and the others that the route moved.
.PHONY: wire-diff
wire-diff:
	python3 scripts/wire_diff.py $(BUILD_DIR)/final.def $(R12_DIR)/final.def $(R12_DIR)/9_eco_nets.txt \
	  $(R12_DIR)/9_eco_destroy.txt > $(R12_DIR)/reports/wire_diff.txt
	cat $(R12_DIR)/reports/wire_diff.txt
