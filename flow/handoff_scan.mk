PYTHON ?= python3
HANDOFF_SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v

# Set to nothing for a netlist without the stitcher's table beside it.
HANDOFF_SCAN_TABLE ?= $(FLOW_RESULTS)/scan_chains.txt

handoff_scan = $(PYTHON) flow/handoff_scan.py $(1) $(if $(HANDOFF_SCAN_TABLE),--table $(HANDOFF_SCAN_TABLE)) --output $(2)

.PHONY: handoff-scan-broken

$(HANDOFF)/fpe_scan_chains.txt: $(HANDOFF_SCAN_NETLIST) $(HANDOFF_SCAN_TABLE) flow/handoff_scan.py | $(HANDOFF_WORK)
	$(call handoff_scan,$(HANDOFF_SCAN_NETLIST),$@)

# A copy of the netlist with one SI tied low must be refused, and no view
# may be left behind.
HANDOFF_SCAN_BROKEN = $(HANDOFF_WORK)/scan_broken

handoff-scan-broken: $(HANDOFF_SCAN_NETLIST) $(HANDOFF_SCAN_TABLE) flow/handoff_scan.py | $(HANDOFF_WORK)
	rm -f $(HANDOFF_SCAN_BROKEN).txt
	$(PYTHON) tests/scan/break_chain.py $(HANDOFF_SCAN_NETLIST) $(HANDOFF_SCAN_BROKEN).v
	if $(call handoff_scan,$(HANDOFF_SCAN_BROKEN).v,$(HANDOFF_SCAN_BROKEN).txt) > $(HANDOFF_SCAN_BROKEN).log; then \
		cat $(HANDOFF_SCAN_BROKEN).log; echo "FAIL the generator accepted $(HANDOFF_SCAN_BROKEN).v"; exit 1; \
	fi
	cat $(HANDOFF_SCAN_BROKEN).log
	grep -q '^FAIL' $(HANDOFF_SCAN_BROKEN).log
	test ! -e $(HANDOFF_SCAN_BROKEN).txt
