# desna_ce from its netlist to GDS, around four placed copies of ce_chain

# Seven threads, so that two top runs fit side by side on the 15 cores; the count is fixed, since a
# run repeats exactly only at the same count.
TOP_NUM_CORES ?= 7
RUN_TOP_OPENROAD = NUM_CORES=$(TOP_NUM_CORES) $(OPENROAD) -no_splash -no_init -threads $(TOP_NUM_CORES) -exit

# Partition views: placed (an abstract and timing model written here from build/ce_chain/place.odb) or
# final (the routed partition's views).
TOP_PARTITION_VIEWS ?= placed
# The route and ECO stages time the block flat to check the top's side of the partition's budgets.
TOP_FLAT_INPUTS = scripts/flat_timing.tcl constraints/ce_chain_func.sdc constraints/ce_chain_shift.sdc \
	constraints/ce_chain_budgets.sdc constraints/ce_chain_shift_budgets.sdc constraints/desna_ce_func.sdc \
	constraints/desna_ce_shift.sdc
TOP_WORK = $(TOP_BUILD)/work
# The partition's results that the top reads; another folder with the same layout can stand in.
PARTITION_DIR ?= $(CE_BUILD)
ifeq ($(TOP_PARTITION_VIEWS),final)
TOP_PARTITION_LEF = $(PARTITION_DIR)/views/ce_chain.lef
TOP_PARTITION_LIBS = $(PARTITION_DIR)/views/ce_chain_slow.lib $(PARTITION_DIR)/views/ce_chain_fast.lib
else
TOP_PARTITION_LEF = $(TOP_WORK)/ce_chain_placed.lef
TOP_PARTITION_LIBS = $(TOP_WORK)/ce_chain_placed_slow.lib $(TOP_WORK)/ce_chain_placed_fast.lib
endif
TOP_PARTITION_VIEW_FILES = $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS)

# The final views are hashed but never prerequisites, so that no top target starts the partition's own
# flow, which runs in build/ce_chain on its own.
TOP_PARTITION_VIEW_PREREQS = $(if $(filter final,$(TOP_PARTITION_VIEWS)),,$(TOP_PARTITION_VIEW_FILES))
TOP_SETUP = flow/scripts/top_setup.tcl

# The view choice is part of every stage's inputs.
top_inputs_hash = @mkdir -p $(@D) && { echo "NUM_CORES=$(TOP_NUM_CORES) VIEWS=$(TOP_PARTITION_VIEWS)"; sha256sum $(1) | sed 's| .*/| |'; } \
	| sha256sum > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# An OpenROAD stage of desna_ce, logged under build/desna_ce/logs.
run_top_stage = @mkdir -p $(TOP_BUILD)/logs && echo "openroad $(1)" && \
	PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) PARTITION_DIR=$(PARTITION_DIR) $(RUN_TOP_OPENROAD) flow/scripts/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
	{ tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }

.PHONY: partition-views-desna_ce floorplan-desna_ce place-desna_ce cts-desna_ce route-desna_ce eco-desna_ce final-desna_ce \
	check-top-floorplan check-top-floorplan-early

partition-views-desna_ce: $(TOP_WORK)/ce_chain_placed.lef
floorplan-desna_ce: $(TOP_BUILD)/pdn.odb
place-desna_ce: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png
cts-desna_ce: $(TOP_BUILD)/cts.odb
route-desna_ce: $(TOP_BUILD)/route.odb
eco-desna_ce: $(TOP_BUILD)/eco_swap.odb
final-desna_ce: $(TOP_BUILD)/final.gds runs/desna_ce_routed.png runs/desna_ce_placed.png
check-top-floorplan: $(TOP_BUILD)/check_floorplan.log

# The placed views and the tree take the partition's insertion delay from its own tree report.
TOP_INSERTION_REPORT = $(PARTITION_DIR)/reports/$(if $(filter final,$(TOP_PARTITION_VIEWS)),final_memory_clocks,cts_latency).rpt

# Abstract and timing models of the placed partition, one corner a session. The partition's database is
# hashed but not a prerequisite, so that no top target starts the partition's own flow.
$(TOP_WORK)/partition_views.inputs: implementation-inputs
	$(call top_inputs_hash,$(CE_BUILD)/place.odb $(TOP_INSERTION_REPORT) $(CE_SDC) $(TOP_SETUP) \
		flow/scripts/top_partition_views.tcl flow/scripts/liberty_limits.tcl)
$(TOP_WORK)/ce_chain_placed.lef: $(TOP_WORK)/partition_views.inputs
	@mkdir -p $(TOP_BUILD)/logs
	for corner in slow fast; do \
		CORNER=$$corner $(RUN_TOP_OPENROAD) flow/scripts/top_partition_views.tcl \
			> $(TOP_BUILD)/logs/partition_views_$$corner.log 2>&1 || exit 1; \
	done
$(TOP_WORK)/ce_chain_placed_slow.lib $(TOP_WORK)/ce_chain_placed_fast.lib: $(TOP_WORK)/ce_chain_placed.lef

# floorplan, partitions, pins and taps
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/1_synth.v $(TOP_PARTITION_VIEW_PREREQS) implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/1_synth.v $(TOP_PARTITION_VIEW_FILES) constraints/desna_ce.sdc $(TOP_SETUP) \
		flow/scripts/top_floorplan.tcl)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call run_top_stage,top_floorplan)

# power grid
$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/floorplan.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/floorplan.odb $(TOP_PARTITION_LEF) $(TOP_SETUP) flow/scripts/top_pdn.tcl)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call run_top_stage,top_pdn)

# scan flops, placement, scan segments and repair
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/pdn.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/pdn.odb $(TOP_PARTITION_LIBS) constraints/desna_ce.sdc $(TOP_SETUP) \
		flow/scripts/top_place.tcl flow/scripts/top_scan.tcl flow/scripts/mirror.tcl flow/scripts/mirror_session.tcl)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(call run_top_stage,top_place)

# clock trees and hold repair
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/place.odb $(TOP_PARTITION_LIBS) $(TOP_INSERTION_REPORT) constraints/desna_ce.sdc \
		$(TOP_SETUP) flow/scripts/clock_gates.tcl flow/scripts/top_cts.tcl)
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call run_top_stage,top_cts)

# routing to M7
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/cts.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/cts.odb $(TOP_PARTITION_LIBS) constraints/desna_ce.sdc $(TOP_SETUP) \
		flow/scripts/top_route.tcl flow/scripts/top_eco_procs.tcl $(TOP_FLAT_INPUTS))
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	$(call run_top_stage,top_route)

# Timing repair on the extracted routed layout, and rerouting of the nets that it changed, in three rounds:
# the first repairs everything on nets estimated from placement, the others size on the round before's
# extraction with a setup margin and split the two-pin nets whose extracted wires are too slow. The third
# splits the few long nets that the second one's router moved around its new repeaters (four pins up to
# 367 ps at SS after the second round of route_17, from 131 split).
TOP_ECO_MARGIN = 10
TOP_ECO_SCRIPTS = flow/scripts/top_eco.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_eco_procs.tcl \
	flow/scripts/eco_electrical.tcl $(TOP_FLAT_INPUTS)
# The routing session exits with 3 after DRT-1231 and is started again, in up to TOP_ECO_TRIES sessions.
TOP_ECO_TRIES = 6
top_eco_round = @mkdir -p $(TOP_BUILD)/logs && echo "openroad top_eco $(2)" && \
	export ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_SETUP_MARGIN=$(3) ECO_MODE=$(4) ECO_LAST=$(5) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
	PARTITION_DIR=$(PARTITION_DIR) ECO_TRIES=$(TOP_ECO_TRIES) && \
	{ $(RUN_TOP_OPENROAD) flow/scripts/top_eco.tcl > $(TOP_BUILD)/logs/top_$(2).log 2>&1 || \
		{ tail -n 30 $(TOP_BUILD)/logs/top_$(2).log; exit 1; }; } && \
	rm -f $(TOP_BUILD)/logs/top_$(2)_route.log $(TOP_BUILD)/$(2)_retry.txt && \
	for try in $$(seq $(TOP_ECO_TRIES)); do \
		$(RUN_TOP_OPENROAD) flow/scripts/top_eco_route.tcl >> $(TOP_BUILD)/logs/top_$(2)_route.log 2>&1; \
		status=$$?; [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -n 30 $(TOP_BUILD)/logs/top_$(2)_route.log; exit 1; }

$(TOP_BUILD)/eco_1.inputs: $(TOP_BUILD)/route.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/route.odb $(TOP_PARTITION_LIBS) constraints/desna_ce.sdc $(TOP_SETUP) \
		$(TOP_ECO_SCRIPTS))
$(TOP_BUILD)/eco_1.odb: $(TOP_BUILD)/eco_1.inputs
	$(call top_eco_round,route,eco_1,0,full,0)

$(TOP_BUILD)/eco_2.inputs: $(TOP_BUILD)/eco_1.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/eco_1.odb $(TOP_PARTITION_LIBS) constraints/desna_ce.sdc $(TOP_SETUP) \
		$(TOP_ECO_SCRIPTS) mk/top.mk)
$(TOP_BUILD)/eco_2.odb: $(TOP_BUILD)/eco_2.inputs
	$(call top_eco_round,eco_1,eco_2,$(TOP_ECO_MARGIN),sizing,0)

$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/eco_2.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/eco_2.odb $(TOP_PARTITION_LIBS) constraints/desna_ce.sdc $(TOP_SETUP) \
		$(TOP_ECO_SCRIPTS) mk/top.mk)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	$(call top_eco_round,eco_2,eco,$(TOP_ECO_MARGIN),sizing,0)

# Drivers that the last round's reroute left over the slew limit take a faster threshold voltage in place,
# and the stage then holds the block to the checks of the last round.
$(TOP_BUILD)/eco_swap.inputs: $(TOP_BUILD)/eco.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef $(TOP_PARTITION_LIBS) constraints/desna_ce.sdc \
		$(TOP_SETUP) $(TOP_ECO_SCRIPTS) flow/scripts/top_eco_swap.tcl)
$(TOP_BUILD)/eco_swap.odb: $(TOP_BUILD)/eco_swap.inputs
	$(call run_top_stage,top_eco_swap)

# Fill, final database, DEF and parasitics, then the GDS of the assembled block. KLayout reads the DEF
# with the platform's layer map and finds the LEFs relative to the DEF's folder. With the placed views
# there is no partition layout yet, so the four ce_chain cells stay empty in the stream.
TOP_ASAP7 = $(FLOW_HOME)/platforms/asap7
TOP_STREAM_LEFS = $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TOP_PARTITION_LEF))
TOP_STREAM_GDS = $(foreach vt,L R SL,$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(if $(filter final,$(TOP_PARTITION_VIEWS)),$(PARTITION_DIR)/final.gds)
TOP_EMPTY_CELLS = $(if $(filter final,$(TOP_PARTITION_VIEWS)),fake.*,ce_chain|fake.*)

$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/eco_swap.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/eco_swap.odb $(TOP_PARTITION_VIEW_FILES) $(TOP_SETUP) flow/scripts/top_finish.tcl)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.inputs
	$(call run_top_stage,top_finish)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_ASAP7)/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='$(TOP_EMPTY_CELLS)' klayout -zz -rd design_name=desna_ce -rd in_def=$(TOP_BUILD)/final.def \
		-rd in_files="$(TOP_STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/stream.log 2>&1 || \
		{ tail -n 30 $(TOP_BUILD)/logs/stream.log; exit 1; }

# layout picture of the routed top, M2 to M7, from its GDS
$(TOP_BUILD)/routed_picture.inputs: $(TOP_BUILD)/final.gds implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/final.gds flow/scripts/routed_picture.py)
runs/desna_ce_routed.png: $(TOP_BUILD)/routed_picture.inputs
	klayout -b -r flow/scripts/routed_picture.py -rd gds=$(TOP_BUILD)/final.gds -rd image=$@ -rd upper=1 \
		> $(TOP_BUILD)/logs/routed_picture.log 2>&1

# layout picture of the placed top
$(TOP_BUILD)/picture.inputs: $(TOP_BUILD)/place.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/place.odb $(TOP_SETUP) flow/scripts/top_picture.tcl)
$(TOP_BUILD)/place.png: $(TOP_BUILD)/picture.inputs
	STAGE=place $(RUN_TOP_OPENROAD) flow/scripts/top_picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	convert $(TOP_BUILD)/place.svg $@

# floorplan targets of the top, held on the placed database
$(TOP_BUILD)/check_floorplan.inputs: $(TOP_BUILD)/place.odb implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/place.odb $(TOP_SETUP) scripts/check_top_floorplan.tcl)
$(TOP_BUILD)/check_floorplan.log: $(TOP_BUILD)/check_floorplan.inputs
	DATABASE=$(TOP_BUILD)/place.odb $(OPENROAD) -no_splash -no_init -exit scripts/check_top_floorplan.tcl > $@.new 2>&1; \
		status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

# The same floorplan targets on the power grid's database, ahead of placement (CI runs this one).
check-top-floorplan-early: $(TOP_BUILD)/pdn.odb
	DATABASE=$(TOP_BUILD)/pdn.odb $(OPENROAD) -no_splash -no_init -exit scripts/check_top_floorplan.tcl

# picture of the final top's cells by unit, filler left out, for the run record
$(TOP_BUILD)/final_picture.inputs: $(TOP_BUILD)/final.gds implementation-inputs
	$(call top_inputs_hash,$(TOP_BUILD)/final.odb $(TOP_SETUP) flow/scripts/top_picture.tcl)
runs/desna_ce_placed.png: $(TOP_BUILD)/final_picture.inputs
	STAGE=final $(RUN_TOP_OPENROAD) flow/scripts/top_picture.tcl > $(TOP_BUILD)/logs/final_picture.log 2>&1
	convert $(TOP_BUILD)/final.svg $@
