# ce_chain synthesis in ORFS; the later stages are flow/scripts/*.tcl

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ce_chain
export DESIGN_NICKNAME = ce_chain
export PLATFORM = asap7

# sources
DESIGN_JSON := $(PROJECT_DIR)/designs/ce_chain.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
TOP_ONLY := desna_ce ce_axi_regs ce_noise_combiner ce_merge ce_symbol_pipe reset_sync
RTL_FILES := rtl/ce_pkg.sv $(filter-out rtl/ce_pkg.sv $(TOP_ONLY:%=rtl/%.sv),$(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
endif
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/ce_chain.sdc
export SYNTH_HDL_FRONTEND = slang

# memories
MACROS = fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# libraries: LVT first, so flops and clock gates are LVT. SLVT is left to timing repair, which uses it
# only where a path needs it (SLVT at most a quarter of the cells).
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# mapping for speed at this clock: no FAx1/HAxp5 adder map and ABC only once, with the speed script.
# DFFHQx4 has no scan twin, so the Makefile adds it to DONT_USE_CELLS on make's command line.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
