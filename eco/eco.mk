# Release 1.2: DROP_CAUSE as an ECO on the routed top of release 1.1
#
# Kept for reference, outside the build: the design now carries DROP_CAUSE in rtl/, so these targets no
# longer apply. They run at commit 696aec9, where this file was mk/eco.mk.

# The patched copy of the sources. rtl/ and everything that builds release 1.1 stay as they are; the patches
# in eco/ apply in name order to a copy of rtl/, model/, tb/ and tests/, and the bench's cases are
# generated again from the patched model inside the copy.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.sh tb/models/*.v tests/bench/*.py tests/bench/*.sv)) \
	$(ECO_PATCHES) mk/eco.mk

.PHONY: eco-source
eco-source: $(ECO_SRC)/.done

$(ECO_DIR)/source.inputs: implementation-inputs
	$(call inputs_hash,$(ECO_SOURCE_INPUTS))
$(ECO_SRC)/.done: $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py && python3 tests/bench/low_shift.py
	touch $@

# Synthesis of the patched copy, as for release 1.1 (files.synth of the ECO's sign-off)
ECO_SYNTH_INPUTS = $(addprefix $(ECO_SRC)/,$(call rtl_files,designs/desna_ce.json)) designs/desna_ce.json \
	flow/desna_ce/config.mk flow/desna_ce_eco/config.mk constraints/desna_ce.sdc
.PHONY: synth-eco
synth-eco: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/synth.inputs: $(ECO_SRC)/.done implementation-inputs
	$(call inputs_hash,$(ECO_SYNTH_INPUTS))
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.inputs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/desna_ce_eco/config.mk WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs clean_synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/desna_ce_eco/config.mk WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs \
		$(CURDIR)/$(ECO_DIR)/orfs/results/asap7/desna_ce/base/1_2_yosys.v
	cp $(ECO_DIR)/orfs/results/asap7/desna_ce/base/1_2_yosys.v $@
	cp $(ECO_DIR)/orfs/reports/asap7/desna_ce/base/synth_stat.txt $(ECO_DIR)/synth_stat.txt

# The patch: the cones of the endpoints whose function differs between the two syntheses, cut where the
# released database already has a net of the same function
ECO_BUILD = build/desna_ce_eco
.PHONY: eco-patch eco-drop-cause
eco-patch: $(ECO_BUILD)/patch.json

$(ECO_BUILD)/patch.inputs: $(ECO_DIR)/1_synth.v implementation-inputs
	$(call inputs_hash,$(TOP_BUILD)/1_synth.v $(ECO_DIR)/1_synth.v $(TOP_BUILD)/final.v $(CE_BUILD)/views/ce_chain.lef \
		scripts/eco_cones.py scripts/netlist.py)
$(ECO_BUILD)/patch.json: $(ECO_BUILD)/patch.inputs
	python3 scripts/eco_cones.py --old $(TOP_BUILD)/1_synth.v --new $(ECO_DIR)/1_synth.v \
		--macro ce_chain=$(CE_BUILD)/views/ce_chain.lef --database-netlist $(TOP_BUILD)/final.v \
		--work $(ECO_BUILD)/cones --out $@ | tee $(ECO_BUILD)/patch.log

# The released database and its parasitics are the start; neither is rebuilt here, so that the ECO never
# starts release 1.1's flow.
ECO_RUN = TOP_BUILD_DIR=$(ECO_BUILD) PARTITION_VIEWS=final PARTITION_DIR=$(CE_BUILD) $(RUN_TOP_OPENROAD)
$(ECO_BUILD)/start.inputs: implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef)
$(ECO_BUILD)/start.odb: $(ECO_BUILD)/start.inputs
	cp $(TOP_BUILD)/final.odb $@
	cp $(TOP_BUILD)/final.spef $(ECO_BUILD)/start.spef

# the edit, placement and repair of the patch, then the routing of the nets that it changed, which is
# started again after DRT-1231 (top_eco_route.tcl)
$(ECO_BUILD)/eco.inputs: $(ECO_BUILD)/start.odb $(ECO_BUILD)/patch.json implementation-inputs
	$(call top_inputs_hash,$(ECO_BUILD)/start.inputs $(ECO_BUILD)/patch.json $(CE_BUILD)/views/ce_chain_slow.lib \
		$(CE_BUILD)/views/ce_chain_fast.lib constraints/desna_ce.sdc $(TOP_SETUP) flow/scripts/eco_drop_cause.tcl flow/scripts/eco_procs.tcl \
		$(TOP_ECO_SCRIPTS))
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.inputs
	@mkdir -p $(ECO_BUILD)/logs && echo "openroad eco_drop_cause" && \
	export ECO_PATCH=$(ECO_BUILD)/patch.json ECO_INPUT=start ECO_OUTPUT=eco ECO_MODE=full ECO_LAST=0 && \
	{ $(ECO_RUN) flow/scripts/eco_drop_cause.tcl > $(ECO_BUILD)/logs/eco_drop_cause.log 2>&1 || \
		{ tail -n 30 $(ECO_BUILD)/logs/eco_drop_cause.log; exit 1; }; } && \
	rm -f $(ECO_BUILD)/logs/eco_route.log $(ECO_BUILD)/eco_retry.txt && \
	for try in 1 2 3; do \
		$(ECO_RUN) flow/scripts/top_eco_route.tcl >> $(ECO_BUILD)/logs/eco_route.log 2>&1; \
		status=$$?; [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -n 30 $(ECO_BUILD)/logs/eco_route.log; exit 1; }

# Repair on the extracted wires of the routed patch, by threshold-voltage swaps in place: setup against the
# ECO margin, and a faster driver for any pin over the slew limit. No wire changes, so the round needs no
# routing. (The top's own sizing round places repeaters, and the released database's fillers leave it no
# free site.)
$(ECO_BUILD)/patch_2.inputs: $(ECO_BUILD)/eco.odb implementation-inputs
	$(call top_inputs_hash,$(ECO_BUILD)/eco.odb $(CE_BUILD)/views/ce_chain_slow.lib $(CE_BUILD)/views/ce_chain_fast.lib \
		constraints/desna_ce.sdc $(TOP_SETUP) flow/scripts/eco_size.tcl flow/scripts/eco_procs.tcl $(TOP_ECO_SCRIPTS))
$(ECO_BUILD)/patch_2.odb: $(ECO_BUILD)/patch_2.inputs
	@mkdir -p $(ECO_BUILD)/logs && echo "openroad eco_size" && \
	ECO_SETUP_MARGIN=$(TOP_ECO_MARGIN) $(ECO_RUN) flow/scripts/eco_size.tcl > $(ECO_BUILD)/logs/eco_size.log 2>&1 || \
		{ tail -n 30 $(ECO_BUILD)/logs/eco_size.log; exit 1; }
eco-drop-cause: $(ECO_BUILD)/patch_2.odb

# fill, final database and parasitics, the report of the new nets, then the GDS as for release 1.1
.PHONY: final-desna_ce_eco
final-desna_ce_eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/patch_2.odb implementation-inputs
	$(call top_inputs_hash,$(ECO_BUILD)/patch_2.odb $(CE_BUILD)/views/ce_chain.lef $(TOP_SETUP) flow/scripts/eco_finish.tcl flow/scripts/eco_procs.tcl)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.inputs
	@mkdir -p $(ECO_BUILD)/logs && echo "openroad eco_finish" && \
	{ $(ECO_RUN) flow/scripts/eco_finish.tcl > $(ECO_BUILD)/logs/eco_finish.log 2>&1 || \
		{ tail -n 30 $(ECO_BUILD)/logs/eco_finish.log; exit 1; }; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_ASAP7)/KLayout/asap7.lyt \
		--output $(ECO_BUILD)/klayout.lyt --lef-files $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(CE_BUILD)/views/ce_chain.lef) \
		--reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=desna_ce -rd in_def=$(ECO_BUILD)/final.def \
		-rd in_files="$(foreach vt,L R SL,$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CE_BUILD)/final.gds" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/stream.log 2>&1 || \
		{ tail -n 30 $(ECO_BUILD)/logs/stream.log; exit 1; }

# The own checks on the ECO's final database, as for release 1.1: scan shift with the new chain lengths,
# the four-state run of the patched RTL, flat timing and the budget table, the targets, the hand-off
# views and their comparison, and the aclk window.
ECO_CHECK_WORK = build/checks_eco
ECO_CHECK_VARS = CHECK_WORK=$(ECO_CHECK_WORK) TOP_CHECK_NETLIST=$(ECO_BUILD)/final.v TOP_CHECK_DATABASE=$(ECO_BUILD)/final.odb \
	LATENCY_NETLIST=$(ECO_DIR)/1_synth.v FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v FLAT_TOP_SPEF=$(ECO_BUILD)/final.spef \
	FLAT_TABLE=runs/desna_ce_eco_budget_table
.PHONY: own-checks-eco handoff-eco xcheck-eco
xcheck-eco: $(ECO_SRC)/.done
	scripts/xcheck.sh $(ECO_CHECK_WORK)/xcheck $(ECO_SRC)/rtl

handoff-eco:
	@$(MAKE) --no-print-directory HANDOFF_TOP_DIR=$(ECO_BUILD) HANDOFF_DIR=build/handoff_eco handoff
	@$(MAKE) --no-print-directory HANDOFF_TOP_DIR=$(ECO_BUILD) HANDOFF_DIR=build/handoff_eco handoff-compare

own-checks-eco:
	@status=0; \
	for target in scan-sim-desna_ce flat-timing budgets-check check-targets; do \
		$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory xcheck-eco || status=1; \
	$(MAKE) --no-print-directory handoff-eco || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) ACLK_WORK=$(ECO_CHECK_WORK)/aclk_window \
		ACLK_RECORD=runs/desna_ce_eco_aclk_window.rst aclk-window || status=1; \
	exit $$status

# picture of the ECO: new cells and the nets it routed over the released top
$(ECO_BUILD)/picture.inputs: $(ECO_BUILD)/final.gds implementation-inputs
	$(call top_inputs_hash,$(ECO_BUILD)/final.odb $(ECO_BUILD)/reports/eco_changes.txt $(TOP_SETUP) flow/scripts/eco_picture.tcl)
runs/desna_ce_eco.png: $(ECO_BUILD)/picture.inputs
	TOP_BUILD_DIR=$(ECO_BUILD) $(RUN_TOP_OPENROAD) flow/scripts/eco_picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
	convert $(ECO_BUILD)/eco_picture.svg $@
final-desna_ce_eco: runs/desna_ce_eco.png
