# Desna-CE build

# ---------------------------------------------------------------------------------------------------
# Implementation: synthesis of both levels, and ce_chain through placement
# ---------------------------------------------------------------------------------------------------

# Runs repeat exactly only at a fixed thread count.
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(ORFS_DONT_USE)"
RUN_OPENROAD = NUM_CORES=$(NUM_CORES) $(OPENROAD) -no_splash -no_init -threads $(NUM_CORES) -exit

CE_BUILD = build/ce_chain
TOP_BUILD = build/desna_ce
CE_SETUP = flow/scripts/setup.tcl
CE_SDC = constraints/ce_chain.sdc constraints/ce_chain_budgets.sdc

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stage is redone when the content of its inputs changes, not their dates. Its .inputs file holds
# the sha256 of the inputs and the thread count, and is rewritten only when that differs.
inputs_hash = @mkdir -p $(@D) && { echo "NUM_CORES=$(NUM_CORES)"; sha256sum $(1); } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# An OpenROAD stage of ce_chain, logged under build/ce_chain/logs.
run_stage = @mkdir -p $(CE_BUILD)/logs && echo "openroad $(1)" && \
	$(RUN_OPENROAD) flow/scripts/$(1).tcl > $(CE_BUILD)/logs/$(1).log 2>&1 || \
	{ tail -n 30 $(CE_BUILD)/logs/$(1).log; exit 1; }

.PHONY: synth-ce_chain floorplan-ce_chain place-ce_chain synth-desna_ce check-floorplan implementation-inputs

synth-ce_chain: $(CE_BUILD)/1_synth.v
floorplan-ce_chain: $(CE_BUILD)/pdn.odb
place-ce_chain: $(CE_BUILD)/place.odb $(CE_BUILD)/place.png
synth-desna_ce: $(TOP_BUILD)/1_synth.v
check-floorplan: $(CE_BUILD)/check_floorplan.log

# ce_chain synthesis
CE_SYNTH_INPUTS = $(call rtl_files,designs/ce_chain.json) designs/ce_chain.json flow/ce_chain/config.mk \
	constraints/ce_chain.sdc
$(CE_BUILD)/synth.inputs: implementation-inputs
	$(call inputs_hash,$(CE_SYNTH_INPUTS))
$(CE_BUILD)/1_synth.v: $(CE_BUILD)/synth.inputs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ce_chain/config.mk WORK_HOME=$(CURDIR)/$(CE_BUILD)/orfs clean_synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ce_chain/config.mk WORK_HOME=$(CURDIR)/$(CE_BUILD)/orfs synth
	cp $(CE_BUILD)/orfs/results/asap7/ce_chain/base/1_2_yosys.v $@
	cp $(CE_BUILD)/orfs/reports/asap7/ce_chain/base/synth_stat.txt $(CE_BUILD)/synth_stat.txt

# ce_chain floorplan, taps and power grid
$(CE_BUILD)/floorplan.inputs: $(CE_BUILD)/1_synth.v implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/1_synth.v $(CE_SDC) $(CE_SETUP) flow/scripts/floorplan.tcl)
$(CE_BUILD)/floorplan.odb: $(CE_BUILD)/floorplan.inputs
	$(call run_stage,floorplan)

$(CE_BUILD)/taps.inputs: $(CE_BUILD)/floorplan.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/floorplan.odb $(CE_SETUP) flow/scripts/taps.tcl)
$(CE_BUILD)/taps.odb: $(CE_BUILD)/taps.inputs
	$(call run_stage,taps)

$(CE_BUILD)/pdn.inputs: $(CE_BUILD)/taps.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/taps.odb $(CE_SETUP) flow/scripts/pdn.tcl)
$(CE_BUILD)/pdn.odb: $(CE_BUILD)/pdn.inputs
	$(call run_stage,pdn)

# ce_chain scan flops and placement
$(CE_BUILD)/scan.inputs: $(CE_BUILD)/pdn.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/pdn.odb $(CE_SETUP) flow/scripts/scan_swap.tcl)
$(CE_BUILD)/scan.odb: $(CE_BUILD)/scan.inputs
	$(call run_stage,scan_swap)

$(CE_BUILD)/place.inputs: $(CE_BUILD)/scan.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/scan.odb $(CE_SDC) $(CE_SETUP) flow/scripts/place.tcl flow/scripts/mirror.tcl flow/scripts/mirror_session.tcl \
		flow/scripts/scan_stitch.tcl)
$(CE_BUILD)/place.odb: $(CE_BUILD)/place.inputs
	$(call run_stage,place)

# layout picture, coloured by unit
$(CE_BUILD)/picture.inputs: $(CE_BUILD)/place.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/place.odb $(CE_SETUP) flow/scripts/picture.tcl flow/scripts/picture.py)
$(CE_BUILD)/place.png: $(CE_BUILD)/picture.inputs
	STAGE=place $(RUN_OPENROAD) flow/scripts/picture.tcl > $(CE_BUILD)/logs/picture.log 2>&1
	klayout -b -r flow/scripts/picture.py -rd boxes=$(CE_BUILD)/place.boxes -rd image=$@ >> $(CE_BUILD)/logs/picture.log 2>&1

# ce_chain floorplan and scan targets, held on the placed database
$(CE_BUILD)/check_floorplan.inputs: $(CE_BUILD)/place.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/place.odb $(CE_SETUP) scripts/check_floorplan.tcl)
$(CE_BUILD)/check_floorplan.log: $(CE_BUILD)/check_floorplan.inputs
	DATABASE=$(CE_BUILD)/place.odb $(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl > $@.new 2>&1; \
		status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

# desna_ce synthesis, ce_chain a black box. Linking in OpenROAD needs the partition's views, so ORFS
# stops at its Yosys netlist.
TOP_SYNTH_INPUTS = $(call rtl_files,designs/desna_ce.json) designs/desna_ce.json flow/desna_ce/config.mk \
	constraints/desna_ce.sdc
$(TOP_BUILD)/synth.inputs: implementation-inputs
	$(call inputs_hash,$(TOP_SYNTH_INPUTS))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.inputs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/desna_ce/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs clean_synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/desna_ce/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
		$(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/desna_ce/base/1_2_yosys.v
	cp $(TOP_BUILD)/orfs/results/asap7/desna_ce/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/desna_ce/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# The hash files are checked on every run.
implementation-inputs:

# ---------------------------------------------------------------------------------------------------
# Tests, checks and later stages
# ---------------------------------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))
