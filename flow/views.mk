# HAND-OFF VIEWS
# DB_STAGE=placed builds the views of a placed database (ideal clocks,
# placement estimates, no SPEF) to try the flow before routing.
DB ?= $(BUILD_DIR)/final.odb
DB_STAGE ?= routed
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_HASH_DIR = $(VIEWS_DIR)/hashes
VIEWS_LOG_DIR = $(VIEWS_DIR)/logs
SDC_SHIFT := $(abspath flow/demod_shift.sdc)

# The fast corner takes the same cells as the slow one. A plain wildcard on
# *_FF_* would also pick up the kit's second SIMPLE_RVT file (250407). The
# SRAM views exist only at the typical corner and serve both.
VIEWS_FAST_LIB_FILES := $(subst _SS_nldm_,_FF_nldm_,$(filter-out $(SRAM_LIBS),$(SLOW_LIB_FILES))) $(SRAM_LIBS)

LEF_VIEW := $(VIEWS_DIR)/demod.lef
PINS_VIEW := $(VIEWS_DIR)/demod.pins
NETLIST_VIEW := $(VIEWS_DIR)/demod.v
SPEF_VIEWS := $(VIEWS_DIR)/demod_slow.spef $(VIEWS_DIR)/demod_fast.spef
LIB_VIEWS := $(VIEWS_DIR)/demod_ss.lib $(VIEWS_DIR)/demod_ff.lib
SDC_VIEWS := $(VIEWS_DIR)/demod_func.sdc $(VIEWS_DIR)/demod_shift.sdc

ifeq ($(DB_STAGE),routed)
  CORNER_SPEF_ss := $(VIEWS_DIR)/demod_slow.spef
  CORNER_SPEF_ff := $(VIEWS_DIR)/demod_fast.spef
endif

.PHONY: views check_views check_views_lef check_views_liberty
views: $(LEF_VIEW) $(PINS_VIEW) $(NETLIST_VIEW) $(LIB_VIEWS) $(SDC_VIEWS) $(if $(CORNER_SPEF_ss),$(SPEF_VIEWS))

# VIEW INPUTS
# As for the stages, a view is rebuilt only when the content of its database,
# script or constraints changes.
$(VIEWS_HASH_DIR)/lef.sha256: HASHED = flow/views_lef.tcl $(DB)
$(VIEWS_HASH_DIR)/lef.sha256: SETTINGS =
$(VIEWS_HASH_DIR)/pins.sha256: HASHED = flow/views_pins.tcl $(DB)
$(VIEWS_HASH_DIR)/pins.sha256: SETTINGS =
$(VIEWS_HASH_DIR)/netlist.sha256: HASHED = flow/views_netlist.tcl $(DB)
$(VIEWS_HASH_DIR)/netlist.sha256: SETTINGS =
$(VIEWS_HASH_DIR)/spef_%.sha256: HASHED = flow/views_spef.tcl flow/views_stage.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(DB)
$(VIEWS_HASH_DIR)/spef_%.sha256: SETTINGS = $*
# Reached only through the pattern rule, so make would delete them as
# intermediates and extract again on the next call.
.SECONDARY: $(VIEWS_HASH_DIR)/spef_slow.sha256 $(VIEWS_HASH_DIR)/spef_fast.sha256
$(VIEWS_HASH_DIR)/lib_ss.sha256: HASHED = flow/views_liberty.tcl flow/views_stage.tcl $(SDC_FUNC) $(DB) $(CORNER_SPEF_ss)
$(VIEWS_HASH_DIR)/lib_ss.sha256: SETTINGS = $(SLOW_LIB_FILES) $(DB_STAGE)
$(VIEWS_HASH_DIR)/lib_ss.sha256: $(CORNER_SPEF_ss)
$(VIEWS_HASH_DIR)/lib_ff.sha256: HASHED = flow/views_liberty.tcl flow/views_stage.tcl $(SDC_FUNC) $(DB) $(CORNER_SPEF_ff)
$(VIEWS_HASH_DIR)/lib_ff.sha256: SETTINGS = $(VIEWS_FAST_LIB_FILES) $(DB_STAGE)
$(VIEWS_HASH_DIR)/lib_ff.sha256: $(CORNER_SPEF_ff)
$(VIEWS_HASH_DIR)/sdc_func.sha256: HASHED = flow/views_sdc.tcl flow/views_stage.tcl $(SDC_FUNC) $(DB) $(CORNER_SPEF_ss)
$(VIEWS_HASH_DIR)/sdc_func.sha256: SETTINGS = $(SLOW_LIB_FILES) $(DB_STAGE)
$(VIEWS_HASH_DIR)/sdc_func.sha256: $(CORNER_SPEF_ss)
$(VIEWS_HASH_DIR)/sdc_shift.sha256: HASHED = flow/views_sdc.tcl flow/views_stage.tcl $(SDC_SHIFT) $(DB) $(CORNER_SPEF_ss)
$(VIEWS_HASH_DIR)/sdc_shift.sha256: SETTINGS = $(SLOW_LIB_FILES) $(DB_STAGE)
$(VIEWS_HASH_DIR)/sdc_shift.sha256: $(CORNER_SPEF_ss)

$(VIEWS_HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASHED) | cut -d ' ' -f 1; echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "view $* inputs changed"; fi

# VIEW RECIPES
RUN_VIEW = $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(2) > $(VIEWS_LOG_DIR)/$(1).log 2>&1 \
  || { tail -20 $(VIEWS_LOG_DIR)/$(1).log; exit 1; }
VIEW_ENV = VIEWS_DB=$(DB) VIEWS_DIR=$(VIEWS_DIR) DB_STAGE=$(DB_STAGE)

$(LEF_VIEW): $(VIEWS_HASH_DIR)/lef.sha256
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEW_ENV) $(call RUN_VIEW,lef,flow/views_lef.tcl)

$(PINS_VIEW): $(VIEWS_HASH_DIR)/pins.sha256
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEW_ENV) $(call RUN_VIEW,pins,flow/views_pins.tcl)

$(NETLIST_VIEW): $(VIEWS_HASH_DIR)/netlist.sha256
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEW_ENV) $(call RUN_VIEW,netlist,flow/views_netlist.tcl)

$(VIEWS_DIR)/demod_%.spef: $(VIEWS_HASH_DIR)/spef_%.sha256
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEW_ENV) SPEF_CORNER=$* $(call RUN_VIEW,spef_$*,flow/views_spef.tcl)

$(VIEWS_DIR)/demod_ss.lib: $(VIEWS_HASH_DIR)/lib_ss.sha256
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEW_ENV) VIEWS_CORNER=ss VIEWS_LIB_FILES='$(SLOW_LIB_FILES)' VIEWS_SPEF=$(CORNER_SPEF_ss) \
	  $(call RUN_VIEW,lib_ss,flow/views_liberty.tcl)

$(VIEWS_DIR)/demod_ff.lib: $(VIEWS_HASH_DIR)/lib_ff.sha256
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEW_ENV) VIEWS_CORNER=ff VIEWS_LIB_FILES='$(VIEWS_FAST_LIB_FILES)' VIEWS_SPEF=$(CORNER_SPEF_ff) \
	  $(call RUN_VIEW,lib_ff,flow/views_liberty.tcl)

$(VIEWS_DIR)/demod_func.sdc: $(VIEWS_HASH_DIR)/sdc_func.sha256
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEW_ENV) VIEWS_MODE=func VIEWS_SDC=$(SDC_FUNC) VIEWS_SPEF=$(CORNER_SPEF_ss) \
	  $(call RUN_VIEW,sdc_func,flow/views_sdc.tcl)

$(VIEWS_DIR)/demod_shift.sdc: $(VIEWS_HASH_DIR)/sdc_shift.sha256
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEW_ENV) VIEWS_MODE=shift VIEWS_SDC=$(SDC_SHIFT) VIEWS_SPEF=$(CORNER_SPEF_ss) \
	  $(call RUN_VIEW,sdc_shift,flow/views_sdc.tcl)

# VIEW CHECKS
# Like the floorplan checks, they read the views as they stand and build
# nothing, so a missing view fails them.
check_views: check_views_lef check_views_liberty

check_views_lef:
	VIEWS_DB=$(DB) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_views_lef.tcl

check_views_liberty:
	$(VIEW_ENV) VIEWS_CORNER=ss VIEWS_LIB_FILES='$(SLOW_LIB_FILES)' VIEWS_SPEF=$(CORNER_SPEF_ss) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_views_liberty.tcl
	$(VIEW_ENV) VIEWS_CORNER=ff VIEWS_LIB_FILES='$(VIEWS_FAST_LIB_FILES)' VIEWS_SPEF=$(CORNER_SPEF_ff) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_views_liberty.tcl
