# ------------------------------------------------------------------------------
# config.mk
# Top synthesis settings for the flow
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = spgemm
export DESIGN_NICKNAME = spgemm

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The slice RTL is read for its ports only and kept as a black box, so the
# top's netlist does not wait for the slice views.
export VERILOG_FILES    = $(TOP_VERILOG)
export SYNTH_BLACKBOXES = spgemm_slice
export SDC_FILE         = $(PROJECT)/constraints/spgemm_flow.sdc
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = $(FLOW_VT)
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = $(FLOW_SYNTH_ARGS)
