NUM_CORES ?= 4
# ECO=1 (the default) repairs what the extracted timing of the routed
# database misses and reroutes the nets that the repair touched (ECO_ROUTE
# below). ECO=0 keeps to the threshold-voltage swaps, which change no wire.
ECO ?= 1
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/demod
PLACE_TIMING_DRIVEN ?= 1

# OUTLINE
# Frozen with the RTL: the width that 46% starting utilization gave the frozen
# netlist (run 005). floorplan.tcl derives the height and the core from it.
DIE_WIDTH ?= 229.608
OPENROAD ?= openroad
PYTHON_EXE ?= python3

include flow/config.mk

ECO_HOLD_MARGIN ?= 0
ECO_ROUTE_NOOP ?= 0
# ECO_ROUTE=full (the default) routes the whole database once, every net
# ordinary (flow/eco_full_route.tcl): in run 015 it routed a 341-buffer hold
# repair to 0 markers and the sign-off command passed. ECO_ROUTE=kept stops
# after the router's first three passes, which rip up no wired net, so every
# untouched wire stays (run record 018).
ECO_ROUTE ?= full
export ECO ECO_HOLD_MARGIN ECO_ROUTE_NOOP ECO_ROUTE NUM_CORES PLATFORM_DIR DONT_USE_CELLS PLACE_TIMING_DRIVEN BUILD_DIR DIE_WIDTH
export SDC_FUNC := $(abspath flow/demod_func.sdc)
HASH_DIR := $(BUILD_DIR)/hashes
LOG_DIR := $(BUILD_DIR)/logs
ORFS_WORK := $(abspath $(BUILD_DIR))/orfs

# LIBRARIES
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS)
export SLOW_LIB_FILES := $(foreach vt,LVT SLVT RVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(SRAM_LIBS)
export FAST_LIB_FILES := $(subst _SS_nldm_,_FF_nldm_,$(filter-out $(SRAM_LIBS),$(SLOW_LIB_FILES))) $(SRAM_LIBS)

# STAGES
SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
FLOORPLAN_DB := $(BUILD_DIR)/2_floorplan.odb
SCAN_DB := $(BUILD_DIR)/2_scan.odb
PDN_DB := $(BUILD_DIR)/3_pdn.odb
GPLACE_DB := $(BUILD_DIR)/4_gplace.odb
STITCHED_DB := $(BUILD_DIR)/4_scan.odb
DPLACE_DB := $(BUILD_DIR)/5_dplace.odb
CTS_DB := $(BUILD_DIR)/6_cts.odb
GRT_DB := $(BUILD_DIR)/7_grt.odb
ROUTE_DB := $(BUILD_DIR)/8_route.odb
ECO_DB := $(BUILD_DIR)/9_eco.odb
FINAL_DB := $(BUILD_DIR)/final.odb
FINAL_GDS := $(BUILD_DIR)/final.gds

.PHONY: synth floorplan scan_swap pdn place scan_stitch detail_place cts global_route detail_route finish gds check_floorplan check_scan FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan_swap: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(GPLACE_DB)
scan_stitch: $(STITCHED_DB)
detail_place: $(DPLACE_DB)
cts: $(CTS_DB)
global_route: $(GRT_DB)
detail_route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)

.DELETE_ON_ERROR:

# STAGE INPUTS
# A stage reruns when the content of one of its inputs, or a setting that
# steers it, changes. Its hash file is rewritten only then, and the stage's
# output depends on that file rather than on the inputs' dates.
# Every hash target sets both variables, because a target-specific value is
# otherwise inherited from the stage that asked for it. Only the contents are
# hashed, not the paths, so a copied build folder is still up to date.
$(HASH_DIR)/synth.sha256: HASHED = flow/config.mk $(VERILOG_FILES)
$(HASH_DIR)/synth.sha256: SETTINGS = $(patsubst $(PROJECT_ROOT)/%,%,$(VERILOG_FILES)) $(DONT_USE_CELLS)
$(HASH_DIR)/floorplan.sha256: HASHED = flow/floorplan.tcl flow/libraries.tcl $(SYNTH_NETLIST)
$(HASH_DIR)/floorplan.sha256: SETTINGS = $(DIE_WIDTH) $(LEF_FILES) $(SLOW_LIB_FILES)
$(HASH_DIR)/floorplan.sha256: $(SYNTH_NETLIST)
$(HASH_DIR)/scan_swap.sha256: HASHED = flow/scan_swap.tcl $(FLOORPLAN_DB)
$(HASH_DIR)/scan_swap.sha256: SETTINGS =
$(HASH_DIR)/scan_swap.sha256: $(FLOORPLAN_DB)
$(HASH_DIR)/pdn.sha256: HASHED = flow/pdn.tcl $(SCAN_DB)
$(HASH_DIR)/pdn.sha256: SETTINGS =
$(HASH_DIR)/pdn.sha256: $(SCAN_DB)
$(HASH_DIR)/place.sha256: HASHED = flow/place.tcl flow/libraries.tcl flow/reports.tcl $(SDC_FUNC) $(PDN_DB)
$(HASH_DIR)/place.sha256: SETTINGS = $(SLOW_LIB_FILES) $(PLACE_TIMING_DRIVEN)
$(HASH_DIR)/place.sha256: $(PDN_DB)
$(HASH_DIR)/scan_stitch.sha256: HASHED = flow/scan_stitch.tcl $(GPLACE_DB)
$(HASH_DIR)/scan_stitch.sha256: SETTINGS =
$(HASH_DIR)/scan_stitch.sha256: $(GPLACE_DB)
$(HASH_DIR)/detail_place.sha256: HASHED = flow/detail_place.tcl flow/spares.tcl flow/libraries.tcl flow/reports.tcl $(SDC_FUNC) $(STITCHED_DB)
$(HASH_DIR)/detail_place.sha256: SETTINGS = $(SLOW_LIB_FILES)
$(HASH_DIR)/detail_place.sha256: $(STITCHED_DB)
$(HASH_DIR)/cts.sha256: HASHED = flow/cts.tcl flow/libraries.tcl flow/reports.tcl $(SDC_FUNC) $(DPLACE_DB)
$(HASH_DIR)/cts.sha256: SETTINGS = $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
$(HASH_DIR)/cts.sha256: $(DPLACE_DB)
$(HASH_DIR)/global_route.sha256: HASHED = flow/global_route.tcl flow/decap.tcl flow/libraries.tcl flow/reports.tcl $(SDC_FUNC) $(CTS_DB)
$(HASH_DIR)/global_route.sha256: SETTINGS = $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
$(HASH_DIR)/global_route.sha256: $(CTS_DB)
$(HASH_DIR)/detail_route.sha256: HASHED = flow/detail_route.tcl flow/libraries.tcl flow/routing.tcl $(GRT_DB)
$(HASH_DIR)/detail_route.sha256: SETTINGS =
$(HASH_DIR)/detail_route.sha256: $(GRT_DB)
$(HASH_DIR)/eco.sha256: HASHED = flow/eco.tcl flow/eco_extract.tcl flow/eco_route.sh flow/eco_full_route.tcl flow/eco_pin_nets.tcl \
  flow/routing.tcl flow/libraries.tcl $(SDC_FUNC) $(ROUTE_DB)
$(HASH_DIR)/eco.sha256: SETTINGS = $(ECO) $(ECO_HOLD_MARGIN) $(ECO_ROUTE_NOOP) $(ECO_ROUTE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
$(HASH_DIR)/eco.sha256: $(ROUTE_DB)
$(HASH_DIR)/finish.sha256: HASHED = flow/finish.tcl flow/routing.tcl flow/libraries.tcl $(ECO_DB)
$(HASH_DIR)/finish.sha256: SETTINGS =
$(HASH_DIR)/finish.sha256: $(ECO_DB)
$(HASH_DIR)/gds.sha256: HASHED = $(FINAL_DB) $(KLAYOUT_TECH) $(CELL_GDS)
$(HASH_DIR)/gds.sha256: SETTINGS = $(CELL_GDS)
$(HASH_DIR)/gds.sha256: $(FINAL_DB)

$(HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASHED) | cut -d ' ' -f 1; echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# SYNTHESIS
# ORFS's own dates are not trusted here: its synthesis is cleaned and rerun
# whenever the hash changes.
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  VERILOG_FILES='$(abspath $(VERILOG_FILES))'

$(SYNTH_NETLIST): $(HASH_DIR)/synth.sha256
	@mkdir -p $(LOG_DIR)
	@echo "ORFS synthesis, log in $(LOG_DIR)/1_synth.log"
	@$(ORFS_MAKE) clean_synth > $(LOG_DIR)/1_synth.log 2>&1
	@$(ORFS_MAKE) synth >> $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	cp $(ORFS_WORK)/results/asap7/demod/base/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/demod/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt

# OWN STAGES
RUN_STAGE = $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 \
  || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }

$(FLOORPLAN_DB): $(HASH_DIR)/floorplan.sha256
	@mkdir -p $(LOG_DIR)
	$(call RUN_STAGE,2_floorplan,floorplan)

$(SCAN_DB): $(HASH_DIR)/scan_swap.sha256
	$(call RUN_STAGE,2_scan,scan_swap)

$(PDN_DB): $(HASH_DIR)/pdn.sha256
	$(call RUN_STAGE,3_pdn,pdn)

# A constraint that matches nothing is only a warning in OpenSTA, so the
# placement log is searched for it.
$(GPLACE_DB): $(HASH_DIR)/place.sha256
	$(call RUN_STAGE,4_gplace,place)
	@if grep -E 'WARNING STA-[0-9]+\].* not found' $(LOG_DIR)/4_gplace.log; then \
	  echo "constraints match nothing; see $(LOG_DIR)/4_gplace.log"; rm -f $@; exit 1; fi

$(STITCHED_DB): $(HASH_DIR)/scan_stitch.sha256
	$(call RUN_STAGE,4_scan,scan_stitch)

$(DPLACE_DB): $(HASH_DIR)/detail_place.sha256
	$(call RUN_STAGE,5_dplace,detail_place)

$(CTS_DB): $(HASH_DIR)/cts.sha256
	$(call RUN_STAGE,6_cts,cts)

$(GRT_DB): $(HASH_DIR)/global_route.sha256
	@mkdir -p $(BUILD_DIR)/reports
	$(call RUN_STAGE,7_grt,global_route)

$(ROUTE_DB): $(HASH_DIR)/detail_route.sha256
	$(call RUN_STAGE,8_route,detail_route)

# The ECO stage extracts the routed block in a session of its own, then
# repairs what the extracted timing misses. Where the repair touched nets,
# flow/eco_route.sh routes them by one detailed route of the whole database.
$(ECO_DB): $(HASH_DIR)/eco.sha256
	@mkdir -p $(BUILD_DIR)/reports
	$(call RUN_STAGE,9_extract,eco_extract)
	$(call RUN_STAGE,9_eco,eco)
	@if [ -f $(BUILD_DIR)/9_eco_nets.txt ]; then \
	  echo "ECO route of $$(grep -c . $(BUILD_DIR)/9_eco_nets.txt) nets"; \
	  OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) bash flow/eco_route.sh $(BUILD_DIR) $(firstword $(LEF_FILES)) || exit 1; \
	fi
	@test -f $@ || { echo "the ECO stage wrote no $@"; exit 1; }

$(FINAL_DB): $(HASH_DIR)/finish.sha256
	$(call RUN_STAGE,10_finish,finish)

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells'
# layouts. The SRAM macros have no layout, so they stay empty cells.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) is the build folder.
STREAM_GDS = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(1)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(abspath $(1)) \
	  > $(1)/logs/11_gds.log 2>&1 && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=demod -rd in_def=$(1)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(1)/final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/11_gds.log 2>&1 || { tail -20 $(1)/logs/11_gds.log; exit 1; }

$(FINAL_GDS): $(HASH_DIR)/gds.sha256
	$(call STREAM_GDS,$(BUILD_DIR))

# FLOORPLAN TARGETS
# The checks read the database as it stands and build nothing, so a missing
# database fails them. CHECKED_DB=$(GPLACE_DB) checks the design right after
# global placement.
CHECKED_DB ?= $(DPLACE_DB)

check_floorplan:
	PLACED_DB=$(CHECKED_DB) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# SCAN TARGETS
# CHECKED_DB=$(STITCHED_DB) checks the chains right after stitching.
check_scan:
	PLACED_DB=$(CHECKED_DB) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_scan.tcl
