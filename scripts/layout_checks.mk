DB ?= build/demod/final.odb
GDS ?= build/demod/final.gds
LEF ?= build/demod/views/demod.lef
SPEF ?=
CHECK_CORNER ?= slow
PYTHON_EXE ?= python3
CHECK_LOG_DIR := build/checks

# The fast corner takes the FF views of the slow corner's cells, and the SRAM
# macros' typical view serves both. SLOW_LIB_FILES and SRAM_LIBS come from
# flow/flow.mk, so this file is included after it.
CHECK_LIB_FILES = $(if $(filter fast,$(CHECK_CORNER)),$(subst _SS_nldm_,_FF_nldm_,$(filter-out $(SRAM_LIBS),$(SLOW_LIB_FILES))) $(SRAM_LIBS),$(SLOW_LIB_FILES))

.PHONY: layout-checks m7-tracks slvt-share port-skew chain-balance utilization

# TARGETS
# The checks read what they are given and build nothing, so a missing file
# fails them. make -k layout-checks runs every check past a failure.
layout-checks: m7-tracks slvt-share port-skew chain-balance utilization

RUN_CHECK = mkdir -p $(CHECK_LOG_DIR); $(2) > $(CHECK_LOG_DIR)/$(1).log 2>&1; \
  status=$$?; tail -n 1 $(CHECK_LOG_DIR)/$(1).log; exit $$status

m7-tracks:
	@$(call RUN_CHECK,m7_tracks,$(PYTHON_EXE) scripts/check_m7_tracks.py --gds $(GDS) --lef $(LEF))

slvt-share:
	@$(call RUN_CHECK,slvt_share,CHECKED_DB=$(DB) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_slvt_share.tcl)

port-skew:
	@$(call RUN_CHECK,port_skew,CHECKED_DB=$(DB) SPEF_FILE=$(SPEF) CHECK_CORNER=$(CHECK_CORNER) LIB_FILES='$(CHECK_LIB_FILES)' \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_port_skew.tcl)

# Scan and floorplan checks as in CI. Utilization is the starting one, read
# from the scan-swapped floorplan beside the final database.
chain-balance:
	@$(call RUN_CHECK,chain_balance,PLACED_DB=$(DB) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_scan.tcl)

# A revision's floorplan is its base's. The name differs from the flow's
# FLOORPLAN_DB (the floorplan stage's own database, before the scan swap).
CHECK_FLOORPLAN_DB ?= $(dir $(DB))2_scan.odb

utilization:
	@$(call RUN_CHECK,utilization,FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) PLACED_DB=$(DB) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl)
