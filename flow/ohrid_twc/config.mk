# ------------------------------------------------------------------------------
# config.mk: ORFS synthesis settings of the top level
# ------------------------------------------------------------------------------

export PLATFORM               = asap7
export DESIGN_NAME            = ohrid_twc
export DESIGN_NICKNAME        = ohrid_twc

# Sources
export PROJECT_DIR           ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export NUM_SLICES            ?= 6
export TOP_RTL               ?= $(filter-out %/twc_slice.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES          = $(TOP_RTL)
export VERILOG_TOP_PARAMS     = NUM_SLICES $(NUM_SLICES)
export SDC_FILE               = $(PROJECT_DIR)/constraints/ohrid_twc_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# The slice is a hardened block: its Liberty view turns the RTL module into a
# black box, and only its abstract reaches the database.
export SLICE_LEF             ?= $(PROJECT_DIR)/build/twc_slice/twc_slice.lef
export SLICE_LIB_SLOW        ?= $(PROJECT_DIR)/build/twc_slice/twc_slice_slow.lib
export ADDITIONAL_LEFS        = $(SLICE_LEF)
export ADDITIONAL_LIBS        = $(SLICE_LIB_SLOW)

# The slice's own files are read too. The SRAM's view resolves its wrapper, and
# none of it reaches the top's netlist.
export ADDITIONAL_LIBS       += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The four units keep their modules, so that placement can find their cells.
export SYNTH_HIERARCHICAL     = 0
export TOP_UNITS              = twc_register_file twc_mesh_setup twc_fetch_engine twc_output_collector

# Reset-tree stages and repeaters hold equal registers, one copy for each
# destination. Kept as modules, they are not merged into one copy that would
# serve the whole die.
export TOP_KEEP_MODULES       = twc_reset_stage twc_repeater
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/top_synth_keep.tcl

# Mapping
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 888
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
