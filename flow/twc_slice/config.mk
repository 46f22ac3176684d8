# ------------------------------------------------------------------------------
# config.mk: synthesis settings of the twc_slice partition
# ------------------------------------------------------------------------------

# Design
export DESIGN_NAME          = twc_slice
export DESIGN_NICKNAME      = twc_slice
export PLATFORM             = asap7
export VERILOG_FILES        = $(SLICE_VERILOG)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(REPO_ROOT)/constraints/twc_slice_func.sdc

# SRAM views
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to ABC
# for the critical cones and is counted against the 28% limit after placement.
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

# Mapping
# The stock FAx1/HAxp5 adder map and ABC inside 'synth' give slow arithmetic at
# this size: map adders in ABC with the speed script against the func period.
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export ABC_CLOCK_PERIOD_IN_PS = 888
export SYNTH_HIERARCHICAL   = 0
