PYTHON ?= python3
BUILD ?= build
NETLIST ?= $(BUILD)/flow/results/asap7/fpe/base/6_final.v
SCAN_BUILD = $(BUILD)/scan

.PHONY: scan-flush scan-flush-netlist scan-flush-broken

scan-flush: scan-flush-netlist scan-flush-broken

scan-flush-netlist:
	$(PYTHON) tests/scan/flush.py --build $(SCAN_BUILD)/netlist $(NETLIST)

# a copy with one SI tied low must fail the same flush
scan-flush-broken:
	$(PYTHON) tests/scan/break_chain.py $(NETLIST) $(SCAN_BUILD)/broken/broken.v
	$(PYTHON) tests/scan/flush.py --expect-fail --build $(SCAN_BUILD)/broken $(SCAN_BUILD)/broken/broken.v
