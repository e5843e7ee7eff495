PYTHON ?= python3
BUILD ?= build
SIGNOFF_CONFIG = signoff/fpe.toml

.PHONY: all test model-test cases bench mutants coverage early check signoff clean

all: test

include flow.mk

# everything CI runs
test: model-test bench ci-place early

model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

signoff: place
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
