# ORFS synthesis of npe_slice

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME = npe_slice
export DESIGN_NICKNAME = npe_slice
export PLATFORM = asap7

# sources
# The SRAM macros are black boxes from their Liberty views, so no model file is read here.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# library
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# mapping
# An empty adder map and no ABC pass inside synth leave the adders to the final ABC run,
# which maps them for delay at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# hierarchy
# Flat synthesis, because kept module boundaries stopped constants at the compressor inputs, which then held
# logic that served no function and one tie cell with 2,548 loads.
export SYNTH_HIERARCHICAL = 0
