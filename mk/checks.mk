# Own checks: scan shift, four-state reset, flat timing, the targets that signoff does not measure, the
# hand-off views and the aclk window

CHECK_WORK = build/checks
CHECK_OPENROAD ?= openroad

# Databases and netlists. Each can be pointed at an earlier stage, for example
# make scan-sim-ce_chain CE_CHECK_NETLIST=build/checks/ce_chain_place.v
CE_CHECK_NETLIST ?= build/ce_chain/final.v
TOP_CHECK_NETLIST ?= build/desna_ce/final.v
TOP_CHECK_DATABASE ?= build/desna_ce/final.odb
LATENCY_NETLIST ?= build/desna_ce/1_synth.v

# Icarus is four-state; Verilator takes a few minutes to build the top and then runs in seconds.
SCAN_SIMULATOR ?= icarus

# Flat timing reads each level's final netlist and parasitics. In a path, {corner} stands for SS or FF,
# as in a signoff run's parasitics folder (build/signoff/NAME/parasitics/{corner}.spef).
FLAT_TOP_NETLIST ?= build/desna_ce/final.v
FLAT_TOP_SPEF ?= build/desna_ce/final.spef
FLAT_PARTITION_NETLIST ?= build/ce_chain/final.v
FLAT_PARTITION_SPEF ?= build/ce_chain/final.spef
FLAT_CLOCKS ?= propagated
FLAT_TABLE ?= runs/budget_table

.PHONY: scan-sim-ce_chain scan-sim-desna_ce xcheck flat-timing budgets budgets-check check-targets own-checks

scan-sim-ce_chain:
	python3 scripts/scan_shift.py --top ce_chain --netlist $(CE_CHECK_NETLIST) \
		--work $(CHECK_WORK)/scan/ce_chain --simulator $(SCAN_SIMULATOR)

scan-sim-desna_ce:
	python3 scripts/scan_shift.py --top desna_ce --netlist $(TOP_CHECK_NETLIST) --netlist $(CE_CHECK_NETLIST) \
		--work $(CHECK_WORK)/scan/desna_ce --simulator $(SCAN_SIMULATOR)

xcheck:
	scripts/xcheck.sh $(CHECK_WORK)/xcheck

flat-timing:
	FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	FLAT_PARTITION_NETLIST='$(FLAT_PARTITION_NETLIST)' FLAT_PARTITION_SPEF='$(FLAT_PARTITION_SPEF)' \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TABLE=$(FLAT_TABLE) FLAT_WORK=$(CHECK_WORK)/flat_timing \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The partition's per-pin budgets (constraints/ce_chain_budgets.sdc) from the flat timing's table. The
# check fails when the table, measured with those budgets in place, would give other budgets; after
# make budgets, the partition's sign-off must be run again.
budgets:
	python3 scripts/derive_budgets.py --table $(FLAT_TABLE).csv

budgets-check:
	python3 scripts/derive_budgets.py --table $(FLAT_TABLE).csv --check

# Every target is checked even when an earlier one fails.
check-targets:
	@status=0; \
	python3 scripts/check_targets.py slvt --top ce_chain --netlist $(CE_CHECK_NETLIST) \
		--work $(CHECK_WORK)/targets || status=1; \
	python3 scripts/check_targets.py slvt --top desna_ce --netlist $(TOP_CHECK_NETLIST) \
		--netlist $(CE_CHECK_NETLIST) --work $(CHECK_WORK)/targets || status=1; \
	python3 scripts/check_targets.py latency --top desna_ce --netlist $(LATENCY_NETLIST) \
		--work $(CHECK_WORK)/targets || status=1; \
	DATABASE=$(TOP_CHECK_DATABASE) $(CHECK_OPENROAD) -no_splash -no_init -threads 1 -exit \
		scripts/check_channels.tcl || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for target in scan-sim-ce_chain scan-sim-desna_ce xcheck flat-timing budgets-check check-targets handoff \
		handoff-compare aclk-window; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# The offsets of aclk against clk at the pins that the flat block allows, from the flat timing's inputs
ACLK_WORK ?= $(CHECK_WORK)/aclk_window
ACLK_RECORD ?= runs/aclk_window.rst

.PHONY: aclk-window
aclk-window:
	FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	FLAT_PARTITION_NETLIST='$(FLAT_PARTITION_NETLIST)' FLAT_PARTITION_SPEF='$(FLAT_PARTITION_SPEF)' \
	ACLK_WORK=$(ACLK_WORK) ACLK_RECORD=$(ACLK_RECORD) \
		sta -no_init -no_splash -exit scripts/aclk_window.tcl
