# Tests that CI runs, and their pieces

.PHONY: test model-test bench cases check-placed early-ce_chain early-desna_ce

test:
	bash scripts/ci.sh

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

bench:
	tb/run_bench.sh

# The placed partition against its constraints, macros and supplies. An SDC name that matches nothing
# only gives a warning in OpenSTA, so the log is searched for those warnings too.
check-placed: $(CE_BUILD)/place.odb
	DATABASE=$(CE_BUILD)/place.odb $(OPENROAD) -no_splash -no_init -exit scripts/check_placed.tcl \
		> $(CE_BUILD)/logs/check_placed.log 2>&1; status=$$?; \
		grep -v 'STA-11[14][01]' $(CE_BUILD)/logs/check_placed.log; \
		if grep -v 'STA-11[14][01]' $(CE_BUILD)/logs/check_placed.log | grep -E 'STA-036[0-9]|STA-047[01]'; then \
			echo "FAIL constraints that match nothing"; exit 1; fi; \
		exit $$status

early-ce_chain: $(CE_BUILD)/place.odb
	signoff run signoff/ce_chain.toml --early $(CE_BUILD)/place.odb -j $(NUM_CORES) --out build/signoff/ce_chain.early

early-desna_ce: $(TOP_BUILD)/1_synth.v
	signoff run signoff/desna_ce.toml --early $(TOP_BUILD)/1_synth.v -j $(NUM_CORES) --out build/signoff/desna_ce.early

# Every level to GDS, then the sign-off command and the own checks. It takes hours, so CI does not run it.
# RELEASE=1 holds both levels to the release bars.
RELEASE ?= 0
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)

.PHONY: signoff
# A level that is not signed off does not stop the next one: the target fails at the end instead. Work that
# only reads a finished database runs beside the next build: the partition's sign-off beside the top's
# build, which needs only its views, and the top's sign-off beside the own checks. Each of those runs
# writes its own log under build/signoff, shown once it has ended. The own checks are make targets without
# prerequisites, so no two make runs judge the same stage at once.
signoff:
	@status=0; \
	$(MAKE) NUM_CORES=$(NUM_CORES) final-ce_chain views-ce_chain || exit 1; \
	mkdir -p build/signoff; \
	rm -f build/signoff/desna_ce.log build/signoff/own_checks.log; \
	$(MAKE) NUM_CORES=$(NUM_CORES) RELEASE=$(RELEASE) signoff-ce_chain > build/signoff/ce_chain.log 2>&1 & \
	partition=$$!; \
	top=0; $(MAKE) NUM_CORES=$(NUM_CORES) TOP_PARTITION_VIEWS=final final-desna_ce || top=1; \
	wait $$partition || status=1; \
	cat build/signoff/ce_chain.log; \
	if [ $$top -ne 0 ]; then exit 1; fi; \
	signoff run signoff/desna_ce.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out build/signoff/desna_ce \
		> build/signoff/desna_ce.log 2>&1 & \
	base=$$!; \
	$(MAKE) --no-print-directory own-checks > build/signoff/own_checks.log 2>&1 || status=1; \
	wait $$base || status=1; \
	for log in desna_ce own_checks; do \
		echo "== build/signoff/$$log.log"; cat build/signoff/$$log.log; \
	done; \
	exit $$status
