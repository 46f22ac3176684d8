# ------------------------------------------------------------------------------
# Makefile: build stages of Ohrid-TWC
# ------------------------------------------------------------------------------

# Settings
REPO_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS       ?= 6
BUILD         ?= $(REPO_ROOT)/build
FLOW_HOME     ?= /opt/orfs/flow
OPENROAD      ?= openroad
PYTHON        ?= python3

export REPO_ROOT THREADS FLOW_HOME

# Pictures are drawn without a display.
export QT_QPA_PLATFORM = offscreen

# ------------------------------------------------------------------------------
# Slice partition
# ------------------------------------------------------------------------------

SLICE_DIR     ?= $(BUILD)/twc_slice
SLICE_VERILOG ?= $(sort $(wildcard $(REPO_ROOT)/rtl/*.sv))
SLICE_SCRIPTS := $(REPO_ROOT)/flow/scripts
SLICE_SDC     := $(wildcard $(REPO_ROOT)/constraints/twc_slice_*.sdc)

export SLICE_DIR

# The platform resets DONT_USE_CELLS, so it is given on the command line. DFFHQx4
# has no scan twin and the scan cells are placed by the scan script only.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(REPO_ROOT)/flow/twc_slice/config.mk \
	WORK_HOME=$(SLICE_DIR)/orfs FLOW_VARIANT=base \
	SLICE_VERILOG="$(SLICE_VERILOG)" REPO_ROOT=$(REPO_ROOT) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" NUM_CORES=$(THREADS)

# Each stage runs in its own session and logs beside its database.
define slice_stage
	@mkdir -p $(SLICE_DIR)
	@echo "== $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(SLICE_DIR)/$(1).time \
		$(OPENROAD) -no_init -threads $(THREADS) -exit $(SLICE_SCRIPTS)/$(2) \
		> $(SLICE_DIR)/$(1).log 2>&1 || (tail -30 $(SLICE_DIR)/$(1).log; exit 1)
	@tail -4 $(SLICE_DIR)/$(1).log; cat $(SLICE_DIR)/$(1).time
endef

.PHONY: ci slice-views slice-flowcheck slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-check \
	slice-cts slice-route slice-finish slice-clean

slice-synth:     $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn:       $(SLICE_DIR)/3_pdn.odb
slice-scan:      $(SLICE_DIR)/4_scan.odb
slice-place:     $(SLICE_DIR)/5_place.odb

$(SLICE_DIR)/1_synth.v: $(SLICE_VERILOG) $(REPO_ROOT)/flow/twc_slice/config.mk $(SLICE_SDC)
	@mkdir -p $(SLICE_DIR)
	@echo "== 1_synth"
	@/usr/bin/time -f "1_synth %e s %M kB" -o $(SLICE_DIR)/1_synth.time \
		$(SLICE_ORFS) synth > $(SLICE_DIR)/1_synth.log 2>&1 || (tail -30 $(SLICE_DIR)/1_synth.log; exit 1)
	cp $(SLICE_DIR)/orfs/results/asap7/twc_slice/base/1_2_yosys.v $@
	cp $(SLICE_DIR)/orfs/reports/asap7/twc_slice/base/synth_stat.txt $(SLICE_DIR)/1_synth_stat.txt
	@cat $(SLICE_DIR)/1_synth.time

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.v $(SLICE_SCRIPTS)/slice_floorplan.tcl $(SLICE_SCRIPTS)/slice_load.tcl $(SLICE_SDC)
	$(call slice_stage,2_floorplan,slice_floorplan.tcl)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_floorplan.odb $(SLICE_SCRIPTS)/slice_pdn.tcl
	$(call slice_stage,3_pdn,slice_pdn.tcl)

$(SLICE_DIR)/4_scan.odb: $(SLICE_DIR)/3_pdn.odb $(SLICE_SCRIPTS)/scan_insert.tcl $(SLICE_SCRIPTS)/slice_scan.tcl
	$(call slice_stage,4_scan,slice_scan.tcl)

$(SLICE_DIR)/5_place.odb: $(SLICE_DIR)/4_scan.odb $(SLICE_SCRIPTS)/slice_place.tcl $(SLICE_SCRIPTS)/scan_insert.tcl
	$(call slice_stage,5_place,slice_place.tcl)

# Floorplan and scan targets of the placed slice
slice-check: $(SLICE_DIR)/5_place.odb
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(SLICE_SCRIPTS)/check_floorplan.tcl

# Constraints that match nothing, unconstrained endpoints, macros and supplies
slice-flowcheck: $(SLICE_DIR)/5_place.odb
	CHECK_DB=5_place.odb $(OPENROAD) -no_init -threads $(THREADS) -exit $(SLICE_SCRIPTS)/check_flow.tcl

# Abstract and timing models for the top, one session per corner
slice-views: $(SLICE_DIR)/twc_slice.lef $(SLICE_DIR)/twc_slice_fast.lib

$(SLICE_DIR)/twc_slice.lef $(SLICE_DIR)/twc_slice_slow.lib: $(SLICE_DIR)/5_place.odb $(SLICE_SCRIPTS)/slice_views.tcl
	VIEW_DB=5_place.odb SLICE_CORNER=SS $(OPENROAD) -no_init -threads $(THREADS) -exit $(SLICE_SCRIPTS)/slice_views.tcl > $(SLICE_DIR)/views_slow.log 2>&1 || (tail -20 $(SLICE_DIR)/views_slow.log; exit 1)

$(SLICE_DIR)/twc_slice_fast.lib: $(SLICE_DIR)/twc_slice_slow.lib
	VIEW_DB=5_place.odb SLICE_CORNER=FF $(OPENROAD) -no_init -threads $(THREADS) -exit $(SLICE_SCRIPTS)/slice_views.tcl > $(SLICE_DIR)/views_fast.log 2>&1 || (tail -20 $(SLICE_DIR)/views_fast.log; exit 1)

# Later stages read the previous database the same way, once their scripts exist.
slice-cts:    $(SLICE_DIR)/6_cts.odb
slice-route:  $(SLICE_DIR)/7_route.odb
slice-finish: $(SLICE_DIR)/8_finish.odb

$(SLICE_DIR)/6_cts.odb: $(SLICE_DIR)/5_place.odb $(wildcard $(SLICE_SCRIPTS)/slice_cts.tcl)
	$(call slice_stage,6_cts,slice_cts.tcl)

$(SLICE_DIR)/7_route.odb: $(SLICE_DIR)/6_cts.odb $(wildcard $(SLICE_SCRIPTS)/slice_route.tcl)
	$(call slice_stage,7_route,slice_route.tcl)

$(SLICE_DIR)/8_finish.odb: $(SLICE_DIR)/7_route.odb $(wildcard $(SLICE_SCRIPTS)/slice_finish.tcl)
	$(call slice_stage,8_finish,slice_finish.tcl)

slice-clean:
	rm -rf $(SLICE_DIR)

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

-include $(REPO_ROOT)/flow/top.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	THREADS=$(THREADS) bash $(REPO_ROOT)/flow/ci.sh
