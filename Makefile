PYTHON ?= python3
BUILD ?= build
SIGNOFF_CONFIG = signoff/fpe.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all test model-test cases bench mutants coverage xcheck ci-early signoff clean

all: test

include flow.mk
include flow/own_checks.mk
include flow/handoff.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tests/units/units.mk
include tests/memory_map/memory_map.mk
include tests/gaps/gaps.mk
include tests/snr/snr.mk

# what CI runs on every landing
test: model-test units gaps memory-map-check memory-map-test bench coverage mutants xcheck ci-place ci-early

model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff/coverage

ci-early:
	$(MAKE) --no-print-directory early FLOW_EARLY_DB=3_3_place_gp.odb

# The whole sign-off and the project's own checks on the finished layout,
# side by side. Every part runs, and the target fails if any part does.
SIGNOFF_PARTS = signoff-run own-checks-final scan-flush-final handoff-final snr-weak-chirp
.PHONY: $(SIGNOFF_PARTS)

signoff: flow
	$(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_PARTS)

# sign-off compares the committed views with the ones just built
signoff-run: handoff-final
	@$(PYTHON) -c 'import pytest' || { echo "pytest is missing: the model tests of the fault list need it"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

# the altered layouts run even when the own checks fail
own-checks-final:
	$(MAKE) --no-print-directory own-checks ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef DEF=$(FLOW_RESULTS)/6_final.def; \
	checks=$$?; \
	$(MAKE) --no-print-directory own-checks-broken ODB=$(FLOW_RESULTS)/6_final.odb DEF=$(FLOW_RESULTS)/6_final.def \
	&& [ $$checks -eq 0 ]

scan-flush-final:
	$(MAKE) --no-print-directory scan-flush NETLIST=$(FLOW_RESULTS)/6_final.v

handoff-final:
	$(MAKE) --no-print-directory handoff

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
