# ------------------------------------------------------------------------------
# config.mk
# Slice synthesis settings for the flow
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = spgemm_slice
export DESIGN_NICKNAME = spgemm_slice

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES   = $(SLICE_VERILOG)
export SDC_FILE        = $(PROJECT)/constraints/spgemm_slice_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Mapped at the slow corner with the speed script and no adder map, because
# the stock full-adder cells leave the FP32 datapaths short of 1 ns.
export CORNER                 = WC
export ASAP7_USE_VT           = $(FLOW_VT)
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = $(FLOW_SYNTH_ARGS)
