# ce_chain from the placed database to GDS, its views for the top, and its sign-off run

CE_ROUTE_SETUP = $(CE_SETUP) flow/scripts/route_setup.tcl
CE_VIEWS = $(CE_BUILD)/views
CE_VIEW_CORNERS = slow typical fast

.PHONY: cts-ce_chain groute-ce_chain route-ce_chain eco-ce_chain final-ce_chain views-ce_chain signoff-ce_chain

cts-ce_chain: $(CE_BUILD)/cts.odb
groute-ce_chain: $(CE_BUILD)/groute.odb
route-ce_chain: $(CE_BUILD)/route.odb
eco-ce_chain: $(CE_BUILD)/eco.odb
final-ce_chain: $(CE_BUILD)/final.gds runs/ce_chain_routed.png runs/ce_chain_placed.png
views-ce_chain: $(CE_VIEWS)/ce_chain.lef
signoff-ce_chain: $(CE_BUILD)/final.gds $(CE_VIEWS)/ce_chain.lef
	signoff run signoff/ce_chain.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out build/signoff/ce_chain

# clock tree and repair
$(CE_BUILD)/cts.inputs: $(CE_BUILD)/place.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/place.odb $(CE_SDC) $(CE_ROUTE_SETUP) flow/scripts/clock_gates.tcl flow/scripts/cts.tcl flow/scripts/mirror.tcl flow/scripts/mirror_session.tcl)
$(CE_BUILD)/cts.odb: $(CE_BUILD)/cts.inputs
	$(call run_stage,cts)

# global routing and repair, then detailed routing
$(CE_BUILD)/groute.inputs: $(CE_BUILD)/cts.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/cts.odb $(CE_SDC) $(CE_ROUTE_SETUP) flow/scripts/groute.tcl)
$(CE_BUILD)/groute.odb: $(CE_BUILD)/groute.inputs
	$(call run_stage,groute)

$(CE_BUILD)/route.inputs: $(CE_BUILD)/groute.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/groute.odb $(CE_BUILD)/route.guide $(CE_ROUTE_SETUP) flow/scripts/route.tcl)
$(CE_BUILD)/route.odb: $(CE_BUILD)/route.inputs
	$(call run_stage,route)

# fill, final database, netlist, DEF and parasitics, then the GDS. KLayout reads the DEF with the
# platform's layer map and finds the LEFs relative to the DEF's folder. The memories have no layout, so
# their cells stay empty in the stream.
ASAP7 = $(FLOW_HOME)/platforms/asap7
CE_STREAM_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(ASAP7)/lef/$(macro).lef)
CE_STREAM_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# timing repair on the extracted routed layout, and rerouting of the nets that it changed, in four rounds:
# a full repair, a sizing round on its extraction with a setup margin, a second full repair with the same
# margin for the paths that sizing alone cannot reach (buffers to remove, pins to swap, loads to split),
# and a last sizing round, which must leave no violation. The sizing rounds also repair slews near the
# limit.
CE_ECO_MARGIN = 10
eco_round = @mkdir -p $(CE_BUILD)/logs && echo "openroad eco $(2)" && \
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_SETUP_MARGIN=$(3) ECO_MODE=$(4) ECO_LAST=$(5) $(RUN_OPENROAD) flow/scripts/eco.tcl \
		> $(CE_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(CE_BUILD)/logs/$(2).log; exit 1; }
CE_ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/eco_electrical.tcl

$(CE_BUILD)/eco_1.inputs: $(CE_BUILD)/route.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/route.odb $(CE_SDC) $(CE_ROUTE_SETUP) $(CE_ECO_SCRIPTS))
$(CE_BUILD)/eco_1.odb: $(CE_BUILD)/eco_1.inputs
	$(call eco_round,route,eco_1,0,full,0)

$(CE_BUILD)/eco_2.inputs: $(CE_BUILD)/eco_1.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/eco_1.odb $(CE_SDC) $(CE_ROUTE_SETUP) $(CE_ECO_SCRIPTS) mk/partition.mk)
$(CE_BUILD)/eco_2.odb: $(CE_BUILD)/eco_2.inputs
	$(call eco_round,eco_1,eco_2,$(CE_ECO_MARGIN),sizing,0)

$(CE_BUILD)/eco_3.inputs: $(CE_BUILD)/eco_2.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/eco_2.odb $(CE_SDC) $(CE_ROUTE_SETUP) $(CE_ECO_SCRIPTS) mk/partition.mk)
$(CE_BUILD)/eco_3.odb: $(CE_BUILD)/eco_3.inputs
	$(call eco_round,eco_2,eco_3,$(CE_ECO_MARGIN),full,0)

$(CE_BUILD)/eco.inputs: $(CE_BUILD)/eco_3.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/eco_3.odb $(CE_SDC) $(CE_ROUTE_SETUP) $(CE_ECO_SCRIPTS) mk/partition.mk)
$(CE_BUILD)/eco.odb: $(CE_BUILD)/eco.inputs
	$(call eco_round,eco_3,eco,$(CE_ECO_MARGIN),sizing,1)

$(CE_BUILD)/final.inputs: $(CE_BUILD)/eco.odb implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/eco.odb $(CE_SDC) $(CE_ROUTE_SETUP) flow/scripts/finish.tcl)
$(CE_BUILD)/final.gds: $(CE_BUILD)/final.inputs
	$(call run_stage,finish)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(CE_BUILD)/klayout.lyt --lef-files $(CE_STREAM_LEFS) --reference-dir $(CE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ce_chain -rd in_def=$(CE_BUILD)/final.def \
		-rd in_files="$(CE_STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(CE_BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(CE_BUILD)/logs/stream.log 2>&1 || \
		{ tail -n 30 $(CE_BUILD)/logs/stream.log; exit 1; }

# abstract and timing views, one corner a session
$(CE_BUILD)/views.inputs: $(CE_BUILD)/final.gds implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/final.odb $(CE_BUILD)/final.spef constraints/ce_chain_views.sdc \
		$(CE_ROUTE_SETUP) flow/scripts/views.tcl flow/scripts/liberty_limits.tcl)
$(CE_VIEWS)/ce_chain.lef: $(CE_BUILD)/views.inputs
	@mkdir -p $(CE_VIEWS) $(CE_BUILD)/logs
	@for corner in $(CE_VIEW_CORNERS); do \
		echo "openroad views $$corner"; \
		VIEW_CORNER=$$corner $(RUN_OPENROAD) flow/scripts/views.tcl > $(CE_BUILD)/logs/views_$$corner.log 2>&1 || \
			{ tail -n 30 $(CE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

# picture of the routed partition for the run record
$(CE_BUILD)/routed_picture.inputs: $(CE_BUILD)/final.gds implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/final.gds flow/scripts/routed_picture.py)
runs/ce_chain_routed.png: $(CE_BUILD)/routed_picture.inputs
	klayout -b -r flow/scripts/routed_picture.py -rd gds=$(CE_BUILD)/final.gds -rd image=$@ \
		> $(CE_BUILD)/logs/routed_picture.log 2>&1

# picture of the final partition's cells by unit, filler left out, for the run record
$(CE_BUILD)/placed_picture.inputs: $(CE_BUILD)/final.gds implementation-inputs
	$(call inputs_hash,$(CE_BUILD)/final.odb flow/scripts/picture.tcl flow/scripts/picture.py)
runs/ce_chain_placed.png: $(CE_BUILD)/placed_picture.inputs
	STAGE=final $(RUN_OPENROAD) flow/scripts/picture.tcl > $(CE_BUILD)/logs/placed_picture.log 2>&1
	klayout -b -r flow/scripts/picture.py -rd boxes=$(CE_BUILD)/final.boxes -rd image=$@ \
		>> $(CE_BUILD)/logs/placed_picture.log 2>&1
