# GATE-LEVEL SIMULATION CHECKS
# The checks read the netlist and the database as they stand and build neither, so a
# missing input fails them. Until the final netlist exists, placed-netlist writes one
# from the placed database:
#   make placed-netlist
#   make scan-shift NETLIST=build/checks/5_dplace.v DB=build/demod/5_dplace.odb
NETLIST ?= build/demod/final.v
DB ?= build/demod/final.odb
CHECK_DIR ?= build/checks
LOOP_BOUND ?= 47
SIM_PLUSARGS ?=
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 4

GATE_CHECK = set -o pipefail; mkdir -p $(CHECK_DIR); OPENROAD=$(OPENROAD) NUM_CORES=$(NUM_CORES) \
  $(PYTHON) scripts/gate_checks.py $(1) --netlist $(NETLIST) --work $(CHECK_DIR)/$(1) --tb-dir $(CHECK_TB_DIR) \
  $(foreach plusarg,$(SIM_PLUSARGS),--plusarg=$(plusarg)) $(2) | tee $(CHECK_DIR)/$(1).log

# A revision's checks take the testbench package of its patched copy.
CHECK_TB_DIR ?= tb

.PHONY: scan-shift four-state context-loop placed-netlist

scan-shift:
	$(call GATE_CHECK,scan_shift,--db $(DB))

four-state:
	$(call GATE_CHECK,four_state)

context-loop:
	$(call GATE_CHECK,context_loop,--bound $(LOOP_BOUND))

placed-netlist:
	@mkdir -p $(CHECK_DIR)
	CHECKED_DB=build/demod/5_dplace.odb NETLIST_OUT=$(CHECK_DIR)/5_dplace.v \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/write_netlist.tcl
