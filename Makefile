# ------------------------------------------------------------------------------
# Makefile: build stages of Ohrid-TWC
# ------------------------------------------------------------------------------

# Settings
REPO_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# Runs repeat exactly only at the thread count that they ran at: the slice
# was built at six threads up to its detailed route (R5) and at seven from its
# closure on (E4, X1); every recorded top run used eight (TOP_THREADS).
THREADS       ?= 6
SLICE_CLOSE_THREADS ?= 7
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
# The slice's own sources, as its design file lists them, so that a change to
# the top's RTL leaves the slice's databases standing.
SLICE_VERILOG ?= $(addprefix $(REPO_ROOT)/,$(shell $(PYTHON) -c \
	"import json; print(' '.join(json.load(open('$(REPO_ROOT)/designs/twc_slice.json'))['files']))"))
SLICE_SCRIPTS := $(REPO_ROOT)/flow/scripts
SLICE_SDC     := $(filter-out %_views.sdc,$(wildcard $(REPO_ROOT)/constraints/twc_slice_*.sdc))

export SLICE_DIR

# The platform resets DONT_USE_CELLS, so it is given on the command line. DFFHQx4
# has no scan twin and the scan cells are placed by the scan script only.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(REPO_ROOT)/flow/twc_slice/config.mk \
	WORK_HOME=$(SLICE_DIR)/orfs FLOW_VARIANT=base \
	SLICE_VERILOG="$(SLICE_VERILOG)" REPO_ROOT=$(REPO_ROOT) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" NUM_CORES=$(THREADS)

# Each stage runs in its own session and logs beside its database. A third
# argument sets the session's environment, a fourth the thread count.
define slice_stage
	@mkdir -p $(SLICE_DIR)
	@echo "== $(1)"
	@$(3) /usr/bin/time -f "$(1) %e s %M kB" -o $(SLICE_DIR)/$(1).time \
		$(OPENROAD) -no_init -threads $(or $(4),$(THREADS)) -exit $(SLICE_SCRIPTS)/$(2) \
		> $(SLICE_DIR)/$(1).log 2>&1 || (tail -30 $(SLICE_DIR)/$(1).log; exit 1)
	@tail -4 $(SLICE_DIR)/$(1).log; cat $(SLICE_DIR)/$(1).time
endef

.PHONY: ci slice-interface slice-views slice-flowcheck slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-check \
	slice-cts slice-groute slice-route slice-closure slice-clock slice-eco slice-finish slice-clean slice-early-views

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

slice-cts:    $(SLICE_DIR)/6_cts.odb
slice-groute: $(SLICE_DIR)/7_1_global_route.odb
slice-route:  $(SLICE_DIR)/7_route.odb
slice-finish: $(SLICE_DIR)/8_finish.odb $(SLICE_DIR)/8_finish.gds

$(SLICE_DIR)/6_cts.odb: $(SLICE_DIR)/5_place.odb $(SLICE_SCRIPTS)/slice_cts.tcl $(SLICE_SCRIPTS)/slice_load.tcl
	$(call slice_stage,6_cts,slice_cts.tcl)

# Global route is judged before detailed routing starts.
$(SLICE_DIR)/7_1_global_route.odb: $(SLICE_DIR)/6_cts.odb $(SLICE_SCRIPTS)/slice_route.tcl
	$(call slice_stage,7_1_global_route,slice_route.tcl,SLICE_ROUTE_STEP=global)

$(SLICE_DIR)/7_route.odb: $(SLICE_DIR)/7_1_global_route.odb
	$(call slice_stage,7_route,slice_route.tcl,SLICE_ROUTE_STEP=detailed)

# Closure on the routed slice: scan enable buffered by area, the last setup
# and hold misses repaired, and the touched nets routed again.
slice-closure: $(SLICE_DIR)/7_3_closure.odb
slice-clock:   $(SLICE_DIR)/7_3_clock.odb
slice-eco:     $(SLICE_DIR)/7_4_eco.odb

$(SLICE_DIR)/7_3_closure.odb: $(SLICE_DIR)/7_route.odb $(SLICE_SCRIPTS)/slice_closure.tcl
	$(call slice_stage,7_3_closure,slice_closure.tcl,,$(SLICE_CLOSE_THREADS))

# Clock leaves over the clock slew limit split, and their nets routed again
$(SLICE_DIR)/7_3_clock.odb: $(SLICE_DIR)/7_3_closure.odb $(SLICE_SCRIPTS)/slice_clock.tcl
	$(call slice_stage,7_3_clock,slice_clock.tcl,,$(SLICE_CLOSE_THREADS))

# Threshold swaps for the last few setup and hold misses, with no new wiring
$(SLICE_DIR)/7_4_eco.odb: $(SLICE_DIR)/7_3_clock.odb $(SLICE_SCRIPTS)/slice_eco.tcl
	$(call slice_stage,7_4_eco,slice_eco.tcl,,$(SLICE_CLOSE_THREADS))

$(SLICE_DIR)/8_finish.odb: $(SLICE_DIR)/7_4_eco.odb $(SLICE_SCRIPTS)/slice_finish.tcl
	$(call slice_stage,8_finish,slice_finish.tcl,,$(SLICE_CLOSE_THREADS))

# GDS
# The technology file lists the LEFs relative to the DEF's folder, so it is
# made there. The platform has no layout of fakeram_256x64, which stays empty.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_GDS_IN   := $(foreach tag,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
SLICE_LEF_IN   := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(SLICE_PLATFORM)/lef/fakeram_256x64.lef

# The DEF is streamed from a folder of its own: KLayout also reads the LEF
# files beside a DEF, and the slice's views there (twc_slice.lef and the
# interface view) define the macro twc_slice twice.
SLICE_GDS_DIR  := $(SLICE_DIR)/gds

$(SLICE_DIR)/8_finish.gds: $(SLICE_DIR)/8_finish.odb
	mkdir -p $(SLICE_GDS_DIR)
	cp $(SLICE_DIR)/8_finish.def $(SLICE_GDS_DIR)/8_finish.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
		--output $(SLICE_GDS_DIR)/klayout.lyt --lef-files $(SLICE_LEF_IN) --reference-dir $(SLICE_GDS_DIR)
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=twc_slice \
		-rd in_def=$(SLICE_GDS_DIR)/8_finish.def -rd in_files="$(SLICE_GDS_IN)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_GDS_DIR)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/8_finish_gds.log 2>&1 \
		|| (tail -20 $(SLICE_DIR)/8_finish_gds.log; exit 1)
	@tail -3 $(SLICE_DIR)/8_finish_gds.log

# Abstract and timing models for the top, from the routed slice, one session
# per corner. The top flow reads the slow and fast names.
SLICE_CORNERS := SS TT FF
slice-views: $(SLICE_DIR)/twc_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_DIR)/twc_slice_$(corner).lib) \
	$(SLICE_DIR)/twc_slice_slow.lib $(SLICE_DIR)/twc_slice_fast.lib

$(SLICE_DIR)/twc_slice_%.lib: $(SLICE_DIR)/8_finish.odb $(SLICE_SCRIPTS)/slice_views.tcl \
		$(REPO_ROOT)/constraints/twc_slice_views.sdc $(SLICE_SDC)
	SLICE_CORNER=$* $(OPENROAD) -no_init -threads $(SLICE_CLOSE_THREADS) -exit $(SLICE_SCRIPTS)/slice_views.tcl \
		> $(SLICE_DIR)/views_$*.log 2>&1 || (tail -20 $(SLICE_DIR)/views_$*.log; exit 1)

$(SLICE_DIR)/twc_slice.lef: $(SLICE_DIR)/twc_slice_SS.lib ;

# Early views from the clock tree, on placement estimates, so that the top can
# be placed and its tree built while the slice routes
SLICE_EARLY_DIR := $(SLICE_DIR)/early_views
slice-early-views: $(SLICE_EARLY_DIR)/twc_slice_slow.lib $(SLICE_EARLY_DIR)/twc_slice_fast.lib

$(SLICE_EARLY_DIR)/twc_slice_%.lib: $(SLICE_DIR)/6_cts.odb $(SLICE_SCRIPTS)/slice_views.tcl \
		$(REPO_ROOT)/constraints/twc_slice_views.sdc
	mkdir -p $(SLICE_EARLY_DIR)
	SLICE_CORNER=$* SLICE_VIEWS_STAGE=6_cts SLICE_VIEWS_DIR=$(SLICE_EARLY_DIR) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit $(SLICE_SCRIPTS)/slice_views.tcl \
		> $(SLICE_EARLY_DIR)/views_$*.log 2>&1 || (tail -20 $(SLICE_EARLY_DIR)/views_$*.log; exit 1)

$(SLICE_EARLY_DIR)/twc_slice.lef: $(SLICE_EARLY_DIR)/twc_slice_SS.lib ;

$(SLICE_EARLY_DIR)/twc_slice_slow.lib: $(SLICE_EARLY_DIR)/twc_slice_SS.lib
	cp $< $@

$(SLICE_EARLY_DIR)/twc_slice_fast.lib: $(SLICE_EARLY_DIR)/twc_slice_FF.lib
	cp $< $@

# Pin views of the placed slice, which are all that the top's synthesis reads
slice-interface: $(SLICE_DIR)/twc_slice_interface.lib

$(SLICE_DIR)/twc_slice_interface.lib: $(SLICE_DIR)/5_place.odb $(SLICE_SCRIPTS)/slice_interface.tcl
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(SLICE_SCRIPTS)/slice_interface.tcl \
		> $(SLICE_DIR)/interface.log 2>&1 || (tail -20 $(SLICE_DIR)/interface.log; exit 1)

$(SLICE_DIR)/twc_slice_interface.lef: $(SLICE_DIR)/twc_slice_interface.lib ;

$(SLICE_DIR)/twc_slice_slow.lib: $(SLICE_DIR)/twc_slice_SS.lib
	cp $< $@

$(SLICE_DIR)/twc_slice_fast.lib: $(SLICE_DIR)/twc_slice_FF.lib
	cp $< $@

slice-clean:
	rm -rf $(SLICE_DIR)

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

-include $(REPO_ROOT)/flow/top.mk

# ------------------------------------------------------------------------------
# Project checks beside sign-off
# ------------------------------------------------------------------------------

include $(REPO_ROOT)/checks/checks.mk
include $(REPO_ROOT)/checks/hierarchy.mk

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

# Each level is built to GDS and judged whole, the slice first because the top
# reads its views. The project's own checks across the hierarchy follow. The
# verdicts are printed, and a level that does not sign off fails the target.
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff signoff-slice signoff-top

signoff-slice: slice-finish slice-views
	signoff run signoff/twc_slice.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_slice

signoff-top: top-finish
	signoff run signoff/ohrid_twc.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_top

# `make signoff` builds both levels and runs the four parts in one make, side
# by side where the machine allows (SIGNOFF_MAKE_JOBS at a time, output kept
# together by target). Each part writes its exit status under
# $(SIGNOFF_STATUS), so that a level that does not sign off still lets the
# checks that read its run go on; the verdicts are gathered at the end. The top
# is placed and its tree built while the slice routes, on the slice's early
# views. The machine has 47 GB, and the four big routing sessions (the slice's
# and the top's detailed route and closure) take 22 to 35 GB each, the slice's
# sign-off run up to 16 GB at three checks at a time (its routing check): so
# the top's detailed route waits for the slice's closure, and the slice's
# sign-off for the top's closure (below). The slice's sign-off then runs beside
# the top's route repair, swaps and finish at SIGNOFF_SLICE_JOBS checks at a
# time, and the top's at SIGNOFF_TOP_JOBS beside the scan shift check.
SIGNOFF_MAKE_JOBS  ?= 4
SIGNOFF_SLICE_JOBS ?= 8
SIGNOFF_TOP_JOBS   ?= 8
SIGNOFF_STATUS     ?= $(BUILD)/signoff_status
SIGNOFF_PARTS      := signoff-slice signoff-top check-hierarchy check-trunk-width check-scan-shift check-four-state

.PHONY: signoff-part-slice signoff-part-top signoff-part-hierarchy signoff-part-trunk signoff-part-scan \
        signoff-part-four-state

$(TOP_DIR)/7_route.odb: | $(SLICE_DIR)/7_3_closure.odb

signoff-part-slice: slice-finish slice-views | $(TOP_DIR)/7_3_closure.odb
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "== signoff-slice from $$(date +%H:%M:%S)"
	@signoff run signoff/twc_slice.toml -j $(SIGNOFF_SLICE_JOBS) --out $(BUILD)/signoff_slice; \
	  echo $$? > $(SIGNOFF_STATUS)/signoff-slice; echo "== signoff-slice to $$(date +%H:%M:%S)"

signoff-part-top: top-finish signoff-part-slice
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "== signoff-top from $$(date +%H:%M:%S)"
	@signoff run signoff/ohrid_twc.toml -j $(SIGNOFF_TOP_JOBS) --out $(BUILD)/signoff_top; \
	  echo $$? > $(SIGNOFF_STATUS)/signoff-top; echo "== signoff-top to $$(date +%H:%M:%S)"

signoff-part-hierarchy: signoff-part-top
	@echo "== check-hierarchy from $$(date +%H:%M:%S)"
	@$(MAKE) --no-print-directory check-hierarchy; \
	  echo $$? > $(SIGNOFF_STATUS)/check-hierarchy; echo "== check-hierarchy to $$(date +%H:%M:%S)"

# The trunk-width stand-in times the flat design again, so it waits for the
# hierarchy checks to keep the flat sessions within the machine's memory.
signoff-part-trunk: signoff-part-hierarchy
	@echo "== check-trunk-width from $$(date +%H:%M:%S)"
	@$(MAKE) --no-print-directory check-trunk-width; \
	  echo $$? > $(SIGNOFF_STATUS)/check-trunk-width; echo "== check-trunk-width to $$(date +%H:%M:%S)"

signoff-part-four-state: $(TOP_DIR)/1_synth.v $(SLICE_DIR)/1_synth.v
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "== check-four-state from $$(date +%H:%M:%S)"
	@$(MAKE) --no-print-directory check-four-state; \
	  echo $$? > $(SIGNOFF_STATUS)/check-four-state; echo "== check-four-state to $$(date +%H:%M:%S)"

signoff-part-scan: top-finish slice-finish
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "== check-scan-shift from $$(date +%H:%M:%S)"
	@$(MAKE) --no-print-directory check-scan-shift; \
	  echo $$? > $(SIGNOFF_STATUS)/check-scan-shift; echo "== check-scan-shift to $$(date +%H:%M:%S)"

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@echo "signoff: from $$(date '+%F %T')"; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_MAKE_JOBS) -O signoff-part-four-state signoff-part-trunk \
	  signoff-part-scan; \
	built=$$?; failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null)" = 0 ] || failed="$$failed $$part"; \
	done; \
	echo "signoff: to $$(date '+%F %T')"; \
	if [ $$built -ne 0 ]; then echo "signoff: a stage failed to build (make status $$built)"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	exit $$built

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	THREADS=$(THREADS) bash $(REPO_ROOT)/flow/ci.sh
