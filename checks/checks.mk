# ------------------------------------------------------------------------------
# checks.mk: scan shift and four-state simulation targets
# ------------------------------------------------------------------------------

REPO_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD          ?= $(REPO_ROOT)/build
PYTHON         ?= python3
SLICE_DIR      ?= $(BUILD)/twc_slice
TOP_DIR        ?= $(BUILD)/ohrid_twc

CHECKS_HOME    := $(REPO_ROOT)/checks
CHECK_THREADS  ?= 3
SCAN_LEVELS    ?= twc_slice ohrid_twc
NEGATIVE_LEVEL ?= twc_slice

SCAN_TARGETS   := $(addprefix check-scan-shift-,$(SCAN_LEVELS))
FOUR_STATE     := $(PYTHON) $(CHECKS_HOME)/four_state.py \
                  --top-netlist $(TOP_DIR)/1_synth.v --slice-netlist $(SLICE_DIR)/1_synth.v

.PHONY: check-scan-shift check-scan-shift-negative check-four-state check-four-state-negative $(SCAN_TARGETS)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Each level from its latest database, 8_finish.odb or else 5_place.odb
check-scan-shift: $(SCAN_TARGETS)

$(SCAN_TARGETS): check-scan-shift-%:
	$(PYTHON) $(CHECKS_HOME)/scan_shift.py $* --threads $(CHECK_THREADS)

# A netlist copy with one chain cut, and one with two chains crossed, must each
# fail with a chain fault (status 1). Any other status is a fault of the check.
check-scan-shift-negative:
	@for mutation in cut swap; do \
	  $(PYTHON) $(CHECKS_HOME)/scan_shift.py $(NEGATIVE_LEVEL) --mutate $$mutation --threads $(CHECK_THREADS); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "scan_shift negative: FAIL, the $$mutation netlist gave status $$status instead of 1"; exit 1; \
	  fi; \
	done; \
	echo "scan_shift negative: PASS, the cut and the crossed chains were both found"

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

# The synthesized netlists of both levels stand in for the RTL, which Icarus
# cannot read. They are not rebuilt here, and the script refuses one that is
# older than its RTL.
check-four-state:
	$(FOUR_STATE)

# The same run with the reset of the first slice held inactive must see unknown
# control outputs (status 1).
check-four-state-negative:
	@$(FOUR_STATE) --define FOUR_STATE_DROP_SLICE_RESET --name drop_slice_reset --only idle; \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "four_state negative: FAIL, the run without a slice reset gave status $$status instead of 1"; exit 1; \
	fi; \
	echo "four_state negative: PASS, the missing slice reset was found"
