# Release 1.2: synthesis of the patched copy of the top's sources (make eco-source), as for release 1.1

ECO_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_CONFIG_DIR)/../desna_ce/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/build/eco/src/,$(RTL_FILES))
