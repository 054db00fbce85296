# Hand-off views of ce_chain and desna_ce for the integrator, from both levels' final databases

# Each input folder holds a level's final.odb, final.v, final.spef and final.gds, as build/ce_chain and
# build/desna_ce do; a kept copy of them can stand in.
HANDOFF_CE_DIR ?= $(CE_BUILD)
HANDOFF_TOP_DIR ?= $(TOP_BUILD)
HANDOFF_DIR ?= build/handoff
HANDOFF_NUM_CORES ?= 2
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_WORK = $(HANDOFF_DIR)/work
# input slew of the comparison: each pin's limit in the model, or a number of ps for every input
HANDOFF_COMPARE_SLEW ?= limit
HANDOFF_ENV = HANDOFF_CE_DIR=$(HANDOFF_CE_DIR) HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	NUM_CORES=$(HANDOFF_NUM_CORES)
HANDOFF_OPENROAD = $(OPENROAD) -no_splash -no_init -threads $(HANDOFF_NUM_CORES) -exit
PYTHON_EXE ?= python3

# One OpenROAD session of the views script: level, then corner or mode.
handoff_session = echo "openroad handoff $(1) $(2)" && \
	HANDOFF_LEVEL=$(1) HANDOFF_SESSION=$(2) $(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl \
		> $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }

.PHONY: handoff handoff-views pin-order handoff-compare

# in sequence, because the views start from an empty folder
handoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-order
	$(PYTHON_EXE) scripts/check_handoff.py --dir $(HANDOFF_DIR)

# partition first, since the top's constraints are read against the partition's new models
handoff-views:
	@rm -rf $(HANDOFF_DIR)/ce_chain $(HANDOFF_DIR)/desna_ce $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) $(HANDOFF_DIR)/ce_chain $(HANDOFF_DIR)/desna_ce
	@for session in slow fast func shift; do $(call handoff_session,ce_chain,$$session); done
	cp $(HANDOFF_CE_DIR)/final.gds $(HANDOFF_DIR)/ce_chain/ce_chain.gds
	cp $(HANDOFF_CE_DIR)/final.spef $(HANDOFF_DIR)/ce_chain/ce_chain.spef
	@for session in func shift; do $(call handoff_session,desna_ce,$$session); done
	@for corner in slow fast; do for step in slews model; do \
		echo "sta handoff desna_ce $$step $$corner"; \
		MODEL_STEP=$$step MODEL_CORNER=$$corner MODEL_TOP_DIR=$(HANDOFF_TOP_DIR) MODEL_PARTITION_DIR=$(HANDOFF_CE_DIR) \
		MODEL_OUTPUT=$(HANDOFF_DIR)/desna_ce/desna_ce_$$corner.lib MODEL_SLEWS=$(HANDOFF_WORK)/desna_ce_$${corner}_slews.tcl \
			sta -no_init -no_splash -threads $(HANDOFF_NUM_CORES) -exit scripts/handoff_model.tcl \
			> $(HANDOFF_LOGS)/desna_ce_$${step}_$$corner.log 2>&1 || \
			{ tail -n 30 $(HANDOFF_LOGS)/desna_ce_$${step}_$$corner.log; exit 1; }; \
	done; done
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_DIR)/desna_ce/desna_ce.gds
	cp $(HANDOFF_TOP_DIR)/final.spef $(HANDOFF_DIR)/desna_ce/desna_ce.spef

# pin-order section of the integration notes and the integrator's pin files
pin-order:
	@mkdir -p $(HANDOFF_LOGS)
	PIN_DATABASE=$(HANDOFF_TOP_DIR)/final.odb PIN_DOCUMENT=doc/integration.rst \
	PIN_CSV=$(HANDOFF_DIR)/desna_ce/desna_ce_pins.csv PIN_TCL=$(HANDOFF_DIR)/desna_ce/desna_ce_pins.tcl \
		$(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/pin_order.tcl > $(HANDOFF_LOGS)/pin_order.log 2>&1; \
		status=$$?; tail -n 5 $(HANDOFF_LOGS)/pin_order.log; exit $$status

# the top's timing model against the flat block, port by port; fails where the model is optimistic
handoff-compare:
	COMPARE_TOP_DIR=$(HANDOFF_TOP_DIR) COMPARE_PARTITION_DIR=$(HANDOFF_CE_DIR) \
	COMPARE_MODEL_DIR=$(HANDOFF_DIR)/desna_ce COMPARE_WORK=$(HANDOFF_DIR)/compare COMPARE_SLEW=$(HANDOFF_COMPARE_SLEW) \
		sta -no_init -no_splash -exit scripts/model_compare.tcl
