ODB ?= build/flow/results/asap7/fpe/base/6_final.odb
SPEF ?=
DEF ?=
PLATFORM ?= build/flow/platform/asap7
OWN_DIR ?= build/own
OWN_TIMEOUT ?= 1200

.PHONY: own-checks

# The slow libraries are taken from the flow's own settings, read with the
# platform copy under test.
own_libs = $(shell $(MAKE) -s --no-print-directory -f flow/config.mk -f $(PLATFORM)/config.mk \
	PLATFORM=asap7 PLATFORM_DIR=$(abspath $(PLATFORM)) \
	--eval 'own-libs: ; @echo $$($(1))' own-libs)
own-checks: export SLOW_LIB_FILES = $(call own_libs,SLOW_LIB_FILES)
own-checks: export TYPICAL_LIB_FILES = $(call own_libs,TC_NLDM_LIB_FILES) $(call own_libs,ADDITIONAL_LIBS)
own-checks: export FAST_LIB_FILES = $(call own_libs,FAST_LIB_FILES)

# A failed or timed-out timing run leaves its report incomplete, and
# own_checks.py fails on that, so the recipe goes on to the other checks.
own-checks:
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/clock.txt $(OWN_DIR)/clock_typical.txt $(OWN_DIR)/clock_fast.txt $(OWN_DIR)/own_checks.txt
	-ODB_FILE=$(ODB) SPEF_FILE=$(SPEF) PLATFORM_DIR=$(PLATFORM) SDC_FILE=constraints/func.sdc CLOCK_REPORT=$(OWN_DIR)/clock.txt \
		CLOCK_CORNER=slow LIB_FILES="$$SLOW_LIB_FILES" \
		timeout $(OWN_TIMEOUT) openroad -exit -no_splash -threads 2 flow/clock_report.tcl > $(OWN_DIR)/clock.log 2>&1
	-ODB_FILE=$(ODB) SPEF_FILE=$(SPEF) PLATFORM_DIR=$(PLATFORM) SDC_FILE=constraints/func.sdc CLOCK_REPORT=$(OWN_DIR)/clock_typical.txt \
		CLOCK_CORNER=typical LIB_FILES="$$TYPICAL_LIB_FILES" \
		timeout $(OWN_TIMEOUT) openroad -exit -no_splash -threads 2 flow/clock_report.tcl > $(OWN_DIR)/clock_typical.log 2>&1
	-ODB_FILE=$(ODB) SPEF_FILE=$(SPEF) PLATFORM_DIR=$(PLATFORM) SDC_FILE=constraints/func.sdc CLOCK_REPORT=$(OWN_DIR)/clock_fast.txt \
		CLOCK_CORNER=fast LIB_FILES="$$FAST_LIB_FILES" \
		timeout $(OWN_TIMEOUT) openroad -exit -no_splash -threads 2 flow/clock_report.tcl > $(OWN_DIR)/clock_fast.log 2>&1
	openroad -python -exit -no_splash -no_init flow/own_checks.py --odb $(ODB) --platform $(PLATFORM) $(if $(DEF),--def $(DEF)) \
		--clock-report $(OWN_DIR)/clock.txt --clock-log $(OWN_DIR)/clock.log \
		--typical-report $(OWN_DIR)/clock_typical.txt --fast-report $(OWN_DIR)/clock_fast.txt --report $(OWN_DIR)/own_checks.txt

# Worst port slack of the functional mode at each corner, for the
# integration notes. Each corner runs in a session of its own.
.PHONY: port-report
port-report: export SLOW_LIB_FILES = $(call own_libs,SLOW_LIB_FILES)
port-report: export TYPICAL_LIB_FILES = $(call own_libs,TC_NLDM_LIB_FILES) $(call own_libs,ADDITIONAL_LIBS)
port-report: export FAST_LIB_FILES = $(call own_libs,FAST_LIB_FILES)
port-report:
	mkdir -p $(OWN_DIR)
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$$SLOW_LIB_FILES";; typical) libs="$$TYPICAL_LIB_FILES";; fast) libs="$$FAST_LIB_FILES";; esac; \
	  rm -f $(OWN_DIR)/ports_$$corner.txt; \
	  ODB_FILE=$(ODB) SPEF_FILE=$(SPEF) SDC_FILE=constraints/func.sdc PORT_CORNER=$$corner LIB_FILES="$$libs" \
	    PORT_REPORT=$(OWN_DIR)/ports_$$corner.txt \
	    timeout $(OWN_TIMEOUT) openroad -exit -no_splash -threads 2 flow/port_report.tcl > $(OWN_DIR)/ports_$$corner.log 2>&1 \
	    && grep -q '^complete$$' $(OWN_DIR)/ports_$$corner.txt || { tail -n 5 $(OWN_DIR)/ports_$$corner.log; exit 1; }; \
	  cat $(OWN_DIR)/ports_$$corner.txt; \
	done

# A branch net run on M4 away from its pins, and a line partly on M5, must
# each fail the layer check of the clock distribution.
.PHONY: own-checks-broken
own-checks-broken:
	mkdir -p $(OWN_DIR)/broken
	for case in "branch M4" "line M5"; do \
	  set -- $$case; \
	  $(PYTHON) tests/clock_layers/break_def.py --net $$1 --layer $$2 $(DEF) $(OWN_DIR)/broken/$$1.def || exit 1; \
	  if openroad -python -exit -no_splash -no_init flow/own_checks.py --odb $(ODB) --platform $(PLATFORM) \
	      --def $(OWN_DIR)/broken/$$1.def --only "clock distribution routing" \
	      --report $(OWN_DIR)/broken/$$1.txt > $(OWN_DIR)/broken/$$1.log 2>&1; then \
	    echo "own checks passed a $$1 net on $$2"; exit 1; \
	  fi; \
	  grep -q "^FAIL  clock distribution wire below M6 farther than" $(OWN_DIR)/broken/$$1.txt \
	    || { tail -n 5 $(OWN_DIR)/broken/$$1.log; exit 1; }; \
	  grep "^FAIL" $(OWN_DIR)/broken/$$1.txt; \
	done
