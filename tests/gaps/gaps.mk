.PHONY: gaps gaps-fifo gaps-bench gaps-cases

gaps: gaps-fifo gaps-bench

gaps-fifo:
	GAPS_BUILD=$(BUILD)/gaps tests/gaps/run.sh fifo

gaps-bench:
	GAPS_BUILD=$(BUILD)/gaps tests/gaps/run.sh bench

gaps-cases:
	$(PYTHON) tests/gaps/gen_cases.py
