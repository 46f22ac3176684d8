# ------------------------------------------------------------------------------
# top.mk: top-level flow of ohrid_twc
# ------------------------------------------------------------------------------

REPO_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD          ?= $(REPO_ROOT)/build
FLOW_HOME      ?= /opt/orfs/flow
# Every recorded top run used eight threads, the count at which its stages
# repeat exactly.
TOP_THREADS    ?= 8
NUM_SLICES     ?= 6
TOP_DIR        ?= $(BUILD)/ohrid_twc
TOP_RTL        ?= $(REPO_ROOT)/rtl/*.sv
# The slice's own module stays out: its Liberty view stands in for it, because
# the frontend mishandles a black-boxed module that holds generate loops.
TOP_RTL_FILES  := $(filter-out %/twc_slice.sv,$(sort $(wildcard $(TOP_RTL))))

# Scan swap and stitching, shared with the slice
SCAN_INSERT    ?= $(REPO_ROOT)/flow/scripts/scan_insert.tcl

# Slice views: the hardened block's abstract and timing models
SLICE_VIEWS    ?= $(BUILD)/twc_slice
SLICE_LEF      ?= $(SLICE_VIEWS)/twc_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/twc_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/twc_slice_fast.lib
SLICE_LIB_PINS ?= $(SLICE_VIEWS)/twc_slice_interface.lib
SLICE_LEF_PINS ?= $(SLICE_VIEWS)/twc_slice_interface.lef

# Early views from the slice's clock tree, which serve the top from floorplan
# to detailed route, so that the top is built while the slice routes. The
# closure stage and the finish time the top on the routed slice's views.
SLICE_EARLY      ?= $(SLICE_VIEWS)/early_views
SLICE_EARLY_LEF  ?= $(SLICE_EARLY)/twc_slice.lef
SLICE_EARLY_SLOW ?= $(SLICE_EARLY)/twc_slice_slow.lib
SLICE_EARLY_FAST ?= $(SLICE_EARLY)/twc_slice_fast.lib

# DFFHQx4 has no scan twin, and the platform's list is replaced on the command
# line only.
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ENV = TOP_DIR=$(abspath $(TOP_DIR)) NUM_SLICES=$(NUM_SLICES) THREADS=$(TOP_THREADS) \
          SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB_SLOW=$(abspath $(SLICE_LIB_SLOW)) \
          SLICE_LIB_FAST=$(abspath $(SLICE_LIB_FAST)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
          PROJECT_DIR=$(REPO_ROOT) SCAN_INSERT=$(abspath $(SCAN_INSERT))
TOP_ENV_EARLY = $(TOP_ENV) SLICE_LEF=$(abspath $(SLICE_EARLY_LEF)) \
          SLICE_LIB_SLOW=$(abspath $(SLICE_EARLY_SLOW)) SLICE_LIB_FAST=$(abspath $(SLICE_EARLY_FAST))
TOP_OPENROAD = $(TOP_ENV_EARLY) openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-scan top-place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

top-synth: $(TOP_DIR)/1_synth.v

# Synthesis needs only the slice's pins, from the placed slice.
$(TOP_DIR)/1_synth.v: $(TOP_RTL_FILES) $(REPO_ROOT)/flow/ohrid_twc/config.mk $(SLICE_LIB_PINS)
	mkdir -p $(TOP_DIR)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(REPO_ROOT)/flow/ohrid_twc/config.mk \
	  WORK_HOME=$(abspath $(TOP_DIR))/orfs PROJECT_DIR=$(REPO_ROOT) NUM_CORES=$(TOP_THREADS) \
	  NUM_SLICES=$(NUM_SLICES) TOP_RTL="$(abspath $(TOP_RTL_FILES))" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  SLICE_LEF=$(abspath $(SLICE_LEF_PINS)) SLICE_LIB_SLOW=$(abspath $(SLICE_LIB_PINS)) synth
	cp $(TOP_DIR)/orfs/results/asap7/ohrid_twc/base/1_2_yosys.v $@
	cp $(TOP_DIR)/orfs/reports/asap7/ohrid_twc/base/synth_stat.txt $(TOP_DIR)/1_synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan, power grid, scan and placement
# ------------------------------------------------------------------------------

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn:       $(TOP_DIR)/3_pdn.odb
top-scan:      $(TOP_DIR)/4_scan.odb
top-place:     $(TOP_DIR)/5_place.odb

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(REPO_ROOT)/flow/scripts/top_setup.tcl $(REPO_ROOT)/flow/scripts/top_floorplan.tcl \
    $(SLICE_EARLY_LEF) $(SLICE_EARLY_SLOW) $(SLICE_EARLY_FAST)
	$(TOP_OPENROAD) $(REPO_ROOT)/flow/scripts/top_floorplan.tcl > $(TOP_DIR)/2_floorplan.log 2>&1 || { tail -40 $(TOP_DIR)/2_floorplan.log; exit 1; }

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb $(REPO_ROOT)/flow/scripts/top_pdn.tcl
	$(TOP_OPENROAD) $(REPO_ROOT)/flow/scripts/top_pdn.tcl > $(TOP_DIR)/3_pdn.log 2>&1 || { tail -40 $(TOP_DIR)/3_pdn.log; exit 1; }

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/3_pdn.odb $(REPO_ROOT)/flow/scripts/top_scan.tcl $(SCAN_INSERT)
	$(TOP_OPENROAD) $(REPO_ROOT)/flow/scripts/top_scan.tcl > $(TOP_DIR)/4_scan.log 2>&1 || { tail -40 $(TOP_DIR)/4_scan.log; exit 1; }

$(TOP_DIR)/5_1_global_place.odb: $(TOP_DIR)/4_scan.odb $(REPO_ROOT)/flow/scripts/top_place.tcl $(SCAN_INSERT) $(REPO_ROOT)/constraints/ohrid_twc_func.sdc
	TOP_PLACE_STEP=global $(TOP_OPENROAD) $(REPO_ROOT)/flow/scripts/top_place.tcl > $(TOP_DIR)/5_1_global_place.log 2>&1 || { tail -40 $(TOP_DIR)/5_1_global_place.log; exit 1; }

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_1_global_place.odb
	TOP_PLACE_STEP=repair $(TOP_OPENROAD) $(REPO_ROOT)/flow/scripts/top_place.tcl > $(TOP_DIR)/5_place.log 2>&1 || { tail -40 $(TOP_DIR)/5_place.log; exit 1; }
	$(TOP_ENV_EARLY) QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(REPO_ROOT)/flow/scripts/top_image.tcl > $(TOP_DIR)/5_place_image.log 2>&1

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

.PHONY: top-cts top-groute top-route top-route-repair top-closure top-eco top-finish

top-cts:    $(TOP_DIR)/6_cts.odb
top-groute: $(TOP_DIR)/7_1_global_route.odb
top-route:  $(TOP_DIR)/7_route.odb
top-finish: $(TOP_DIR)/8_finish.odb $(TOP_DIR)/8_finish.gds

TOP_SCRIPTS := $(REPO_ROOT)/flow/scripts

# One session a stage, logged and timed beside its database. A fourth
# argument gives the environment of the stage, the early views by default.
define top_stage
	$(or $(4),$(TOP_ENV_EARLY)) $(2) /usr/bin/time -f "$(1) %e s %M kB" -o $(TOP_DIR)/$(1).time \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_SCRIPTS)/$(3) \
	  > $(TOP_DIR)/$(1).log 2>&1 || { tail -40 $(TOP_DIR)/$(1).log; exit 1; }
	@cat $(TOP_DIR)/$(1).time
endef

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/5_place.odb $(TOP_SCRIPTS)/top_cts.tcl $(TOP_SCRIPTS)/top_setup.tcl \
    $(TOP_SCRIPTS)/top_shift_hold.tcl
	$(call top_stage,6_cts,,top_cts.tcl)

$(TOP_DIR)/7_1_global_route.odb: $(TOP_DIR)/6_cts.odb $(TOP_SCRIPTS)/top_route.tcl $(TOP_SCRIPTS)/top_shift_hold.tcl
	$(call top_stage,7_1_global_route,TOP_ROUTE_STEP=global QT_QPA_PLATFORM=offscreen,top_route.tcl)

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/7_1_global_route.odb $(TOP_SCRIPTS)/top_route.tcl
	$(call top_stage,7_route,TOP_ROUTE_STEP=detailed,top_route.tcl)

# Closure on the routed top: slew, load, hold and setup repaired on
# extracted parasitics with the trunk's resistance at its drawn width, and
# the changed nets routed again (top_closure.tcl)
TOP_TRUNK_SPEF = $(TOP_ENV) openroad -python -no_init -no_splash $(TOP_SCRIPTS)/spef_trunk_width.py
TOP_CLOSURE_FROM ?= 7_route
top-closure: $(TOP_DIR)/7_3_closure.odb

$(TOP_DIR)/7_3_closure.odb: $(TOP_DIR)/$(TOP_CLOSURE_FROM).odb $(TOP_SCRIPTS)/top_closure.tcl \
    $(TOP_SCRIPTS)/top_setup.tcl $(TOP_SCRIPTS)/top_shift_hold.tcl $(TOP_SCRIPTS)/spef_trunk_width.py \
    $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	$(call top_stage,7_3_closure_extract,TOP_CLOSURE_STEP=extract TOP_CLOSURE_INPUT=$(TOP_CLOSURE_FROM).odb,top_closure.tcl,$(TOP_ENV))
	$(TOP_TRUNK_SPEF) $(TOP_DIR)/7_3_closure_input.odb $(TOP_DIR)/7_3_closure_before.spef \
	  $(TOP_DIR)/7_3_closure_before_tw.spef > $(TOP_DIR)/7_3_closure_trunk.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/7_3_closure_trunk.log; exit 1; }
	$(call top_stage,7_3_closure,TOP_CLOSURE_STEP=repair,top_closure.tcl,$(TOP_ENV))

# The detailed route's last faults, routed again with their neighbours; not
# in the default path (run Y1 left 658 faults where the route had left 194)
top-route-repair: $(TOP_DIR)/7_2_route_repair.odb

$(TOP_DIR)/7_2_route_repair.odb: $(TOP_DIR)/7_route.odb $(TOP_SCRIPTS)/top_route_repair.tcl
	$(call top_stage,7_2_route_repair,,top_route_repair.tcl)

# The closure route's last faults, routed again with the nets within 4 um
# (top_route_repair.tcl); without a fault the database passes unchanged.
# Z9's route left one M3 spacing fault beside a scan-enable net in the top
# row, which the router's last passes and a repair at 1 um kept.
TOP_FIX_MARGIN ?= 4.0
top-fix: $(TOP_DIR)/7_3_fix.odb

$(TOP_DIR)/7_3_fix.odb: $(TOP_DIR)/7_3_closure.odb $(TOP_SCRIPTS)/top_route_repair.tcl
	$(call top_stage,7_3_fix,TOP_ROUTE_REPAIR_INPUT=7_3_closure TOP_ROUTE_REPAIR_OUTPUT=7_3_fix TOP_ROUTE_REPAIR_MARGIN=$(TOP_FIX_MARGIN),top_route_repair.tcl,$(TOP_ENV))

# Threshold swaps on the closed top, which change no wire, on the same
# width-scaled parasitics
TOP_ECO_FROM ?= 7_3_fix
top-eco: $(TOP_DIR)/7_4_eco.odb

$(TOP_DIR)/7_4_eco.odb: $(TOP_DIR)/$(TOP_ECO_FROM).odb $(TOP_SCRIPTS)/top_eco.tcl $(TOP_SCRIPTS)/top_slvt_logic.tcl \
    $(TOP_SCRIPTS)/spef_trunk_width.py $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	$(call top_stage,7_4_eco_extract,TOP_ECO_STEP=extract TOP_ECO_INPUT=$(TOP_ECO_FROM).odb,top_eco.tcl,$(TOP_ENV))
	$(TOP_TRUNK_SPEF) $(TOP_DIR)/7_4_eco_input.odb $(TOP_DIR)/7_4_eco_before.spef \
	  $(TOP_DIR)/7_4_eco_before_tw.spef > $(TOP_DIR)/7_4_eco_trunk.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/7_4_eco_trunk.log; exit 1; }
	$(call top_stage,7_4_eco,TOP_ECO_STEP=swap TOP_ECO_INPUT=$(TOP_ECO_FROM).odb,top_eco.tcl,$(TOP_ENV))
	$(call top_stage,7_4_eco_report,TOP_ECO_STEP=report,top_eco.tcl,$(TOP_ENV))

# The finish reads the swap stage's database.
TOP_FINISH_FROM ?= 7_4_eco

$(TOP_DIR)/8_finish.odb: $(TOP_DIR)/$(TOP_FINISH_FROM).odb $(TOP_SCRIPTS)/top_finish.tcl $(TOP_SCRIPTS)/top_slvt_logic.tcl
	$(call top_stage,8_finish,QT_QPA_PLATFORM=offscreen TOP_FINISH_INPUT=$(TOP_FINISH_FROM).odb,top_finish.tcl,$(TOP_ENV))

# GDS
# The technology file lists the LEFs relative to the DEF's folder, so it is
# made there. The routed slice's GDS is merged, and is a prerequisite: taken
# by a wildcard when make started, it was missing in a clean build, and the
# top's GDS then held the slice as an empty cell (run L1). The platform has
# no layout of the SRAM model.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_GDS    ?= $(SLICE_VIEWS)/8_finish.gds
TOP_GDS_IN   := $(foreach tag,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(SLICE_GDS)
TOP_LEF_IN   := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(abspath $(SLICE_LEF))
TOP_GDS_EMPTY := fakeram_256x64

$(TOP_DIR)/8_finish.gds: $(TOP_DIR)/8_finish.odb $(SLICE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEF_IN) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=ohrid_twc \
	  -rd in_def=$(TOP_DIR)/8_finish.def -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/8_finish_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/8_finish_gds.log; exit 1; }
	@echo "slice GDS: $(if $(SLICE_GDS),$(SLICE_GDS),none, slice left empty)"
	@tail -3 $(TOP_DIR)/8_finish_gds.log
