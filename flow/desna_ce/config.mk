# desna_ce synthesis in ORFS, with ce_chain as a black box

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = desna_ce
export DESIGN_NICKNAME = desna_ce
export PLATFORM = asap7

# sources
DESIGN_JSON := $(PROJECT_DIR)/designs/desna_ce.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
RTL_FILES := rtl/ce_pkg.sv $(filter-out rtl/ce_pkg.sv,$(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
endif
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/desna_ce.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ce_chain

# The partition's memory wrappers are in the file list, and slang checks them even unused.
MACROS = fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# libraries: LVT first, so flops and clock gates are LVT. SLVT is left to timing repair, because with it
# in synthesis 26.3% of the top's cells were SLVT, over the specification's quarter.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# mapping for speed at this clock, as for ce_chain
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
