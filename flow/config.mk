export PLATFORM    = asap7
export DESIGN_NAME = demod

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
# The RTL list comes from design.json. Until that exists, every file in rtl/
# is read.
DESIGN_JSON := $(PROJECT_ROOT)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  JSON_FIELD = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
  export VERILOG_FILES        = $(addprefix $(PROJECT_ROOT)/,$(call JSON_FIELD,files))
  export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(call JSON_FIELD,inc))
else
  export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
endif
export SDC_FILE = $(PROJECT_ROOT)/flow/demod_func.sdc
export WORK_HOME ?= $(PROJECT_ROOT)/build/demod/orfs

# LIBRARIES
# LVT gives the flops and the clock tree. RVT is loaded only for the kit's
# clock gate and the port driver that the constraints name, and is barred below.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC

SRAM_MASTERS = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# The platform assigns DONT_USE_CELLS with '=', so it is overridden here and
# repeats the platform's own list. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth give
# slow ripple adders at this size.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The sine table and the per-stream state arrays are built from cells.
export SYNTH_MEMORY_MAX_BITS = 16384
