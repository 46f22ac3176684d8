# ------------------------------------------------------------------------------
# hierarchy.mk: targets checked across the slice and the top
# ------------------------------------------------------------------------------

REPO_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD          ?= $(REPO_ROOT)/build
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
OPENROAD       ?= openroad
STA            ?= sta
HIER_CHECKS    := $(REPO_ROOT)/checks
HIER_MAKEFILE  := $(firstword $(MAKEFILE_LIST))

# Signoff output folders of the two levels, and scratch
HIER_TOP_RUN   ?= $(BUILD)/signoff_top
HIER_SLICE_RUN ?= $(BUILD)/signoff_slice
HIER_WORK      ?= $(BUILD)/checks_hier
HIER_THREADS   ?= 3

# Targets of the specification
FLAT_MIN_SLACK_PS         ?= 0
FLAT_CORNERS              ?= SS TT FF
PORT_SKEW_CORNERS         ?= SS TT FF
CLOCK_INSERTION_LIMIT_PS  ?= 595
CLOCK_SKEW_LIMIT_PS       ?= 100
SLVT_LIMIT_PCT            ?= 28
UTILIZATION_TARGET_PCT    ?= 47
UTILIZATION_TOLERANCE_PCT ?= 2
CHANNEL_LIMIT_UM          ?= 12
IR_TOTAL_PCT              ?= 3
IR_TOP_PCT                ?= 2.5
IR_SLICE_PCT              ?= 0.5

HIER_TOP_PARASITICS ?= $(HIER_TOP_RUN)/parasitics

HIER_ENV = REPO_ROOT=$(REPO_ROOT) FLOW_HOME=$(FLOW_HOME) STA=$(STA) HIER_THREADS=$(HIER_THREADS) \
           HIER_TOP_RUN=$(abspath $(HIER_TOP_RUN)) HIER_SLICE_RUN=$(abspath $(HIER_SLICE_RUN)) \
           HIER_WORK=$(abspath $(HIER_WORK)) HIER_TOP_PARASITICS=$(abspath $(HIER_TOP_PARASITICS))
HIER_RUNS = --top-run $(HIER_TOP_RUN) --slice-run $(HIER_SLICE_RUN)

HIERARCHY_CHECKS := check-flat-timing check-clock-tree check-slvt-share check-floorplan-targets check-ir-levels

.PHONY: check-hierarchy check-hierarchy-negative check-trunk-width check-port-skew $(HIERARCHY_CHECKS)

# Every check runs and prints its verdict, and any failure fails the whole.
# The checks run side by side, each into a file of its own that is printed
# in order once all have ended; flat timing runs FLAT_JOBS of its sessions
# at a time.
FLAT_JOBS ?= 3
check-hierarchy:
	@mkdir -p $(HIER_WORK)
	@for check in $(HIERARCHY_CHECKS); do \
	  rm -f $(HIER_WORK)/$$check.out $(HIER_WORK)/$$check.status; \
	  ( $(MAKE) --no-print-directory -f $(HIER_MAKEFILE) $$check FLAT_JOBS=$(FLAT_JOBS) \
	      > $(HIER_WORK)/$$check.out 2>&1; echo $$? > $(HIER_WORK)/$$check.status ) & \
	done; wait; \
	failed=""; \
	for check in $(HIERARCHY_CHECKS); do \
	  cat $(HIER_WORK)/$$check.out 2>/dev/null; \
	  [ "$$(cat $(HIER_WORK)/$$check.status 2>/dev/null)" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "hierarchy checks failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Flat setup and hold, one sta session for each mode and corner
check-flat-timing:
	@mkdir -p $(HIER_WORK)
	@$(HIER_ENV) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MIN_SLACK_PS=$(FLAT_MIN_SLACK_PS) FLAT_JOBS=$(FLAT_JOBS) \
	  $(STA) -no_init -no_splash -exit $(HIER_CHECKS)/flat_timing.tcl

# Insertion and skew of the flat clock trees at SS. The session's warnings stay
# in the log.
check-clock-tree:
	@mkdir -p $(HIER_WORK)
	@$(HIER_ENV) CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	  $(STA) -no_init -no_splash -threads $(HIER_THREADS) -exit $(HIER_CHECKS)/clock_tree.tcl \
	  > $(HIER_WORK)/clock_tree.log 2>&1; status=$$?; \
	grep -v '^Warning' $(HIER_WORK)/clock_tree.log; \
	grep -q '^clock_tree: ' $(HIER_WORK)/clock_tree.log || \
	  { echo "clock_tree: FAIL no verdict, see $(HIER_WORK)/clock_tree.log"; status=1; }; \
	exit $$status

check-slvt-share:
	@$(PYTHON) $(HIER_CHECKS)/slvt_share.py $(HIER_RUNS) --limit-pct $(SLVT_LIMIT_PCT)

# Slice utilization and channels, from the routed databases
check-floorplan-targets:
	@$(HIER_ENV) UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
	  CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) $(OPENROAD) -no_init -no_splash -threads 1 -exit $(HIER_CHECKS)/floorplan_targets.tcl

# Static IR drop of each level from its signoff report
check-ir-levels:
	@$(PYTHON) $(HIER_CHECKS)/ir_levels.py $(HIER_RUNS) --total-pct $(IR_TOTAL_PCT) --top-pct $(IR_TOP_PCT) --slice-pct $(IR_SLICE_PCT)

# Clock arrival at the top's port registers against the mean of its registers,
# at every corner, as signoff's clocks check takes it
PORT_SKEW_LIMIT_PCT ?= 5
check-port-skew:
	@mkdir -p $(HIER_WORK)
	@status=0; for corner in $(PORT_SKEW_CORNERS); do \
	  $(HIER_ENV) PORT_SKEW_CORNER=$$corner PORT_SKEW_LIMIT_PCT=$(PORT_SKEW_LIMIT_PCT) \
	    $(STA) -no_init -no_splash -threads $(HIER_THREADS) -exit $(HIER_CHECKS)/port_skew.tcl \
	    > $(HIER_WORK)/port_skew_$$corner.log 2>&1 || status=1; \
	  grep -v '^Warning' $(HIER_WORK)/port_skew_$$corner.log | tail -6; \
	  grep -q '^port_skew: ' $(HIER_WORK)/port_skew_$$corner.log || \
	    { echo "port_skew: FAIL no verdict at $$corner, see $(HIER_WORK)/port_skew_$$corner.log"; status=1; }; \
	done; exit $$status

# Clock tree, flat timing and port skew on the top's parasitics with the
# trunk's resistance scaled by its width and its capacitance raised to an
# upper bound at that width. Signoff's extraction rules carry one width a
# layer and give the 0.16 um trunk the resistance and capacitance of a
# minimum-width wire, so these stand in for its clock, port skew and timing
# figures.
TRUNK_WIDTH_DIR ?= $(HIER_WORK)/trunk_width
TRUNK_WIDTH_CORNERS ?= $(sort SS $(FLAT_CORNERS) $(PORT_SKEW_CORNERS))
check-trunk-width:
	@mkdir -p $(TRUNK_WIDTH_DIR)/parasitics
	@for corner in $(TRUNK_WIDTH_CORNERS); do \
	  $(OPENROAD) -python -no_init -no_splash $(REPO_ROOT)/flow/scripts/spef_trunk_width.py \
	    $(HIER_TOP_RUN)/layout/final.odb $(HIER_TOP_RUN)/parasitics/$$corner.spef \
	    $(TRUNK_WIDTH_DIR)/parasitics/$$corner.spef > $(TRUNK_WIDTH_DIR)/$$corner.log 2>&1 && \
	  grep -q 'nets rebuilt' $(TRUNK_WIDTH_DIR)/$$corner.log || \
	  { tail -3 $(TRUNK_WIDTH_DIR)/$$corner.log; echo "trunk_width: FAIL no parasitics at $$corner"; exit 1; }; \
	done
	@failed=""; \
	for check in check-clock-tree check-flat-timing check-port-skew; do \
	  $(MAKE) --no-print-directory -f $(HIER_MAKEFILE) $$check HIER_WORK=$(TRUNK_WIDTH_DIR) \
	    HIER_TOP_PARASITICS=$(TRUNK_WIDTH_DIR)/parasitics || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "trunk width checks failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Negative cases
# ------------------------------------------------------------------------------

# Each check must fail (status 1) with the verdict that names its bad input: a
# missing run folder for the two timing sessions, whose real inputs take an hour
# to time, and a limit set to zero for the others.
HIER_ABSENT = $(abspath $(HIER_WORK))/absent_run

define hier_negative
	@$(MAKE) --no-print-directory -f $(HIER_MAKEFILE) $(1) $(2) > $(HIER_WORK)/$(1)-negative.log 2>&1; \
	status=$$?; grep -E '^[a-z_]+: (PASS|FAIL)' $(HIER_WORK)/$(1)-negative.log; \
	if [ $$status -ne 2 ] || ! grep -qE '$(3)' $(HIER_WORK)/$(1)-negative.log; then \
	  echo "$(1) negative: FAIL, see $(HIER_WORK)/$(1)-negative.log"; exit 1; \
	fi; \
	echo "$(1) negative: PASS"
endef

check-hierarchy-negative:
	@mkdir -p $(HIER_WORK)
	$(call hier_negative,check-flat-timing,HIER_TOP_RUN=$(HIER_ABSENT),^flat_timing: FAIL .*missing top netlist)
	$(call hier_negative,check-clock-tree,HIER_TOP_RUN=$(HIER_ABSENT),^clock_tree: FAIL missing top netlist)
	$(call hier_negative,check-slvt-share,SLVT_LIMIT_PCT=0,^slvt_share: FAIL .*at most 0%)
	$(call hier_negative,check-floorplan-targets,CHANNEL_LIMIT_UM=0,^floorplan_targets: FAIL .*channel of)
	$(call hier_negative,check-ir-levels,IR_TOTAL_PCT=0,^ir_levels: FAIL .*sum)
	$(call hier_negative,check-trunk-width,HIER_TOP_RUN=$(HIER_ABSENT),^trunk_width: FAIL no parasitics)
	$(call hier_negative,check-port-skew,HIER_TOP_RUN=$(HIER_ABSENT),^port_skew: FAIL missing top netlist)
