PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = asrc
export DESIGN_NICKNAME = asrc

# sources
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES       = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE            = $(PROJECT_DIR)/constraints/asrc_func.sdc
export SYNTH_HDL_FRONTEND  = slang

# macros, black boxes in synthesis
MACROS = fakeram7_256x256 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# libraries
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping
export SYNTH_SCRIPT       = $(PROJECT_DIR)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL = 0
# state registers keep the RTL's encoding, because a one-hot recoding of the divider's owner
# register left sign-off unable to match its registers to the RTL
export SYNTH_ARGS         = -noabc -nofsm
export ADDER_MAP_FILE     =
# the area script maps for delay despite its name, and leaves far shorter
# paths than the speed script, for a tenth more cells
export ABC_AREA           = 1
