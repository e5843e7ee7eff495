PYTHON ?= python3
BUILD ?= build
MEMORY_MAP = views/memory_map.csv
MEMORY_MAP_BUILD = $(BUILD)/memory_map

MEMORY_MAP_RTL = rtl/fpe_pkg.sv rtl/clock_gate.sv rtl/bank_256x128.sv rtl/addr_gen.sv \
                 rtl/bank_slice.sv rtl/bank_write_queue.sv rtl/bank_array.sv
MEMORY_MAP_MODELS = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv

# Drain wait before every line and next pass 1 offset, in cycles. The second run overflows
# the pair queue when the bank is a[3:0] ^ b[3:0] alone.
MEMORY_MAP_RUNS = 0:0 2:1000

.PHONY: memory-map memory-map-check memory-map-test

memory-map:
	$(PYTHON) model/gen_memory_map.py --out $(MEMORY_MAP)

memory-map-check:
	mkdir -p $(MEMORY_MAP_BUILD)
	$(PYTHON) model/gen_memory_map.py --out $(MEMORY_MAP_BUILD)/memory_map.csv
	@if cmp -s $(MEMORY_MAP) $(MEMORY_MAP_BUILD)/memory_map.csv; then \
	  echo "MEMORY MAP CHECK PASS $(MEMORY_MAP) equals a fresh generation"; \
	else \
	  diff $(MEMORY_MAP) $(MEMORY_MAP_BUILD)/memory_map.csv | head -n 12; \
	  echo "MEMORY MAP CHECK FAIL $(MEMORY_MAP) differs from a fresh generation (make memory-map)"; \
	  exit 1; \
	fi

# the bench reads the table itself, so a stale table fails here as well as in memory-map-check
memory-map-test:
	rm -rf $(MEMORY_MAP_BUILD)/obj
	mkdir -p $(MEMORY_MAP_BUILD)
	@verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module memory_map_tb -Mdir $(MEMORY_MAP_BUILD)/obj -o memory_map_tb \
	  $(MEMORY_MAP_MODELS) $(MEMORY_MAP_RTL) tests/memory_map/memory_map_tb.sv \
	  > $(MEMORY_MAP_BUILD)/compile.log 2>&1 || \
	  { tail -n 20 $(MEMORY_MAP_BUILD)/compile.log; echo "MEMORY MAP FAIL the bench did not build"; exit 1; }
	@status=0; \
	for run in $(MEMORY_MAP_RUNS); do \
	  log=$(MEMORY_MAP_BUILD)/run_$$run.log; \
	  $(MEMORY_MAP_BUILD)/obj/memory_map_tb +map=$(MEMORY_MAP) +drain_wait=$${run%:*} +next_offset=$${run#*:} \
	    +verilator+quiet > $$log 2>&1 || status=1; \
	  grep -v '^- ' $$log; \
	  test "$$(grep '^MEMORY MAP ' $$log | tail -n 1)" = "MEMORY MAP PASS" || status=1; \
	done; \
	exit $$status
